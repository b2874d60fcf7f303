Baryte-CNR integration notes
============================

Baryte-CNR is a hard macro that sits between the AFE decimator and the range
FFT of the lidar receiver. It takes the decimator's 48-bit sample stream on
its west edge and sends corrected 32-bit samples to the range FFT from its
east edge, on one 130 MHz clock. This page lists what the block expects of
its neighbours and of the chip around it, and which views you get. The port
behaviour is specified in Baryte-CNR interface, and the sizes are derived in
Baryte-CNR specification, Sizes and margins.

Streams
-------

Both streams are AXI4-Stream and synchronous to ``clk``. The block has no
synchronizer at its ports, so the decimator and the range FFT must run on
the same clock, or you must place the crossing outside the block.

Decimator
   The block sustains 2/5 of a sample a cycle, the decimated ADC rate. The
   decimator must keep a beat stable while ``s_axis_tready`` is low. It must
   also buffer the samples that arrive while a configuration packet is held
   and while its beats pass, up to the figure in Baryte-CNR interface, Hold
   and stall limits. Without that buffer a table load in traffic loses
   samples at the decimator.

Configuration
   Configuration packets reach the block in the same stream, marked by
   ``s_axis_tuser``. Whatever inserts them in front of the block must send
   each packet whole, with no sample inside it. Reset does not clear the
   phase table, so after power-up you must load the table before the first
   block reaches pass 2. The simplest way is to send the table load before
   the first sample.

Range FFT
   The range FFT receives 768 samples a block, with ``m_axis_tlast`` on the
   last. It may hold ``m_axis_tready`` low. The block absorbs an output stall
   up to the limit in Baryte-CNR interface, Hold and stall limits, and a
   longer one holds the input stream in turn. A reset of the block cuts an
   output block short without ``m_axis_tlast``, so the range FFT must start
   a new frame when it sees the block's reset.

The block is timed with the following budgets outside its ports, applied to
both directions of each handshake.

.. table:: Port budgets outside the block

   ==============  =====  ==============  ================  ==========
   Ports           Edge   Outside delay   Driver            Load
   ==============  =====  ==============  ================  ==========
   ``s_axis_*``    west   3.1 ns          ``sg13g2_buf_2``  10 fF
   ``m_axis_*``    east   3.85 ns         ``sg13g2_buf_2``  30 fF
   ==============  =====  ==============  ================  ==========

The decimator stands next to the west edge. The range FFT is across the
die, so its wire is in the larger budget.

Clock, reset and test
---------------------

``clk`` runs at 130 MHz in functional mode and at 25 MHz in scan shift, on
the same pin and the same tree. The nine SRAM macros are clocked from an
early branch of the block's own tree, about 1.5 ns ahead of the registers
around them. This is internal to the block, and you see only the ``clk``
pin. Balance the chip's tree to that pin with the clock insertion that the
block's Liberty models give.

``rst_n`` is synchronous and active low, so it must reach the pin
synchronous to ``clk``. Its latency and minimum length are given in
Baryte-CNR interface, Reset. While the block is in reset neither stream
transfers, so the neighbours may stay out of reset.

The block has 12 scan chains (``scan_in`` and ``scan_out``, four in each
engine and four in the top's own logic) and full scan with synchronous
reset. Hold ``scan_en`` low in functional mode.

Physical
--------

The outline is a 1.4:1 rectangle whose north edge abuts the pad ring. A
square at the northeast corner, one fifth of the north edge on a side, is
empty on every layer of the block. It is kept for the AFE supply's ESD
clamp, which the pad ring places there.

.. table:: Pins and layers

   ==================  ==========================================================
   Item                Placement
   ==================  ==========================================================
   Input stream        West edge, below the bank band
   Output stream       East edge, below the keep-out
   Clock, reset, scan  South edge
   Supply (VDD, VSS)   TopMetal1 pins along the north edge, west of the keep-out
   Signal routing      Metal1 to Metal5
   Supply grid         Metal5 and TopMetal1, over the SRAMs too
   TopMetal2           Left to the chip, the block draws nothing on it
   ==================  ==========================================================

Connect the supply only at the north-edge pins, where the pad ring's supply
pads abut. The block's drop analysis is fed there alone, and its share of
the static IR drop (3% per rail, split between the top and the engines)
counts from those pins. Any drop up to the pins is the chip's. If you route
over the block on TopMetal2, keep 5 um between two lines that run side by
side for more than 50 um where one of them is wider than 5 um (the kit's
TM2.bR), because the block's own checks never see those wires.

Hand-off views
--------------

The Makefile builds the hand-off views from a clean checkout, after the
block has been routed. None of them is built yet, and the block is not
signed off.

.. table:: Hand-off views

   ===========  ===========================================================  ===============
   View         Contents                                                     Status
   ===========  ===========================================================  ===============
   GDS          Merged layout of both levels with the kit's cells and SRAMs  Not built yet
   LEF          Abstract with the outline, pins and obstructions             Not built yet
   Liberty      Timing models at the slow (1.08 V, 125 C) and fast corners   Not built yet
                (1.32 V, -40 C)
   Netlist      Verilog of both levels after routing                         Not built yet
   SPEF         Extracted parasitics of both levels                          Not built yet
   SDC          Port constraints of the ``func`` and ``shift`` modes          Not built yet
   ===========  ===========================================================  ===============

Until these exist, the port list in Baryte-CNR interface, Ports and the
sizes in Baryte-CNR specification, Sizes and margins are the only reference,
and the outline can still change until RTL freeze.
