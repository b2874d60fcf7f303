Baryte-CNR integration notes
============================

Baryte-CNR is a hard macro on IHP SG13G2 that sits between the AFE decimator
and the range FFT of the lidar receiver. It takes the decimator's 48-bit
sample stream on its west edge and sends 768 corrected 32-bit samples a block
to the range FFT from its east edge, on one clock. One layout serves two
speed grades, 130 MHz (7.69 ns) and 150 MHz (6.666 ns), and your chip uses
the grade that its clock runs at. The top level ``cnr_top`` holds the nine
SRAMs and two instances of the hardened FFT engine ``cnr_engine``
(``ENGINES`` = 2). The port behaviour is specified in Baryte-CNR interface,
and the sizes are derived in Baryte-CNR specification, Sizes and margins,
and for 150 MHz in Baryte-CNR specification, 150 MHz grade.

These notes describe release 1.5. It lays out both levels again, at
150 MHz, from the RTL of release 1.4, which the sources now hold. The RTL of
both levels is proved equal to release 1.4's, with the engines inside the
top as well, so the function at the ports is that of release 1.4 (see
Start-up and Reset). The same layout is signed off at 130 MHz and at
150 MHz. Its outline, pins, pin order and LEF abstract are those of release
1.4, so its GDS replaces release 1.4's in your floorplan at either grade.
The functional constraints come once for each grade, and every other view
serves both (see Views and corners).

Run T35 built both levels from a clean checkout and gave SIGNOFF PASS in all
four configurations. The testbench, the four-state check, the table-reset
test, the scan simulation of both levels, the project's checks at both
grades and the hand-off views with their checks passed in the same run. On
the same layouts, run T37 passed the release bars in all four
configurations, and in run T36 the top's DRC with the kit's extra rules
gave no violation and the strict antenna deck no marker. Runs T32, T33 and T34
failed at the top, as the runs table of Runs lists. T32 missed the power
goal at 130 MHz, fell 4 ps short of hold in flat timing and wrote no
hand-off views. T33 left one input port without its buffer. T34 broke one
antenna rule, with about 370 um of Metal2 on the net into
``ring_banks[1].u_ring_bank.u_macro/B_ADDR[2]`` (ratio 371.75 against 200).
T35 breaks that Metal2 with a short hop to Metal3 beside the pin, and its
layout differs from T34's in nothing else. Every figure below names the run
it comes from, as listed in the runs table of Runs. A figure comes from the
sign-off command's reports of that run unless the text gives it as the
layout flow's or a check's. Where a figure of T35 differs between the
grades, both are given. Figures of runs T4 to T9 belong to the layouts of
release 1.0 and are given where no later layout was measured again.

Outline and keep-out
--------------------

The outline is a 1.4:1 rectangle with its long edge to the north, where it
abuts the pad ring. The square at the northeast corner, one fifth of the
north edge on a side, is left to the chip for the AFE supply's ESD clamp,
which the pad ring fixes there. The block has nothing there on any layer. On
the layouts of runs T6 and T35 the floorplan check finds no cell, pin,
signal wire or supply shape in the keep-out, and a blockage on every
routing layer. Coordinates below count from the die's southwest corner.

.. table:: Outline

   ===========================  ==============================================  ====================
   Item                         Value                                           Source
   ===========================  ==============================================  ====================
   Die                          2,773.44 x 1,980.72 um                          RTL freeze, T6, T35
   Die area                     5,493,408 um2                                   T6, T35
   Keep-out                     554.69 x 554.69 um, from x = 2,218.75 um and    RTL freeze, T6
                                y = 1,426.03 um to the corner
   Core inset                   8.16 um west and east, 7.56 um south,           RTL freeze
                                3.78 um north
   Utilization at the outline   62.01%                                          T2 areas, RTL freeze
   Layers of the block          Metal1 to TopMetal1                             T6
   Signal wires                 Metal2 to Metal5                                T6, T35
   TopMetal2 and TopVia2        No shape in the block's GDS                     T6, T35
   ===========================  ==============================================  ====================

