Baryte-CNR integration notes
============================

Baryte-CNR is a hard macro on IHP SG13G2 that sits between the AFE decimator
and the range FFT of the lidar receiver. It takes the decimator's 48-bit
sample stream on its west edge and sends 768 corrected 32-bit samples a block
to the range FFT from its east edge, on one 130 MHz clock. The top level
``cnr_top`` holds the nine SRAMs and two instances of the hardened FFT engine
``cnr_engine`` (``ENGINES`` = 2). The port behaviour is specified in
Baryte-CNR interface, and the sizes are derived in Baryte-CNR specification,
Sizes and margins.

These notes describe release 1.4. Its only change from release 1.3 is that
the block rotates by 0 after every reset until a table load has begun (see
Start-up and Reset), made in metal alone on the routed top of release 1.3,
so its GDS replaces release 1.3's in your floorplan with the same pins,
outline, supplies, LEF abstract and constraints (see Views and corners).
Release 1.3 took 19% of the power out of release 1.2 (see Power). Run T27
gave SIGNOFF PASS at the engine and at the top of release 1.4 from a clean
checkout, and run T28 passed the release bars at both. Every figure below
names the run it comes from, as listed in the runs table of Runs. A figure
comes from the sign-off command's reports of that run unless the text gives
it as the layout flow's. The engine and the top's cells are those of run
T23, whose figures stand where T27 did not change them: T27's top figures
differ from T23's by 1 ps of setup and hold and 0.002 mW of power.
Figures of runs T4 to T9 belong to the layouts of release 1.0 and are given
where later releases were not measured again.

Outline and keep-out
--------------------

The outline is a 1.4:1 rectangle with its long edge to the north, where it
abuts the pad ring. The square at the northeast corner, one fifth of the
north edge on a side, is left to the chip for the AFE supply's ESD clamp,
which the pad ring fixes there. The block has nothing there on any layer. On
the layout of run T6 the floorplan check finds no cell, pin, signal wire or
supply shape in the keep-out, and a blockage on every routing layer.
Coordinates below count from the die's southwest corner.

.. table:: Outline

   ===========================  ==============================================  ====================
   Item                         Value                                           Source
   ===========================  ==============================================  ====================
   Die                          2,773.44 x 1,980.72 um                          RTL freeze, T6
   Die area                     5,493,408 um2                                   T6
   Keep-out                     554.69 x 554.69 um, from x = 2,218.75 um and    RTL freeze, T6
                                y = 1,426.03 um to the corner
   Core inset                   8.16 um west and east, 7.56 um south,           RTL freeze
                                3.78 um north
   Utilization at the outline   62.01%                                          T2 areas, RTL freeze
   Layers of the block          Metal1 to TopMetal1                             T6
   Signal wires                 Metal2 to Metal5                                T6
   TopMetal2 and TopVia2        No shape in the block's GDS                     T6
   ===========================  ==============================================  ====================

