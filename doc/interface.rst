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
   ``clk``              in     1      south  Clock, 130 MHz or 150 MHz by grade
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
held low in functional mode. The block comes in two speed grades,
130 MHz (7.69 ns) and 150 MHz (6.666 ns), and behaves the same in clock
cycles at both.

Sample stream
-------------

A beat with ``s_axis_tuser = 0`` is a sample. Samples are numbered from 0 after
reset. Output block ``b`` carries the corrected samples ``768 b`` to
``768 b + 767`` in order, and ``m_axis_tlast`` is high on the last of them.
While ``m_axis_tvalid`` is low, ``m_axis_tlast`` keeps the value of the last
beat presented, so it stays high from the last sample of a block until the
next beat. Reset clears it to 0 with the other registers.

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

The parser ignores the fields given as 0 (header bits 31:16 and data beat
bits 43:32) and the value of a table load's header, so they may carry any
value.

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
   0x01     ROTATOR_ENABLE      0      0        1 rotates the bins by the table; 0 rotates by 0
   =======  ==================  =====  =======  ====================================================

``ROTATOR_ENABLE`` resets to 0 from release 1.1. Release 1.0 reset it to 1,
and because reset does not clear the phase table, a stream that started
before the table was loaded had every block rotated by whatever the table's
SRAM held at power-up. Release 1.1 rotates every bin by 0 after reset until
the chip writes ``ROTATOR_ENABLE`` = 1. Release 1.4 also waits for a table
load after every reset, as Table state below describes, so that a chip that
writes ``ROTATOR_ENABLE`` = 1 before it loads the table gets no block rotated
before the load begins.

Table state
   From release 1.4 the block keeps one bit of state beside the registers,
   *table loaded*. Reset clears it, and a table load after the reset sets it
   when it completes a table word, that is, with the word's second data beat
   (lanes 2 and 3). It cannot be read or written by a packet. A block is
   rotated by the table when ``ROTATOR_ENABLE`` is 1 and, in the order of the
   input stream, a load since the last reset completed a word before the
   block's last sample. Otherwise every bin of the block is rotated by 0.
   ``ROTATOR_ENABLE`` keeps its write, reset and hold rules, and the order of
   the two packets is free.

   The bit records that a load has begun, not that the table is whole. Send
   the whole table (a header and 512 data beats) after every reset, and the
   first block whose last sample follows both the load and the write of
   ``ROTATOR_ENABLE`` = 1 is corrected with it. A shorter load changes only
   the words that it writes, and the others keep what the table held, which
   after power-up is unknown.

.. table:: Table state in the corner cases

   ===============================================  ======================================================================
   Case                                             Table loaded after it
   ===============================================  ======================================================================
   Table header with ``tlast``                      Unchanged. The header writes nothing.
   Load cut short by a sample or a header           Set if the load completed at least one word before the cut. Lanes 0 and 1 of a word whose second beat never came are written but do not set it.
   Load of one data beat (with ``tlast``)           Unchanged, although lanes 0 and 1 of the word are written.
   Reset during a load                              Clear. Words completed before the reset stay in the table. Every data beat transferred at edge ``e`` or earlier is written, and none transferred at edge ``e + 1`` or ``e + 2`` (edges as in Reset), so load the whole table again.
   Reset while a table header is held               Clear. The held header takes no effect, and nothing of its packet is written.
   Table load as the first packet after reset       Set when its first word is complete, as for any load. The first input transfer after reset can be that header (edge ``f + 5`` in Reset).
   ``ROTATOR_ENABLE`` = 1 with no load since reset  Clear. Every block is rotated by 0 until a load completes a word.
   ===============================================  ======================================================================

Holds
   A table load and a write to ``ROTATOR_ENABLE`` take effect from the first
   block whose last sample follows the packet. The input port takes the
   header in and holds it there until every block whose last sample came
   before it has finished pass 2, and only then starts its table writes or
   its register write. The port takes at most one more beat behind a held
   header and keeps ``s_axis_tready`` low from then until the release. A
   write to ``DECHIRP_OFFSET`` is not held.

Discarding
   The parser discards a beat that it cannot place, and every configuration
   beat after it up to and including the next beat with ``tlast``. A beat
   that cannot be placed and carries ``tlast`` itself ends its own discard. A
   beat cannot be placed when it is a data beat outside a table load, a
   header of an unknown kind or register address, or has any other marker.
   A header inside a discard is discarded without a hold, and it ends the
   discard if it carries ``tlast``. For example, a beat with marker 4'h3 and
   no ``tlast`` followed by a write of ``DECHIRP_OFFSET`` with ``tlast``
   leaves ``DECHIRP_OFFSET`` unchanged, and the next header is taken. After
   reset the parser waits for a header, so the first packet after reset is
   taken. Outside a discard, a header is always taken as the start of a new
   packet, and ends a table load that has not seen its ``tlast``. A register
   write takes effect at its header even without ``tlast``, and the data
   beats after it are then discarded up to the next ``tlast``. A table header
   that carries ``tlast`` writes nothing, but it is held like any table
   header, until every block whose last sample came before it has finished
   pass 2. Samples never end a discard, and their ``tlast`` is not read.