Route over the block only on TopMetal2. Where you do, keep 5 um between two
lines that run side by side for more than 50 um where one of them is wider
than 5 um (the kit's TM2.bR), in straps and rings too. The block's own checks
never see those wires.

Pins
----

Each signal pin group stays on its own edge. The west range ends 10 um below
the bank band and the east range 10 um below the keep-out. Release 1.5 keeps
the pin places of release 1.4, so the spans below hold for both. Take exact
positions from the LEF.

.. table:: Pins

   ==================================  =====  =========  ====  ===========================  ============================
   Ports                               Edge   Layer      Pins  Range along the edge (um)    Span in runs T6 and T35 (um)
   ==================================  =====  =========  ====  ===========================  ============================
   ``s_axis_*``                        west   Metal3     52    y = 7.56 to 1,281.45         y = 870.7 to 1,064.7
   ``m_axis_*``                        east   Metal3     35    y = 7.56 to 1,416.03         y = 1,119.3 to 1,288.1
   ``clk``, ``rst_n``, ``scan_*``      south  Metal4     27    x = 8.16 to 2,765.28         x = 8.2 to 2,658.7
   ``VDD``                             north  TopMetal1  53    west of x = 2,218.75         x = 20.21 to 2,180.67
   ``VSS``                             north  TopMetal1  44    west of x = 2,218.75         x = 42.25 to 2,206.50
   ==================================  =====  =========  ====  ===========================  ============================

The floorplan check holds every pin to its edge and layer, and passes on the
layouts of runs T6 and T35.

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
   Supply pins                       53 VDD and 44 VSS, each 10 x 10 um         T6, T35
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
The drops of the two levels add. The analysis runs at the power of the
workload at the typical corner (1.20 V), so the drop grows a little with
the grade's clock.

.. table:: Static drop (run T35)

   ==========================  =====  ===================  ===================  =====
   Level                       Rail   130 MHz              150 MHz              Limit
   ==========================  =====  ===================  ===================  =====
   ``cnr_top``                 VDD    0.334% (4.01 mV)     0.386% (4.63 mV)     2.0%
   ``cnr_top``                 VSS    0.402% (4.82 mV)     0.463% (5.56 mV)     2.0%
   ``cnr_engine``              VDD    0.076% (0.92 mV)     0.088% (1.06 mV)     1.0%
   ``cnr_engine``              VSS    0.071% (0.85 mV)     0.082% (0.98 mV)     1.0%
   Block, levels added         VDD    0.411% (4.93 mV)     0.474% (5.69 mV)     3%
   Block, levels added         VSS    0.473% (5.67 mV)     0.545% (6.54 mV)     3%
   Left to the chip            VDD    2.589% (31.07 mV)    2.526% (30.31 mV)
   Left to the chip            VSS    2.527% (30.33 mV)    2.455% (29.46 mV)
   ==========================  =====  ===================  ===================  =====

The last two rows are the share of the 3% that the block's measured drop
leaves for the chip's path from its supply pads to the block's pins. Because
the two levels' limits add up to the whole 3%, that share holds only while
the block's drop stays near these figures. A later run that uses more of a
level's limit takes it from the chip's share. Both levels' figures are
estimates (see Estimates).

Clock
-----

``clk`` runs at 130 MHz (7.69 ns) or 150 MHz (6.666 ns) in functional mode,
as your chip's grade sets it, and at 25 MHz (40 ns) in scan shift at either
grade, on the same pin and the same tree. The pin stands at
x = 1,358.88 um on the south edge and drives two buffers, the head of the
register tree and the root of the SRAMs' early branch. Both streams are
synchronous to ``clk``, and the block has no synchronizer at its ports.

The port budgets count from the mean clock arrival at the block's own
registers. Balance your tree so that the decimator's and the range FFT's
registers are clocked with the block's registers, which means treating the
insertion delay below as the latency of the ``clk`` pin. Any skew between
your registers and the block's comes out of the budgets in Port budgets.
The tree is the same at both grades, and so are its figures.

.. list-table:: Clock insertion (run T35)
   :header-rows: 1
   :widths: 40 12 12 12

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Mean arrival at the top's registers from ``clk``
     - 2.254 ns
     - 1.411 ns
     - 0.942 ns
   * - Spread of the port registers about that mean (functional mode)
     - 0.062 ns
     - 0.045 ns
     - 0.031 ns
   * - Skew among the top's registers
     - 0.128 ns
     -
     -
   * - Clock slew at the register pins
     -
     - 98.2 ps
     -
   * - Insertion inside an engine, from its own ``clk`` pin
     - 1.390 ns
     - 0.877 ns
     - 0.585 ns

The nine SRAMs are clocked from a branch of their own, which parts from the
register tree at the pin and runs about 1.5 ns ahead of it at the slow
corner. The banks' 6.62 ns clock-to-output leaves no room in the period
otherwise, and the advance also covers the SRAMs' input hold. The branch is
internal to the block, and you see it at the pin only as the second buffer.
The table gives the clock-tree check's figures on the routed top. The check
uses the layout flow's extraction, so its arrival at the registers differs a
little from the sign-off figure above. Every read register stands within
27.0 um of its SRAM pin (floorplan check), inside the 45 um that the read
allows at 150 MHz (Baryte-CNR specification, 150 MHz grade). The worst SRAM
read has +1.485 ns of setup slack at 130 MHz and +0.461 ns at 150 MHz.

.. table:: SRAM early branch (clock-tree check, run T35)

   ==============================================  ==========  ==========
   Figure                                          Slow        Fast
   ==============================================  ==========  ==========
   Mean arrival at the SRAM clock pins             0.730 ns    0.367 ns
   Mean arrival at the top's registers             2.191 ns    0.974 ns
   Advance of the SRAMs                            1.462 ns    0.607 ns
   ==============================================  ==========  ==========

Port budgets
------------

The budgets below are the delays allowed outside the block. They hold in
both modes, at both grades and at every corner, and the stream budgets apply
to both directions of each handshake. The stream budgets do not change with
the grade, because they come from the neighbours' clock-to-output and wire.
Setup is timed at the slow corner with 0.23 ns of uncertainty and hold at
the fast corner with 0.05 ns, each with 5% derates. In the constraints, each
budget is referenced to the clock pin of a register near the mean arrival
(``-reference_pin``), which is how the mean is expressed once the tree is
built. That register is a functional one: of the registers whose clock net
holds no spare cell, the one whose clock arrives nearest the mean at both
corners. A change in metal can wire in a spare cell but leaves such a
register and its clock net as they are, so the reference of your
constraints stays valid through it. In release 1.5 it is
``u_bank_switch.returns[0].held_entry_reg[2]/CLK`` in the constraints of both
grades and both modes. Reset and scan come from the chip's reset and test
logic beside the block, which gets 40% of the period.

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
     - 40% of the period (3.076 ns at 130 MHz, 2.666 ns at 150 MHz, 16.0 ns in shift)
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
except for ``scan_en``, which only shift mode times. The figures come from
a timing session on the database, parasitics and resolved constraints of
the sign-off runs ``cnr_top`` and ``cnr_top_150``, whose worst paths equal
the sign-off command's. Hold does not depend on the period, so one column
serves both grades.

.. table:: Slack at the ports (run T35)

   ======================================  ===================  ===================  ===================
   Ports                                   Setup, slow, 130     Setup, slow, 150     Hold, fast
   ======================================  ===================  ===================  ===================
   ``s_axis_*`` inputs                     1.513 ns             0.489 ns             0.240 ns
   ``s_axis_tready``                       2.290 ns             1.266 ns             0.567 ns
   ``m_axis_tready``                       1.551 ns             0.527 ns             0.256 ns
   ``m_axis_*`` outputs                    2.349 ns             1.325 ns             0.252 ns
   ``rst_n``                               2.991 ns             2.377 ns             0.264 ns
   ``scan_in``                             1.651 ns             1.036 ns             0.194 ns
   ``scan_out``                            2.182 ns             1.568 ns             0.184 ns
   ``scan_en`` (shift mode)                17.357 ns            17.357 ns            0.609 ns
   ======================================  ===================  ===================  ===================

Hold at the stream inputs has 0.240 ns beyond an outside delay of zero at
the fast corner. Your launching register's clock-to-output must
cover any amount by which its clock leads the block's registers.

The top's sign-off counts the budgets from the mean arrival at the top's
own registers. The project's flat timing of the whole block counts them from
the mean over every register, the engines' included, which arrive earlier
at the fast corner, so the inputs have less hold there. The layout flow
therefore repairs the top's input hold against a minimum outside delay
0.1 ns below the budget. The hand-off constraints keep the budget of 0 ns.
In the flat timing of the layouts of run T35 every input keeps at least
0.179 ns of hold at the fast corner at both grades.

Streams
-------

Both streams are AXI4-Stream. The block sustains 2/5 of a sample a cycle,
the decimated ADC rate, which is 52 MS/s at 130 MHz and 60 MS/s at 150 MHz.
Its testbench measures 1,636 cycles for each block of 768 samples against
the 1,920 cycles in which they arrive, 14.8 us at 130 MHz and 12.8 us at
150 MHz (run T35).

Decimator
   The decimator goes on producing samples while the block holds a
   configuration packet and while the packet's own beats pass, so it must
   buffer them. The limits below follow from the schedule's design target of
   1,824 cycles a block and are derived in Baryte-CNR interface, Hold and
   stall limits. They count cycles, so they hold at both grades. Without
   that buffer, a table load in traffic loses samples at the decimator.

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
   :widths: 50 26 20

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
     - 3,168 cycles (24.4 us at 130 MHz, 21.1 us at 150 MHz)
     - Baryte-CNR interface
   * - Longest output stall absorbed without holding the input
     - 3,328 cycles (25.6 us at 130 MHz, 22.2 us at 150 MHz)
     - Baryte-CNR interface
   * - Largest decimator queue in the testbench's ``rate`` run (table loads in traffic at 2/5 of a sample a cycle)
     - 709 samples
     - T35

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
cycles of a transfer), ``reset_phase`` (resets while pass 2 has phase
requests open) and ``reset`` with the ``table_state`` cases pass in the
sign-off of run T35, and so does the project's table-reset test.

