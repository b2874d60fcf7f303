Baryte-CNR interface
====================

This page describes what you see at the ports and registers of ``cnr_top``,
and is meant to be complete enough to verify the block from. The arithmetic
behind the samples is in the specification.

Ports
-----

.. table:: cnr_top ports (ENGINES = 2)

   ===================  =====  =====  =====  =====================================================
   Port                 Dir    Width  Edge   Description
   ===================  =====  =====  =====  =====================================================
   ``clk``              in     1      south  Clock, 130 MHz
   ``rst_n``            in     1      south  Synchronous reset, active low
   ``scan_en``          in     1      south  Scan shift enable
   ``scan_in``          in     12     south  Scan chain inputs, 4 (ENGINES + 1)
   ``scan_out``         out    12     south  Scan chain outputs
   ``s_axis_tdata``     in     48     west   Sample: I in 11:0, Q in 23:12, phase error in 47:24
   ``s_axis_tuser``     in     1      west   1 marks a configuration beat
   ``s_axis_tlast``     in     1      west   Ends a configuration packet
   ``s_axis_tvalid``    in     1      west   Input valid
   ``s_axis_tready``    out    1      west   Input ready
   ``m_axis_tdata``     out    32     east   Corrected sample: I in 15:0, Q in 31:16
   ``m_axis_tlast``     out    1      east   Last of the 768 samples of a block
   ``m_axis_tvalid``    out    1      east   Output valid
   ``m_axis_tready``    in     1      east   Output ready
   ===================  =====  =====  =====  =====================================================

Both streams follow AXI4-Stream: a beat is transferred at a rising edge of
``clk`` at which ``tvalid`` and ``tready`` are both high. ``s_axis_tlast``
is read only on configuration beats. ``s_axis_tready`` and every output are
driven from registers. Scan ports are only used in test, with ``scan_en``
held low in functional mode.

Sample stream
-------------

A beat with ``s_axis_tuser = 0`` is a sample. Samples are numbered from 0 after
reset. Output block ``b`` carries the corrected samples ``768 b`` to
``768 b + 767`` in order, and ``m_axis_tlast`` is high on the last of them.

Configuration packets
---------------------

A beat with ``s_axis_tuser = 1`` is a configuration beat. A packet is a header
beat followed by its data beats. Its last beat carries ``s_axis_tlast = 1``.
No sample may stand between the header and the last beat of a packet.

.. table:: Beat format (s_axis_tuser = 1)

   =======  =============  =========================================================
   Bits     Header beat    Data beat
   =======  =============  =========================================================
   47:44    4'hA           4'h5
   43:40    kind           0
   39:32    address        0
   31:16    0              second phase (odd lane)
   15:0     value          first phase (even lane)
   =======  =============  =========================================================

.. table:: Packet kinds

   ====  ================  ==========================================================
   Kind  Packet            Contents
   ====  ================  ==========================================================
   1     register write    the header alone, with ``tlast``; writes ``value`` to register ``address``
   2     table load        the header, whose ``address`` is the first table word, then two data beats a word
   ====  ================  ==========================================================

A table load writes lanes 0 and 1 of word ``address`` from its first data
beat, lanes 2 and 3 from its second, then goes on with word ``address + 1``,
wrapping from 255 to 0. A full table is a header and 512 data beats. Each beat
writes its two phases at once, through the table's byte masks, so a packet cut
short leaves every phase that it carried written.

.. table:: Registers

   =======  ==================  =====  =======  ====================================================
   Address  Name                Bits   Reset    Effect
   =======  ==================  =====  =======  ====================================================
   0x00     DECHIRP_OFFSET      15:0   0        Added to the phase fraction of every sample, from the next sample on
   0x01     ROTATOR_ENABLE      0      1        1 rotates the bins by the table; 0 rotates by 0
   =======  ==================  =====  =======  ====================================================

Holds
   A table load and a write to ``ROTATOR_ENABLE`` take effect from the first
   block whose last sample follows the packet. The input port holds the
   header (``s_axis_tready`` low) until every block whose last sample came
   before it has finished pass 2. A write to ``DECHIRP_OFFSET`` is not held.

Discarding
   The parser discards a beat that it cannot place, and every configuration
   beat after it up to and including the next beat with ``tlast``. A beat
   that cannot be placed and carries ``tlast`` itself ends its own discard. A
   beat cannot be placed when it is a data beat outside a table load, a
   header of an unknown kind or register address, or has any other marker.
   After reset the parser waits for a header, so the first packet after reset
   is taken.

Samples inside a packet
   A sample between a header and the end of its packet breaks the format. The
   sample is taken as a sample, and the packet ends there. Every table word
   that the packet wrote stays written, and its remaining configuration beats
   are discarded up to and including the next ``tlast``.

Collisions on one resource
--------------------------

.. table:: Requests that can meet

   =============================================  ===============================================================
   Requests                                       Outcome
   =============================================  ===============================================================
   Table load against pass-2 reads                No overlap: the header is held until earlier blocks finished pass 2, and later blocks cannot reach pass 2 before the packet ends. After a sample inside a packet, a read wins and the load beat waits.
   Register write against blocks in flight        As in Holds above
   Output reads against pass-1 writes (one half)  No overlap: pass 1 of block b starts after the output unit has read block b - 2
   Output reads against engine loads (one bank)   The engine load wins and the output read waits a cycle
   Two engines on one bank                        Cannot happen: the lanes of both engines use four different banks in every cycle
   Dechirp writes against pass-1 reads (ring)     A sample is written only after every block that reads its slot has finished its pass-1 loads
   =============================================  ===============================================================

Reset
-----

``rst_n`` is sampled at every rising edge. If it is low at edges ``e`` to
``f``, every register of the block that has a reset takes its reset value at
edges ``e + 3`` to ``f + 3``. No transfer completes on either stream at edges
``e + 3`` to ``f + 4``: ``s_axis_tready`` and ``m_axis_tvalid`` are low from
edge ``e + 2`` on, and the first input transfer can complete at edge
``f + 5``. Transfers up to edge ``e + 2`` complete as usual.

The minimum reset length is one cycle (``f = e``).

A reset discards every sample in the block. An output block in progress is
cut short without ``m_axis_tlast``. The registers return to their reset
values, and the phase table keeps its contents. The first sample after reset
is sample 0 of a new stream, and its block is processed as if preceded by 256
zero samples.