Samples inside a packet
   A sample between a header and the end of its packet breaks the format. The
   sample is taken as a sample, and the packet ends there. Every table word
   that the packet wrote stays written, and its remaining configuration beats
   are discarded up to and including the next ``tlast``.

Hold and stall limits
---------------------

These limits follow from the schedule in Baryte-CNR specification, Schedule,
at its design target of 1824 cycles a block. Pipeline delays of a few cycles
are left out. The testbench run ``stall`` checks the ring limit, and run
``rate`` measures the decimator's queue with table loads in traffic and no
output stall.

Longest configuration hold
   A held header (a table load or a write to ``ROTATOR_ENABLE``) that
   follows the last sample of block ``b`` is released when block ``b`` has
   finished pass 2. That is at most 1344 cycles after block ``b`` starts
   pass 1: 16 x (24 + 6) = 480 cycles for pass 1 and 16 x (48 + 6) = 864
   for pass 2. The 6 cycles a job stand for the set swap and the job's share
   of the pass turnovers, as in the 1824-cycle block (480 + 864 + 480).
   Block ``b`` starts pass 1 at the latest of these three times:

   - the transfer of its last sample,
   - the end of pass 3 of block ``b - 1``, at most 1824 cycles after block
     ``b - 1`` started pass 1,
   - the end of the output of block ``b - 2``, when the output unit has read
     its last kept sample (specification, Start of a block).

   A block waits when the second or third time is the latest, and blocks
   wait one behind another after an output stall or a hold. Taken block by
   block from reset, the three times give the release of a header for any
   sequence of samples, packets and output stalls. The hold is the release
   less the header's transfer, and it is longest for a header right behind
   the last sample of block ``b``.

   .. table:: Hold of a header after block ``b``

      ==================================================================  =================================  ==================
      Block ``b`` waits for                                               Block ``b`` starts pass 1          Hold (cycles)
      ==================================================================  =================================  ==================
      Nothing                                                             with its last sample               1344
      The output of block ``b - 2``, after the longest absorbed stall     2080 cycles after its last sample  2080 + 1344 = 3424
      ==================================================================  =================================  ==================

   In the second row block ``b - 2``'s last sample comes at ``t``, its output
   ends at ``t + 5920``, and block ``b``'s last sample comes at ``t + 3840``.

   The header is held for at most 3424 cycles (26.3 us at 130 MHz, 22.8 us
   at 150 MHz) when the input would not wait at the ring limit without the
   packet, which is the case after any output stall that the block absorbs.
   Sample ``768 b + 1792`` reuses the ring slot of block ``b``'s first sample,
   ``768 b - 256``, and at the full input rate it comes about
   2.5 x 1025 = 2560 cycles after block ``b``'s last sample, or sooner from
   a queue. Without the packet the input would take it then, so block ``b``
   finishes its pass-1 loads, 480 cycles, by that time and starts pass 1 at
   most about 2080 cycles after its last sample.

Decimator buffering
   The decimator goes on producing 2/5 of a sample a cycle (52 MS/s at
   130 MHz, 60 MS/s at 150 MHz) while the header is held and while the
   packet's own beats pass, since no sample may stand inside a packet. If its
   queue is empty when it offers the header, it must queue up to
   0.4 x (3424 + 513) = 1575 samples over the longest hold and a full table
   load (513 beats), rounded up. A held register write is one beat, so it
   needs 0.4 x 3425 = 1370. A held packet sent right behind another held
   packet, with no sample between, is released with it, and its beats add
   to those of the first. A full table load with the write of
   ``ROTATOR_ENABLE`` behind it therefore needs 0.4 x (3424 + 514) = 1576.

   A held packet offered while samples from an earlier one are still queued
   needs those samples on top. After the packet the queue drains at 3/5 of a
   sample a cycle if the decimator offers a queued sample in every cycle.
   After a hold behind a long output stall the engines are still behind, and
   the input can wait at the ring limit for a while during the drain. Wait
   for the queue to drain before the next held packet. A held packet after
   every block keeps the queue growing, because each block then takes at
   least 1344 + 1 + 768 = 2113 cycles at the input, more than the 1920 in
   which its samples come. With the design's own pass lengths (specification,
   Engine timing) it takes about 2020.