Test
----

The block has full scan with synchronous reset and 12 chains. Every clock
gate has its test enable on ``scan_en``, so the gated registers shift too.
The chains are stitched by location in the layout. The RTL ties every
``scan_out`` bit low, so build the test patterns from the netlist.

.. table:: Scan chains

   ==================  ===================  =====================  ============  ================
   Chains              ``scan_in`` and      Logic                  Flops each    Run
                       ``scan_out`` bits
   ==================  ===================  =====================  ============  ================
   4                   0 to 3               ``engines[0]``         1,374         T35, check
   4                   4 to 7               ``engines[1]``         1,374         T35, check
   4                   8 to 11              the top's own logic    630           T35, check
   ==================  ===================  =====================  ============  ================

The chains do not invert. There are 13,512 scan flops in all, the 268
spare flops included, and a full load takes 1,374 shift cycles (55 us at
40 ns). The floorplan check traces all 12 chains from
``scan_in`` to ``scan_out`` on the layout of run T35, and the project's
scan simulation shifts through every chain of both levels (run T35).

``scan_en`` is active high and must be held low in functional mode, where the
block's timing holds it at 0. It fans out through a buffer tree of four
levels to 2,544 pins at the top (release 1.0, run T6, flow) and on to each
engine's ``scan_en``. It is timed only in shift mode, at 40 ns with 16 ns
outside the block at either grade, so switch it at the shift period. With
``scan_en`` low, a capture cycle is a functional cycle, which functional
mode times at the grade's period. A launch from the last shift at the
functional period is not covered by the block's timing.