Route over the block only on TopMetal2. Where you do, keep 5 um between two
lines that run side by side for more than 50 um where one of them is wider
than 5 um (the kit's TM2.bR), in straps and rings too. The block's own checks
never see those wires.

Pins
----

Each signal pin group stays on its own edge. The west range ends 10 um below
the bank band and the east range 10 um below the keep-out. Within its range
a pin is placed near the cells that it reaches, so positions can move from
one run to the next. Take exact positions from the LEF.

.. table:: Pins

   ==================================  =====  =========  ====  ===========================  ===========================
   Ports                               Edge   Layer      Pins  Range along the edge (um)    Span in run T6 (um)
   ==================================  =====  =========  ====  ===========================  ===========================
   ``s_axis_*``                        west   Metal3     52    y = 7.56 to 1,281.45         y = 870.7 to 1,064.7
   ``m_axis_*``                        east   Metal3     35    y = 7.56 to 1,416.03         y = 1,119.3 to 1,288.1
   ``clk``, ``rst_n``, ``scan_*``      south  Metal4     27    x = 8.16 to 2,765.28         x = 8.2 to 2,658.7
   ``VDD``                             north  TopMetal1  53    west of x = 2,218.75         x = 20.21 to 2,180.67
   ``VSS``                             north  TopMetal1  44    west of x = 2,218.75         x = 42.25 to 2,206.50
   ==================================  =====  =========  ====  ===========================  ===========================

The floorplan check holds every pin to its edge and layer, and passes on the
layout of run T6.

Supply
------

The block's grid ends on TopMetal1. Cells are fed from Metal1 rails, which
reach TopMetal1 stripes through via stacks. Each SRAM is fed through Metal5
straps on its supply rows and TopMetal1 stripes over its supply pins. Each
engine ends in Metal5 straps, which the top joins from TopMetal1. The
stripes run north to south, and every stripe that reaches the north edge
ends there in a supply pin. Stripes east of the keep-out's west edge stop
below it.

.. table:: Supply pins and stripes

   ================================  =========================================  ======================
   Item                              Value                                      Source
   ================================  =========================================  ======================
   TopMetal1 stripes                 10 um wide, 6 um apart at least,           grid settings
                                     26 um pitch at most
   Stripes in the layout             119, of which 97 reach the north edge      T6, flow
   Supply pins                       53 VDD and 44 VSS, each 10 x 10 um         T6
   ================================  =========================================  ======================

VDD and VSS pins alternate along the north edge. Join every pin, either on
TopMetal1 across the edge where the pad ring's supply pads abut, or from the
chip's TopMetal2 through TopVia2 onto each pin. The block's drop analysis
feeds all 97 pins with ideal supplies and nothing else, so a pin left open,
or a feed that sags along the edge, adds to the figures below. A connection
to the block anywhere else is outside that analysis.

Static drop
-----------

The specification allows 3% of the supply per rail and divides it between
the levels. The top gets 2.0%, from its north-edge pins to its own cells and
to the engines' straps, and an engine 1.0%, from its straps to its cells.
The drops of the two levels add. The analysis runs at the power of
the workload at the typical corner (1.20 V).

.. table:: Static drop

   ==========================  =====  ========  =======  =====  ==========
   Level                       Rail   Drop      mV       Limit  Run
   ==========================  =====  ========  =======  =====  ==========
   ``cnr_top``                 VDD    0.335%    4.02     2.0%   T23
   ``cnr_top``                 VSS    0.418%    5.02     2.0%   T23
   ``cnr_engine``              VDD    0.096%    1.15     1.0%   T23
   ``cnr_engine``              VSS    0.064%    0.76     1.0%   T23
   Block, levels added         VDD    0.431%    5.17     3%     T23
   Block, levels added         VSS    0.482%    5.78     3%     T23
   Left to the chip            VDD    2.569%    30.83           T23
   Left to the chip            VSS    2.518%    30.22           T23
   ==========================  =====  ========  =======  =====  ==========

The last two rows are the share of the 3% that the block's measured drop
leaves for the chip's path from its supply pads to the block's pins. Because
the two levels' limits add up to the whole 3%, that share holds only while
the block's drop stays near these figures. A later run that uses more of a
level's limit takes it from the chip's share. Both levels' figures are
estimates (see Estimates).

Clock
-----

``clk`` runs at 130 MHz (7.69 ns) in functional mode and at 25 MHz (40 ns)
in scan shift, on the same pin and the same tree. In run T6 the pin stands
at x = 1,358.88 um on the south edge and drives two buffers, the head of the
register tree and the root of the SRAMs' early branch. Both streams are
synchronous to ``clk``, and the block has no synchronizer at its ports.

The port budgets count from the mean clock arrival at the block's own
registers. Balance your tree so that the decimator's and the range FFT's
registers are clocked with the block's registers, which means treating the
insertion delay below as the latency of the ``clk`` pin. Any skew between
your registers and the block's comes out of the budgets in Port budgets.

.. list-table:: Clock insertion
   :header-rows: 1
   :widths: 40 12 12 12 8

   * - Figure
     - Slow
     - Typical
     - Fast
     - Run
   * - Mean arrival at the top's registers from ``clk``
     - 2.256 ns
     - 1.416 ns
     - 0.946 ns
     - T6
   * - Spread of the port registers about that mean (functional mode)
     - 0.059 ns
     - 0.046 ns
     - 0.042 ns
     - T6
   * - Skew among the top's registers
     - 0.134 ns
     -
     -
     - T6
   * - Clock slew at the register pins
     -
     - 61 ps
     -
     - T6
   * - Insertion inside an engine, from its own ``clk`` pin
     - 1.338 ns
     - 0.841 ns
     - 0.559 ns
     - T4

The table gives release 1.0's layout. On release 1.3's (run T23, the
project's clock-tree check) the mean arrival at the top's registers is
2.155 ns at the slow corner and 0.958 ns at the fast, with 0.168 ns and
0.095 ns of skew among them, and an engine's insertion is 1.253 ns and
0.553 ns. The SRAM clock pins run 1.398 ns (slow) and 0.572 ns (fast)
ahead of the top's registers.

The nine SRAMs are clocked from a branch of their own, which parts from the
register tree at the pin and runs about 1.5 ns ahead of it at the slow corner.
The banks' 6.62 ns clock-to-output leaves no room in the period otherwise,
and the advance also covers the SRAMs' input hold. The branch is internal to
the block, and you see it at the pin only as the second buffer. Its figures
are the flow's, at the clock-tree stage with wires estimated from the
placement, and are therefore estimates. The sign-off timing of the same run
covers the SRAM paths with extracted wires. Its worst setup path, +1.161 ns
at the slow corner in run T6 and +0.886 ns in run T15, was a ring bank's
read. Release 1.3 holds each read register on the free site nearest its
pin, 27 um at the farthest, and the worst read is +1.369 ns in flat timing
of run T23, below the top's worst path.

.. table:: SRAM early branch (flow, clock-tree stage)

   ==============================================  ==========  ==========  ==========
   Figure                                          Slow        Fast        Run
   ==============================================  ==========  ==========  ==========
   Mean arrival at the SRAM clock pins             0.814 ns    0.428 ns    T6
   Mean arrival at the top's registers             2.362 ns    1.047 ns    T6
   Advance of the SRAMs                            1.547 ns    0.619 ns    T6
   ==============================================  ==========  ==========  ==========

Port budgets
------------

The budgets below are the delays allowed outside the block. They hold in
both modes and at every corner, and the stream budgets apply to both
directions of each handshake. Setup is timed at the slow corner with
0.23 ns of uncertainty and hold at the fast corner with 0.05 ns, each with
5% derates. In the constraints, each budget is referenced to the clock pin of
a register near the mean arrival (``-reference_pin``), which is how the mean
is expressed once the tree is built. That register is a functional one: of
the registers whose clock net holds no spare cell, the one whose clock
arrives nearest the mean at both corners. A change in metal can wire in a
spare cell but leaves such a register and its clock net as they are, so
the reference of your constraints stays valid through it. Reset and scan
come from the chip's reset and test logic beside the block, which gets 40%
of the period.

.. list-table:: Budgets outside the block
   :header-rows: 1
   :widths: 36 6 20 8 16 8

   * - Ports
     - Dir
     - Outside delay, max
     - Min
     - Driver
     - Load
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 3.1 ns
     - 0 ns
     - ``sg13g2_buf_2``
     -
   * - ``s_axis_tready``
     - out
     - 3.1 ns
     - 0 ns
     -
     - 10 fF
   * - ``m_axis_tready``
     - in
     - 3.85 ns
     - 0 ns
     - ``sg13g2_buf_2``
     -
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 3.85 ns
     - 0 ns
     -
     - 30 fF
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 40% of the period (3.076 ns, 16.0 ns)
     - 0 ns
     - ``sg13g2_buf_4``
     -
   * - ``scan_out``
     - out
     - 40% of the period
     - 0 ns
     -
     - 20 fF
   * - ``clk``
     - in
     -
     -
     - ``sg13g2_buf_8``
     -

The decimator stands next to the west edge. The range FFT is across the die,
so its wire is in the larger budget. The block's own slack against these
budgets is the room that is left inside it. It is given in functional mode,
except for ``scan_en``, which only shift mode times.

.. table:: Slack at the ports (run T6)

   ======================================  ==================  =================
   Ports                                   Setup, slow         Hold, fast
   ======================================  ==================  =================
   ``s_axis_*`` inputs                     1.600 ns            0.051 ns
   ``s_axis_tready``                       2.370 ns            0.515 ns
   ``m_axis_tready``                       1.529 ns            0.170 ns
   ``m_axis_*`` outputs                    2.407 ns            0.239 ns
   ``rst_n``                               3.118 ns            0.226 ns
   ``scan_in``                             1.719 ns            0.043 ns
   ``scan_out``                            1.956 ns            0.229 ns
   ``scan_en`` (shift mode)                18.558 ns           0.606 ns
   ======================================  ==================  =================

Hold at the stream inputs has 0.051 ns beyond an outside delay of zero at the
fast corner. Your launching register's clock-to-output must cover any amount
by which its clock leads the block's registers.

Streams
-------

Both streams are AXI4-Stream. The block sustains 2/5 of a sample a cycle,
the decimated ADC rate. Its testbench measures 1,636 cycles for each block of
768 samples against the 1,920 cycles in which they arrive (run T6).

Decimator
   The decimator goes on producing samples while the block holds a
   configuration packet and while the packet's own beats pass, so it must
   buffer them. The limits below follow from the schedule's design target of
   1,824 cycles a block and are derived in Baryte-CNR interface, Hold and
   stall limits. Without that buffer, a table load in traffic loses samples
   at the decimator.

Configuration
   Configuration packets share the input stream, marked by
   ``s_axis_tuser``. Whatever inserts them in front of the block must send
   each packet whole, with no sample inside it. Reset does not clear the
   phase table, and from release 1.4 the block rotates by 0 after every
   reset until a table load has begun, so you must load the whole table
   after power-up and after every reset. The simplest way is to send the
   table load before the first sample.

Range FFT
   The range FFT receives 768 samples a block, with ``m_axis_tlast`` on the
   last. It may hold ``m_axis_tready`` low. The block absorbs an output stall
   up to the limit below, and a longer one holds the input stream in turn.

.. list-table:: Hold and stall limits
   :header-rows: 1
   :widths: 56 20 20

   * - Limit
     - Figure
     - Source
   * - Decimator buffering for the longest hold and a full table load
     - 1,473 samples
     - Baryte-CNR interface
   * - Decimator buffering for the longest hold and a register write
     - 1,268 samples
     - Baryte-CNR interface
   * - Longest configuration hold
     - 3,168 cycles (24.4 us)
     - Baryte-CNR interface
   * - Longest output stall absorbed without holding the input
     - 3,328 cycles (25.6 us)
     - Baryte-CNR interface
   * - Largest decimator queue in the testbench's ``rate`` run (table loads in traffic at 2/5 of a sample a cycle)
     - 709 samples
     - T6

The ``rate`` run fails if its queue exceeds 1,473 samples.

Start-up
--------

After power-up and after every reset the block rotates every bin by 0, so
the range FFT receives the stream without the nonlinearity correction but
with no sample that depends on the SRAMs' power-up contents. To start the
corrected stream:

1. Load the phase table (a table load of 512 data beats).
2. Write ``ROTATOR_ENABLE`` = 1.

The two packets may come in either order, and while samples flow. The first
block whose last sample follows both is corrected, as Baryte-CNR interface,
Holds and Table state give it. Up to release 1.3 the write alone turned the
rotation on, so a chip that wrote ``ROTATOR_ENABLE`` = 1 first, or after a
reset without a new load, received blocks rotated by the table's power-up
contents or by its last load. From release 1.4 the block also waits until a
load after the reset has completed a word. That load must be the whole
table, since the words that it leaves out keep their old contents.

Release 1.0 reset ``ROTATOR_ENABLE`` to 1, so a chip that sent samples before
loading the table received every block rotated by the table's power-up
contents. If your chip used release 1.0 and relied on that reset value, add
the register write to its start-up sequence.

Reset
-----

``rst_n`` is synchronous and active low, so it must reach the pin
synchronous to ``clk``, within its budget in Port budgets. It is sampled at
every rising edge, and its minimum length is one cycle. The block enters and
leaves reset as a whole a fixed number of cycles after ``rst_n``, with both
streams idle around it. The exact edges are in Baryte-CNR interface, Reset.

A reset in traffic does the following:

- Every sample in the block is discarded, and the next sample is sample 0 of
  a new stream, processed as if preceded by 256 zero samples.
- An output block in progress is cut short without ``m_axis_tlast``, so the
  range FFT must drop the partial frame when it sees the block's reset.
- The registers return to their reset values (``DECHIRP_OFFSET`` = 0,
  ``ROTATOR_ENABLE`` = 0), so you must write them again if you use other
  values. The phase table keeps its contents, but from release 1.4 the
  block rotates by 0 until a table load after the reset, so load the whole
  table again before you write ``ROTATOR_ENABLE`` = 1 or soon after. In
  release 1.0 ``ROTATOR_ENABLE`` reset to 1.
- A held configuration header, the beat behind it, and configuration beats
  taken in the two cycles before the streams stop take no effect. Send such
  a packet again after the reset.

Neither stream transfers while the block is in reset, so the neighbours may
stay out of reset. The testbench runs ``reset``, ``reset_min`` (one-cycle
resets from a random state), ``reset_sweep`` (one-cycle resets across the
cycles of a transfer) and ``reset_phase`` (resets while pass 2 has phase
requests open) pass in the sign-off of run T9.

Test
----

The block has full scan with synchronous reset and 12 chains. Every clock
gate has its test enable on ``scan_en``, so the gated registers shift too.
The chains are stitched by location in the layout. The RTL ties every
``scan_out`` bit low, so build the test patterns from the netlist.

.. table:: Scan chains

   ==================  ===================  =====================  ============  ==========
   Chains              ``scan_in`` and      Logic                  Flops each    Run
                       ``scan_out`` bits
   ==================  ===================  =====================  ============  ==========
   4                   0 to 3               ``engines[0]``         1,374         T23, flow
   4                   4 to 7               ``engines[1]``         1,374         T23, flow
   4                   8 to 11              the top's own logic    629 to 630    T23, flow
   ==================  ===================  =====================  ============  ==========

The chains do not invert. There are 13,511 scan flops in all, the 268 spare
flops included, and a full load takes 1,374 shift cycles (55 us at 40 ns).
The floorplan check traces all 12 chains from ``scan_in`` to ``scan_out``
on the layout of run T23.

``scan_en`` is active high and must be held low in functional mode, where the
block's timing holds it at 0. It fans out through a buffer tree of four
levels to 2,544 pins at the top (release 1.0, run T6, flow) and on to each engine's
``scan_en``. It is timed only in shift mode, at 40 ns with 16 ns outside the
block, so switch it at the shift period. With ``scan_en`` low, a capture
cycle is a functional cycle, which functional mode times at 130 MHz. A
launch from the last shift at 130 MHz is not covered by the block's timing.

Spare cells
-----------

Both levels hold clusters of spare cells for a later change in metal. Each
cluster has the 14 cells of Baryte-CNR specification, Spare cells, with a
tie cell on the inputs of each, and 40 free sites beside it for a change's
buffers.

.. table:: Spare clusters

   ==============  ========  ======  ============  ==================================  ======
   Level           Clusters  Spares  Spare flops   Largest register-to-cluster         Run
                                                   distance (limit)
   ==============  ========  ======  ============  ==================================  ======
   ``cnr_engine``  48        672     96            148.1 um (170 um)                   T23
   ``cnr_top``     38        532     76            235.9 um (260 um)                   T23
   ==============  ========  ======  ============  ==================================  ======

Each engine instance holds its own 48 clusters, so the block has 134 in all.
Release 1.4 took five spares of the top (a flop and two gates of cluster
002, two gates of cluster 013) for its change, and the rest are free.
A spare is named ``spare_c<cluster>_<cell>`` and its tie cells
``spare_c<cluster>_<cell>_tie`` (``sg13g2_tielo``) and, for a flop,
``spare_c<cluster>_<cell>_tiehi`` on ``RESET_B``. The logic spares' outputs
are open.

To use a spare in a metal-only change, take the nearest cluster to the
logic that changes, move the spare's inputs from its tie to the new nets and
connect its output. The tie stays in place with its output open. A spare
flop is already clocked from the tree and stitched into a scan chain, so
take its D from the new logic, move ``RESET_B`` to the reset net where the
register needs a reset, and load its Q. The chain keeps its order. The
floorplan check counts the spares by kind, measures the distance above and
the free sites, and checks that every spare input is tied, so run it on a
changed layout to see which spares remain. The block's functional ECO
scripts place new cells, as release 1.1 did. A mode of them that maps a
change onto spares is not written yet.

Decap
-----

Decap stands beside the clock network of each region, sized to hold the
clock edge's charge within a local droop of 84 mV (Baryte-CNR
specification, Decap). It is placed before routing, and filler cells fill
the rest of the rows.

.. table:: Decap by region

   ==============  ===========  ==========  ==========  ======  =====
   Level           Region       Need (pF)   Placed      Cells   Run
                                            (pF)
   ==============  ===========  ==========  ==========  ======  =====
   ``cnr_engine``  regfile      140.1       154.1       5,081   T23
   ``cnr_engine``  butterfly    123.1       146.5       5,336   T23
   ``cnr_engine``  clock_gates  130.3       171.6       5,990   T23
   ``cnr_top``     logic        180.3       198.4       5,889   T23
   ``cnr_top``     clock_gates  66.1        99.1        2,943   T23
   ==============  ===========  ==========  ==========  ======  =====

A region counts every decap cell that it reaches, so regions that overlap
share cells. An engine holds 9,456 decap cells (273.5 pF) and the top 5,889
(198.4 pF), 745 pF in the block. Release 1.3 derives the needs again from
its own clock power, so the top holds less decap than release 1.2's
332.1 pF. The decap counts at the slow corner's capacitance of the kit's cells
(33.77 fF for ``sg13g2_decap_8``). It holds the clock network's charge only.
The registers' own charge at the edge and the data logic's charge come
through the grid, and the block's static drop shows only their average, so
the chip's own decoupling and supply path must hold the droop at the
block's pins. No dynamic drop analysis was run on either level.

Power
-----

The figures are for the testbench's ``workload`` run at the typical corner
(1.20 V, 25 C) with ``clk`` at 7.69 ns. The run offers a sample in every
cycle that the block accepts one, so the block works at its own limit of
1,636 cycles a block rather than at the 1,920 of the decimated ADC rate. The
run lasts 119.3 us and takes 11.6 uJ, or 1,218.7 nJ a 768-sample block
(run T23).

.. list-table:: Power on the workload
   :header-rows: 1
   :widths: 52 14 14 10

   * - Part
     - Release 1.3
     - Release 1.2
     - Runs
   * - Top's own cells (release 1.3: clock 4.56, sequential 8.08, combinational 4.99 mW)
     - 17.6 mW
     - 18.8 mW
     - T23, T15
   * - SRAMs
     - 8.33 mW
     - 8.39 mW
     - T23, T15
   * - Each engine (release 1.3: clock 5.81, sequential 16.79, combinational 12.85 mW)
     - 35.5 mW
     - 46.4 mW
     - T23, T15
   * - Block in all, both engines included
     - 96.9 mW
     - 120.1 mW
     - T23, T15
   * - Supply current at 1.20 V
     - 81 mA
     - 100 mA
     - from T23, T15

The engines clock a register only where it loads, hold the multipliers
and the phases of the cosine and sine generators still where the
coefficient is 1, and hold each group of four register-file entries' write
bus at 0 unless the group is written (Baryte-CNR specification, Power).
The power at your own workload follows the engines' share of busy cycles.
An idle block draws mainly its free-running clock network and the spare
flops, which stay on the tree for a change in metal.

These figures are estimates (see Estimates).

Views and corners
-----------------

``make handoff`` builds the views below into ``build/handoff/`` from the
routed layouts of both levels. ``make check-views`` times the routed top at
each corner, reads the views into a trial chip and compares the two, and
reads each mode's constraints on the hand-off netlist.

Release 1.4's LEF and both modes' constraints are byte for byte those of
release 1.3, and its cells stand where release 1.3's do. Its GDS, netlist
and SPEF carry the change, and its Liberty views differ from release 1.3's
by 2.3 ps at most (run T27, ``scripts/compare_views.py``).

Release 1.3 keeps the outline, pins, pin order, pin shapes, obstructions
and supplies of releases 1.1 and 1.2, so your floorplan and the routes to
the block stay as they are. Its LEF differs from release 1.2's only in the
antenna figures of 59 pins, which follow the new wiring behind them. Its
constraints hold the same commands, except that the budgets count from a
register near the mean clock arrival of each layout, which the constraints
name: ``u_bank_switch.load_lane_registers[0].held_entry[2]$_DFF_P_/CLK`` in
release 1.3, ``spare_c012_13/CLK`` in 1.2 and
``u_phase_table.word[0]$_DFFE_PP_/CLK`` in 1.1. The GDS, netlist, SPEF and
Liberty are new. The run record of release 1.3 gives the comparison.

The register of release 1.2 is a spare flop, which a change in metal could
take. Release 1.3's constraints name only a functional register, chosen as
Port budgets describes. On release 1.2's layout the same rule names
``u_input_port.blocks_complete[2]$_DFFE_PP_/CLK`` in place of the spare
flop, whose clock arrived 0.4 ps and 0.7 ps from the mean at the slow and
fast corners, against 0.9 ps at both for the functional register.

.. list-table:: Views
   :header-rows: 1
   :widths: 10 48 32

   * - View
     - Contents
     - Files
   * - GDS
     - Layout of ``cnr_top`` with both engines' layouts merged in and the nine SRAMs as the kit's own cells
     - ``cnr_top.gds``
   * - LEF
     - Abstract with the outline, the pins, and obstructions on every layer that the block uses, with the keep-out left free
     - ``cnr_top.lef``
   * - Liberty
     - Timing model of ``cnr_top`` at the slow and fast corners
     - ``cnr_top_slow.lib``, ``cnr_top_fast.lib``
   * - Netlist
     - Hierarchical Verilog as laid out, the module ``cnr_engine`` first, then ``cnr_top``
     - ``cnr_top.v``
   * - SPEF
     - Parasitics of each level at the slow and fast corners
     - ``cnr_top_slow.spef``, ``cnr_top_fast.spef``, ``cnr_engine_slow.spef``, ``cnr_engine_fast.spef``
   * - SDC
     - Constraints of ``cnr_top`` in the modes ``func`` and ``shift``
     - ``cnr_top_func.sdc``, ``cnr_top_shift.sdc``

.. table:: Corners

   =========  =================  =================  ==========================  ================================
   Corner     Cells              SRAMs              Wires                       Used for
   =========  =================  =================  ==========================  ================================
   slow       1.08 V, 125 C      1.08 V, 125 C      nominal capacitance x 1.12  setup, views
   typical    1.20 V, 25 C       1.20 V, 25 C       nominal                     power, static drop, clock slew
   fast       1.32 V, -40 C      1.32 V, -55 C      nominal capacitance x 0.88  hold, views
   =========  =================  =================  ==========================  ================================

The kit gives the SRAMs' fast Liberty at -55 C, while the cells' is at
-40 C, and the fast corner uses both as they are.

The SPEF of each corner is the extraction with the kit's nominal rules, with
the capacitance unit scaled by 1.12 (slow) or 0.88 (fast), which is how the
block's sign-off times those corners. Resistance stays nominal. Inside the
top's Liberty, the engines are timed by their own views, each written from
the engine's extraction scaled in the same way to its corner.

Two settings of your session decide whether the Liberty reproduces the
block's own figures. Propagate the chip's clock, because an ideal clock is
shifted by the clock-tree delays that the views carry. Apply your own 5%
on-chip-variation derate to the block's output arcs, because the Liberty's
output delays carry no derate while its setup and hold values do.

The SDC covers the two modes of Baryte-CNR specification, Clocks, resets and
modes. Functional mode holds ``scan_en`` at 0, and shift mode times the
shift paths, capture at the shift period and the ``scan_en`` network.

Estimates
---------

The following figures rest on typical-only or abstract models and are
estimates.

.. list-table:: Figures that are estimates
   :header-rows: 1
   :widths: 24 62 10

   * - Figure
     - Why
     - Runs
   * - Power on the workload
     - Typical corner only, with the SRAMs' typical Liberty. Activity comes from a run without cell delays, so glitches are left out. At the top, each engine counts with its own run's figure.
     - T23
   * - Static drop and the share left to the chip
     - Rests on that typical power. At the top, each engine is one load of its own run's power on its abstract. The two levels' worst points are added, though they lie in different places.
     - T23
   * - SRAM early branch
     - The flow's figures at the clock-tree stage, with wires estimated from the placement
     - T6
   * - Top's slack and port slack
     - The engines are timed by their Liberty views, not flat
     - T23
   * - DRC and LVS of the top
     - The engines and the SRAMs are black boxes at the top. The engine passes its own run, and the SRAMs are the kit's.
     - T23
   * - Decap need of each region
     - Rests on the clock network's typical power on the workload of runs T18 and T19, scaled to the slow corner's supply, and on a droop budget, not on a dynamic drop analysis
     - T18, T19, T23