Longest output stall
   At the full input rate, block ``b`` starts pass 1 in the cycle ``t`` of
   its last sample, its output starts by ``t + 1824``, and block ``b + 1``
   starts pass 1 with its last sample at ``t + 1920`` and finishes pass 3
   by ``t + 3744``. Each output read waits while an engine load takes its
   bank (Collisions on one resource). In a load cycle of pass 2 or 3 the
   four lanes of both engines take all four transpose banks, and each of
   these passes has 256 load cycles, since an engine loads a job's 32
   elements on two lanes in 16 cycles and runs 16 jobs a pass, in step with
   the other engine. Pass-1 loads read the ring, and block ``b + 2`` starts
   only after the output, so the output of block ``b`` meets only the load
   cycles of block ``b + 1``'s passes 2 and 3. Its reads wait ``W`` cycles in
   all, at most 512, and wait no more once block ``b + 1`` has finished
   pass 3. An output stall of ``D`` cycles within that output ends it by
   ``t + 2592 + D + W``.

   Block ``b + 2`` may start pass 1 only after that output has ended. Its
   first sample, ``768 b + 1280``, shares a ring slot with sample
   ``768 b + 3328``, which arrives about 2.5 x (3328 - 767) = 6400 cycles
   after ``t``. Block ``b + 2`` must have finished its pass-1 loads, 480
   cycles, by then, so the output of block ``b`` must end by ``t + 5920``,
   and the stall is absorbed without holding ``s_axis_tready`` when
   ``D + W`` is at most 3328.

   - A stall that ends before block ``b + 1`` has finished pass 3 is
     shorter than 3744 - 1688 = 2056 cycles, since the output starts after
     block ``b``'s pass 3, no earlier than
     ``t + 434 + 1 + 818 + 1 + 434 = t + 1688`` (specification, Engine
     timing, with ``d = 1``), and ``D + W`` is below 2056 + 512 = 2568.
   - A stall that ends later leaves the reads after it no wait, so ``W``
     counts the waits before it. Pass 3 of block ``b + 1`` starts no
     earlier than ``t + 1920 + 435 + 819 = t + 3174`` (specification,
     Engine timing). By then the output without a stall has had at least
     1350 cycles with at most 256 waits, more than its 768 reads, so the
     waits before the stall are pass-2 load cycles, at most 256.

   A stall that starts before the output's first wait, for example at its
   first beat, is therefore absorbed up to 3328 cycles (25.6 us at
   130 MHz, 22.2 us at 150 MHz), and a stall that starts anywhere in the
   output up to 3328 - 256 = 3072 cycles (23.6 us at 130 MHz, 20.5 us at
   150 MHz). Block ``b + 2``'s last sample comes at ``t + 3840``, so the
   stall delays no block when ``D + W`` is at most 1248, which holds for
   any stall of up to 1248 - 512 = 736 cycles (5.7 us at 130 MHz, 4.9 us
   at 150 MHz).

   After the longest absorbed stall the output of block ``b`` ends at
   ``t + 5920``, and block ``b + 2`` starts 2080 cycles late. The engines
   win back 1920 - 1824 = 96 cycles a block, so the backlog is gone after
   about 22 blocks. In that time the output of each block ends at most
   768 + 512 = 1280 cycles after the block's pass 3, and the next block
   finishes its pass 3 at least 1636 cycles after it (specification, Engine
   timing), so the output holds back no block. Until then a shorter stall
   is enough to make the input wait at the ring limit, and a header held in
   that time follows the rule of Longest configuration hold.

Ring limit
   During an output stall within block ``b`` that is not absorbed, the
   input takes samples up to ``768 b + 3327``, whatever rate they are
   offered at, and then holds ``s_axis_tready`` low until block ``b + 2``
   has finished its pass-1 loads. The ready register counts on a transfer
   in every cycle in which it is high. While the ring has room for exactly
   one more sample, ``s_axis_tready`` therefore falls after every cycle in
   which it was high and took no sample, and rises again a cycle later, so
   it can be low for one cycle at a time and a sample offered in that cycle
   waits one cycle.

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
values, and the phase table keeps its contents, but *table loaded* is
cleared, so every block is rotated by 0 until the next table load completes
a word (see Table state). The first sample after reset
is sample 0 of a new stream, and its block is processed as if preceded by 256
zero samples.

The input port can hold two beats that it has taken but not yet parsed, and
a reset discards them too. A held header and the beat behind it therefore
take no effect, and neither do configuration beats taken at edges ``e + 1``
and ``e + 2``.