Spare cells
-----------

Both levels hold clusters of spare cells for a later change in metal. Each
cluster has the 14 cells of Baryte-CNR specification, Spare cells, with a
tie cell on the inputs of each, and 40 free sites beside it for a change's
buffers.

.. table:: Spare clusters (floorplan check)

   ==============  ========  ======  ============  ==================================  ======
   Level           Clusters  Spares  Spare flops   Largest register-to-cluster         Run
                                                   distance (limit)
   ==============  ========  ======  ============  ==================================  ======
   ``cnr_engine``  48        672     96            148.3 um (170 um)                   T35
   ``cnr_top``     38        532     76            224.1 um (260 um)                   T35
   ==============  ========  ======  ============  ==================================  ======

Each engine instance holds its own 48 clusters, so the block has 134 in all.
Release 1.5 is laid out again from the RTL, so every spare is free,
including the five of the top that release 1.4's change had taken. A spare
is named
``spare_c<cluster>_<cell>`` and its tie cells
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
changed layout to see which spares remain. The ECO stage lays such a change
onto the routed top in its metal-only mode, as it did for release 1.4, or
places new cells, as it did for release 1.1.

At 130 MHz half of each level's worst setup slack covers the detour to the
farthest cluster. At 150 MHz it does not (Baryte-CNR specification,
150 MHz grade). Most endpoints still have slack for that detour, but a
change on a path that ends in the engine's butterfly or coefficient
generators, or at the top's bank read registers or the dechirp's
multiplier, needs a nearer cluster. Such a change counts as metal-only at
150 MHz only once the 150 MHz sign-off passes on the changed layout.

Decap
-----

Decap stands beside the clock network of each region, sized to hold the
clock edge's charge within a local droop of 84 mV (Baryte-CNR
specification, Decap). It is placed before routing, and filler cells fill
the rest of the rows. The charge of an edge does not depend on the period,
so one need serves both grades. Release 1.5 sets each region's need again
from the clock power of the 150 MHz layout, because the top's logic region
needs more than the 180.3 pF of release 1.3.

.. table:: Decap by region

   ==============  ===========  ==============  ==============  ==========  ======  =====
   Level           Region       Need at 130     Need at 150     Placed      Cells   Run
                                MHz (pF)        MHz (pF)        (pF)
   ==============  ===========  ==============  ==============  ==========  ======  =====
   ``cnr_engine``  regfile      115.1           115.1           126.6       4,277   T35
   ``cnr_engine``  butterfly    142.3           142.3           168.5       6,016   T35
   ``cnr_engine``  clock_gates  127.2           127.2           151.2       5,347   T35
   ``cnr_top``     logic        206.2           206.2           280.7       8,354   T35
   ``cnr_top``     clock_gates  58.7            58.7            140.0       4,161   T35
   ==============  ===========  ==============  ==============  ==========  ======  =====

The needs are those that the floorplan check derives from the clock power in
each grade's sign-off power report of run T35, and the placed figures are
the check's count on the layout. The layout's settings hold the needs that
run T32's power gave, which are the same except at the top, where they are
255.2 pF for the logic region and 70.1 pF for the clock gates. The top's
clock network draws less in T35, and the decap placed for the settings
covers both. A region counts every decap cell that it reaches, so regions
that overlap share cells. An engine holds 9,821 decap cells (281.8 pF) and
the top 8,354 (280.7 pF), 844.3 pF in the block (run T35). The decap
counts at the slow corner's capacitance of the kit's cells (33.77 fF for
``sg13g2_decap_8``). It holds the clock network's charge only. The
registers' own charge at the edge and the data logic's charge come through
the grid, and the block's static drop shows only their average, so the
chip's own decoupling and supply path must hold the droop at the block's
pins. No dynamic drop analysis was run on either level.

Power
-----

The figures are for the testbench's ``workload`` run at the typical corner
(1.20 V, 25 C) with ``clk`` at the grade's period. The run offers a sample
in every cycle that the block accepts one, so the block works at its own
limit of 1,636 cycles a block rather than at the 1,920 of the decimated
ADC rate. The run lasts 119.3 us at 130 MHz and 103.4 us at 150 MHz. Both
take 11.7 uJ, or 1,233 nJ a 768-sample block, because the power rises with
the clock (run T35).

.. list-table:: Power on the workload
   :header-rows: 1
   :widths: 46 14 14 16

   * - Part
     - 130 MHz
     - 150 MHz
     - Release 1.4, 130 MHz
   * - Top's own cells (at 130 MHz: clock 4.31, sequential 7.88, combinational 5.39 mW)
     - 17.6 mW
     - 20.3 mW
     - 17.6 mW
   * - SRAMs
     - 8.33 mW
     - 9.61 mW
     - 8.33 mW
   * - Each engine (at 130 MHz: clock 5.72, sequential 16.88, combinational 13.44 mW)
     - 36.0 mW
     - 41.6 mW
     - 35.5 mW
   * - Block in all, both engines included
     - 98.0 mW
     - 113.0 mW
     - 96.9 mW
   * - Supply current at 1.20 V
     - 82 mA
     - 94 mA
     - 81 mA
   * - Limit of the block
     - 108.0 mW
     - 124.5 mW
     -
   * - Runs
     - T35
     - T35
     - T27

The limit at 150 MHz is that of 130 MHz scaled with the clock. The engines
clock a register only where it loads, hold the multipliers and the phases of
the cosine and sine generators still where the coefficient is 1, and hold
each group of four register-file entries' write bus at 0 unless the group
is written (Baryte-CNR specification, Power). The power at your own
workload follows the engines' share of busy cycles. An idle block draws
mainly its free-running clock network and the spare flops, which stay on
the tree for a change in metal.

These figures are estimates (see Estimates).

Views and corners
-----------------

``make handoff`` builds the views below into ``build/handoff/`` from the
routed layouts of both levels. One layout serves both grades, so the GDS,
LEF abstract, netlist and SPEF serve both. The functional constraints come
once for each grade, and the shift constraints serve both, because shift
runs at 40 ns at either grade. One Liberty view a corner serves both grades,
because no arc of the model holds the clock period. The hand-off writes the
model at each grade and stops where the two differ. ``make check-views``
times the routed top at each corner and grade, reads the views into a trial
chip and compares the two, and reads each grade's functional constraints
and the shift constraints on the hand-off netlist.

Every view names the registers after the RTL, without the tags of
synthesis. A register that synthesis names ``held_entry[2]$_DFF_P_`` is
``held_entry_reg[2]`` in the GDS, netlist, SPEF and SDC, and the tie cell
at its reset pin takes the same name with its number. The views of
earlier releases carried the tags, so change every script or constraint
of your chip that names a register of the block. The reference register of
the budgets was ``u_bank_switch.load_lane_registers[0].held_entry[2]$_DFF_P_/CLK``
in releases 1.3 and 1.4, and is ``u_bank_switch.returns[0].held_entry_reg[2]/CLK``
in release 1.5 (see Port budgets).

Release 1.5 keeps the outline, pins, pin order, pin shapes, obstructions and
supplies of release 1.4, so your floorplan and the routes to the block stay
as they are (``scripts/compare_views.py`` on the views of runs T27 and T35).
Its LEF differs from release 1.4's only in the antenna figures of 58 of the
116 pins, which follow the new wiring behind them. The functional
constraints at 130 MHz and the shift constraints hold the same commands as
release 1.4's, except for the reference register, and those at 150 MHz are
new. The GDS, netlist, SPEF and Liberty are new. In run T35 the two grades'
models were equal at both corners, and ``make check-views`` passed at both
grades.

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
     - Timing model of ``cnr_top`` at the slow and fast corners, for both grades
     - ``cnr_top_slow.lib``, ``cnr_top_fast.lib``
   * - Netlist
     - Hierarchical Verilog as laid out, the module ``cnr_engine`` first, then ``cnr_top``
     - ``cnr_top.v``
   * - SPEF
     - Parasitics of each level at the slow and fast corners
     - ``cnr_top_slow.spef``, ``cnr_top_fast.spef``, ``cnr_engine_slow.spef``, ``cnr_engine_fast.spef``
   * - SDC
     - Constraints of ``cnr_top`` in mode ``func`` at 130 MHz and at 150 MHz, and in mode ``shift`` at 40 ns
     - ``cnr_top_func_130.sdc``, ``cnr_top_func_150.sdc``, ``cnr_top_shift.sdc``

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

Three settings of your session decide whether the Liberty reproduces the
block's own figures. Time it with the clock of your grade. Propagate the
chip's clock, because an ideal clock is shifted by the clock-tree delays
that the views carry. Apply your own 5% on-chip-variation derate to the
block's output arcs, because the Liberty's output delays carry no derate
while its setup and hold values do.

The SDC covers the two modes of Baryte-CNR specification, Clocks, resets and
modes. Functional mode holds ``scan_en`` at 0 and times the grade's period,
and shift mode times the shift paths, capture at the shift period and the
``scan_en`` network. Read the functional file of your grade.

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
     - Typical corner only, with the SRAMs' typical Liberty. Activity comes from a run without cell delays, so glitches are left out. At the top, each engine counts with the figure of its own run at the same grade.
     - T35
   * - Static drop and the share left to the chip
     - Rests on that typical power. At the top, each engine is one load of its own run's power on its abstract. The two levels' worst points are added, though they lie in different places.
     - T35
   * - Top's slack and port slack
     - The engines are timed by their Liberty views, not flat
     - T35
   * - DRC and LVS of the top
     - The engines and the SRAMs are black boxes at the top. The engine passes its own run, and the SRAMs are the kit's.
     - T35
   * - Decap need of each region
     - Rests on the clock network's typical power on the workload, scaled to the slow corner's supply, and on a droop budget, not on a dynamic drop analysis
     - T35
