Baryte-CNR integration notes
============================

Baryte-CNR is a hard macro on IHP SG13G2 that sits between the AFE decimator
and the range FFT of the lidar receiver. It takes the decimator's 48-bit
sample stream on its west edge and sends 768 corrected 32-bit samples a block
to the range FFT from its east edge, on one clock. One layout serves two speed
grades, 130 MHz (7.69 ns) and 150 MHz (6.666 ns), and your chip uses the grade
at which its clock runs. The top level ``cnr_top`` holds the nine SRAMs and
two instances of the hardened FFT engine ``cnr_engine`` (``ENGINES`` = 2). The
port behaviour is specified in Baryte-CNR interface. The sizes are derived in
Baryte-CNR specification, Sizes and margins, and for 150 MHz in Baryte-CNR
specification, 150 MHz grade.

These notes describe release 1.6. It is the layout of release 1.5,
analysed for electromigration at both levels and both grades (see
Electromigration), and it hands off a register map of each level (see
Register map). Release 1.5 laid out both levels again at 150 MHz from the
RTL of release 1.4, which the sources now hold. The RTL of both
levels, with the engines inside the top as well, is proved equal to that of
release 1.4, and the function at the ports is unchanged (see Start-up and
Reset). The same layout is signed off at 130 MHz and at 150 MHz. Its outline,
pins, pin order and LEF abstract are those of release 1.4, and its GDS
replaces the GDS of release 1.4 in your floorplan at either grade. The
functional constraints come once for each grade, and the other views serve
both (see Views and corners).

Run T35 built both levels from a clean checkout and gave SIGNOFF PASS in all
four configurations. The testbench, the four-state check, the table-reset
test, the scan simulation of both levels, the project checks at both grades
and the hand-off views with their checks passed in the same run. On the same
layouts, run T37 passed the release bars in all four configurations. In run
T36 the DRC of the top with the kit's extra rules gave no violation, and the
strict antenna deck gave no marker. Run T39 built release 1.6 from a clean
checkout, with the same routed databases, GDS and hand-off views as T35 and
the same recorded figures, and gave SIGNOFF PASS in all four configurations
with every project check and the electromigration analysis. Run T40 passed
the release bars on its layouts. The figures of T35 therefore hold for
release 1.6.

Each figure below names the run that it comes from, and the runs table of Runs
lists these runs. A figure comes from the reports of the sign-off command in
that run, unless the text gives it as a figure of the layout flow or of a
check. Where a figure of T35 differs between the grades, both are given.
Figures of runs T4 to T9 belong to the layouts of release 1.0 and are given
where no later layout was measured again.

Runs T32, T33 and T34 failed at the top. T32 missed the power goal at 130 MHz,
fell 4 ps short of hold in flat timing and wrote no hand-off views. T33 left
one input port without its buffer. T34 broke one antenna rule with about
370 um of Metal2 on the net into
``ring_banks[1].u_ring_bank.u_macro/B_ADDR[2]`` (ratio 371.75 against 200).
T35 breaks that Metal2 with a short hop to Metal3 beside the pin, and its
layout differs from that of T34 in nothing else.

Outline and keep-out
--------------------

The outline is a 1.4:1 rectangle with its long edge to the north, where it
abuts the pad ring. The square at the northeast corner, one fifth of the north
edge on a side, is left to the chip for the ESD clamp of the AFE supply, which
the pad ring fixes there. The block has nothing there on any layer. On the
layouts of runs T6 and T35 the floorplan check finds no cell, pin, signal wire
or supply shape in the keep-out, and a blockage on each routing layer.
Coordinates below count from the southwest corner of the die.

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

Route over the block only on TopMetal2. There, keep 5 um between two lines
that run side by side for more than 50 um if one of them is wider than 5 um
(the kit's rule TM2.bR), in straps and rings too. The block's checks do not
see those wires.

Pins
----

Each group of signal pins stands on one edge. The range on the west edge ends
10 um below the bank band, and the range on the east edge ends 10 um below the
keep-out. Release 1.5 keeps the pin positions of release 1.4, and the spans
below hold for both releases. Take each position from the LEF.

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

The floorplan check holds each pin to its edge and layer. It passes on the
layouts of runs T6 and T35.

Supply
------

The block's power grid ends on TopMetal1. The cells are fed from Metal1 rails,
which reach the TopMetal1 stripes through via stacks. Each SRAM is fed through
Metal5 straps on its supply rows and through TopMetal1 stripes over its supply
pins. The grid of each engine ends in Metal5 straps, which the top joins from
TopMetal1. The stripes run north to south, and each stripe that reaches the
north edge ends there in a supply pin. Stripes east of the keep-out's west
edge stop below it.

.. table:: Supply pins and stripes

   ================================  =========================================  ======================
   Item                              Value                                      Source
   ================================  =========================================  ======================
   TopMetal1 stripes                 10 um wide, 6 um apart at least,           grid settings
                                     26 um pitch at most
   Stripes in the layout             119, of which 97 reach the north edge      T6, flow
   Supply pins                       53 VDD and 44 VSS, each 10 x 10 um         T6, T35
   ================================  =========================================  ======================

VDD and VSS pins alternate along the north edge. Connect all of them, either
on TopMetal1 across the edge where the supply pads of the pad ring abut, or
from the chip's TopMetal2 through TopVia2 onto each pin. The static drop
analysis feeds all 97 pins with ideal supplies and nothing else. A pin left
open, or a feed that sags along the edge, adds to the figures below. A
connection to the block anywhere else is outside that analysis.

Static drop
-----------

The specification allows 3% of the supply per rail and divides it between the
levels. The top gets 2.0%, from its pins on the north edge to its cells and to
the straps of the engines. An engine gets 1.0%, from its straps to its cells.
The drops of the two levels add. The analysis runs at the workload power at
the typical corner (1.20 V), and the drop grows a little at the faster grade.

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

The last two rows give the share of the 3% that the block's measured drop
leaves for the chip, on the path from its supply pads to the block pins. The
limits of the two levels add up to the whole 3%, and that share holds only
while the block's drop stays near these figures. A later run that uses more of
a level's limit takes the difference from the chip's share. The figures of
both levels are estimates (see Estimates).

Electromigration
----------------

The supply grids and every routed clock and signal net of both levels were
analysed for electromigration at both grades in run T39. Every wire piece,
via array and net lies within the kit's DC current limits. The largest share
of a limit is 27.1%, on the scan enable tree of the top with a rising edge in
every cycle, and the largest in a supply grid is 25.6%, on a Metal1 rail of
the top at 150 MHz. No fix was needed, and the layout is that of release 1.5.

The limits below are those of the SG13G2 Process Specification, section
Maximum Current Densities, for a lifetime of 11 years at 105 C. If your chip
runs hotter than 105 C, derate them as that document says. Every margin
below then shrinks by the same factor.

.. table:: DC current limits

   ================  ==============================================================
   Layer             Limit
   ================  ==============================================================
   Metal1            1 mA/um of width, and 0.36 mA for a wire 0.16 to 0.36 um wide
   Metal2 to Metal5  2 mA/um of width, and 0.6 mA for a wire 0.2 to 0.3 um wide
   TopMetal1         15 mA/um of width
   TopMetal2         16 mA/um of width
   Contact           0.3 mA a cut
   Via1 to Via4      0.4 mA a cut
   TopVia1           1.4 mA a cut
   TopVia2           10 mA a cut
   ================  ==============================================================

Supply grids
^^^^^^^^^^^^

Each instance draws its power on the workload of the grade's sign-off run,
with that run's activity and parasitics, at the fast corner (1.32 V), which
is the top of the supply range that the block is signed off in. The typical
corner is recorded too. The instance powers come from OpenROAD with the
kit's cell Liberty. At the typical corner they sum to 1% (top) and 2%
(engine) more than the sign-off power of the same grade. The layout tool's
own power was 14% lower than OpenROAD's on the same inputs (run T38), so it
was not used. The layout tool's grid solver then gives the current of
every wire piece and via. The top is fed at its 97 supply pins, and it
carries each engine's power where the engine's straps take it. Each engine is
solved on its own grid down to the cell rails, fed where the top's TopVia1
arrays land on its Metal5 straps. The two engines are fed at different
points, so the engine's grid is solved once with the feeds of each, and the
tables give the worse of the two.

A wire piece is judged at the width of the narrowest shape that holds it,
which is a stripe, a rail, a via's metal or a macro's supply pin. A via array
is judged a cut at a time. The currents of the solver's resistors in one
array are summed and divided by its cuts, as if every cut took an equal
share.

.. table:: Power and current of the grid analysis (run T39)

   ==============  =======  ======================  ======================
   Level           Grade    Fast corner, 1.32 V     Typical corner, 1.20 V
   ==============  =======  ======================  ======================
   ``cnr_engine``  130 MHz  44.79 mW, 33.9 mA       36.80 mW, 30.7 mA
   ``cnr_engine``  150 MHz  51.66 mW, 39.1 mA       42.46 mW, 35.4 mA
   ``cnr_top``     130 MHz  121.06 mW, 91.7 mA      98.86 mW, 82.4 mA
   ``cnr_top``     150 MHz  139.63 mW, 105.8 mA     114.04 mW, 95.0 mA
   ==============  =======  ======================  ======================

The top's figures include both engines. The tables below give the worst item
of each layer at the fast corner, the worse of VDD and VSS, with the place of
the worst at 150 MHz. No item of either level is over 80% of its limit at
either grade or corner.

.. table:: Worst items of the top's grid, fast corner (run T39)

   ============  =============  ==========  =========  =========  =============  ==========================
   Layer         Width or cuts  Limit (mA)  130 MHz    150 MHz    Ratio, 150     Worst at 150 MHz (um)
   ============  =============  ==========  =========  =========  =============  ==========================
   Metal1        0.44 um        0.440       0.0975 mA  0.1125 mA  25.6%          VDD rail (2175.67, 1266.30)
   Metal4        2.00 um        4.000       0.2287 mA  0.2637 mA  6.6%           VSS (1549.62, 1308.64)
   Metal5        4.00 um        8.000       1.2840 mA  1.4810 mA  18.5%          VDD, engine strap
                                                                                 (2179.87, 1028.16)
   TopMetal1     10.00 um       150.000     4.6900 mA  5.4090 mA  3.6%           VDD (2175.67, 1281.42)
   Via1 to Via4  2 cuts         0.400       0.0250 mA  0.0288 mA  7.2%           VSS stack (1525.54, 22.68)
   TopVia1       2 cuts         1.400       0.0250 mA  0.0288 mA  2.1%           VSS stack (1525.54, 22.68)
   ============  =============  ==========  =========  =========  =============  ==========================

.. table:: Worst items of an engine's grid, fast corner (run T39)

   ============  =============  ==========  =========  =========  =============  ==========================
   Layer         Width or cuts  Limit (mA)  130 MHz    150 MHz    Ratio, 150     Worst at 150 MHz (um)
   ============  =============  ==========  =========  =========  =============  ==========================
   Metal1        0.44 um        0.440       0.0241 mA  0.0278 mA  6.3%           VDD rail (589.68, 574.56)
   Metal4        1.60 um        3.200       0.1238 mA  0.1428 mA  4.5%           VDD (640.08, 559.44)
   Metal5        4.00 um        8.000       0.2616 mA  0.3018 mA  3.8%           VSS (513.89, 434.70)
   Via1 to Via3  4 cuts         0.400       0.0135 mA  0.0154 mA  3.9%           VDD stack (388.08, 506.52)
   Via4          24 cuts        0.400       0.0098 mA  0.0115 mA  2.9%           VSS (665.28, 540.54)
   ============  =============  ==========  =========  =========  =============  ==========================

Run record T39 and T40 gives the table of each level and grade, with the
net and the place of each layer's worst item. The current and limit of a
via are per cut. A via stack carries one current
through each of its vias, so the rows of Via1 to Via4 (top) and Via1 to Via3
(engine) hold the same figure for each. The engine's places are in its own
coordinates. Neither grid has a wire on Metal2 or Metal3, nor the block a
shape on TopMetal2.

Clock and signal nets
^^^^^^^^^^^^^^^^^^^^^

The kit gives no RMS or peak current limit, so every routed net is screened
with a one-direction bound, I = C x V x f x a, against the DC limit of its
narrowest wire and of its smallest via. C is the net's total capacitance in
the sign-off run's SPEF at the slow corner, the largest of the three. V is
1.32 V and f the grade's clock. The factor a counts rising edges a cycle. It
is 1 on clock nets and the workload's toggle rate on data nets, and a second
screen takes 1 on every net, which bounds scan shift and any other workload.
A net with a non-default rule is judged at its own width. On every net the
binding element is a via of one cut on Via1, because no routed wire lies on
Metal1.

.. list-table:: Screen of the nets, worst ratio to the limit (run T39)
   :header-rows: 1
   :widths: 12 8 14 20 24 22

   * - Level
     - Grade
     - Clock and data nets
     - Worst clock net
     - Worst data net, workload
     - Worst net, a = 1
   * - ``cnr_engine``
     - 130 MHz
     - 1,203 and 56,687
     - ``clknet_0_clk``, 11.69%
     - ``u_address.read_address[12]``, 2.08%
     - ``scan_en_tree_3_0``, 11.72%
   * - ``cnr_engine``
     - 150 MHz
     - 1,203 and 56,687
     - ``clknet_0_clk``, 13.49%
     - ``u_address.read_address[12]``, 2.40%
     - ``scan_en_tree_3_0``, 13.53%
   * - ``cnr_top``
     - 130 MHz
     - 582 and 20,078
     - ``clknet_0__00830_``, 7.53%
     - ``_04170_``, 2.01%
     - ``scan_en_tree_3_0``, 23.48%
   * - ``cnr_top``
     - 150 MHz
     - 582 and 20,078
     - ``clknet_0__00830_``, 8.69%
     - ``_04170_``, 2.32%
     - ``scan_en_tree_3_0``, 27.09%

No net of either level is over 80% of its limit at either grade.

The engine's worst clock net is the root of its tree (272.4 fF, 0.0539 mA at
150 MHz). The top's is the root below a clock gate (175.6 fF, 0.0348 mA). The
scan enable tree's first net is the largest net of each level (273.3 fF in
the engine, 547.3 fF at the top). The top's 257 unrouted nets of one pin are
left out.

This screen is a check against DC limits. It is pessimistic for current that
reverses, as it does in every clock and signal wire, and it charges a net's
whole current to its weakest via. No RMS or self-heating check was made. If
your lifetime rules ask for either, run it on the block's GDS with the
hand-off SPEF at your activity and temperature.

Current at the supply pins
^^^^^^^^^^^^^^^^^^^^^^^^^^

The table below divides each level's power on the workload of run T35 by
the typical corner's 1.2 V, and that current by the supply pin shapes of
the level's abstract, as if every shape took an equal share. The top's
power includes both engines. An engine's shapes are its Metal5 straps,
which the top's grid joins, so its rows concern the top's own grid and not
your chip. ``make supply-current`` prints the table with
``scripts/supply_current.py`` from the sign-off record in ``runs/`` and the
hand-off abstracts, and CI checks that these notes hold it.

.. table:: Average supply current on the workload (run T35)

   ==============  =======  ==========  ============  =============================  =============================
   Level           Grade    Power (mW)  Current (mA)  VDD pin shapes                 VSS pin shapes
   ==============  =======  ==========  ============  =============================  =============================
   ``cnr_top``     130 MHz  97.99       81.7          53 on TopMetal1, 1.54 mA each  44 on TopMetal1, 1.86 mA each
   ``cnr_top``     150 MHz  113.03      94.2          53 on TopMetal1, 1.78 mA each  44 on TopMetal1, 2.14 mA each
   ``cnr_engine``  130 MHz  36.04       30.0          19 on Metal5, 1.58 mA each     18 on Metal5, 1.67 mA each
   ``cnr_engine``  150 MHz  41.57       34.6          19 on Metal5, 1.82 mA each     18 on Metal5, 1.92 mA each
   ==============  =======  ==========  ============  =============================  =============================

Connect each supply pin for at least the current per pin shape above, with
margin for an uneven share among the pins.

``make em`` runs both analyses at both grades after the sign-off runs of
``make signoff``, and fails on any item over its limit. ``make em-self-test``
sees each analysis fail on a limit table cut to a tenth, a missing activity
file and an empty or unparsed report. CI runs both at 150 MHz, at the fast
corner alone, on power runs of its own.

Clock
-----

In functional mode ``clk`` runs at 130 MHz (7.69 ns) or 150 MHz (6.666 ns), as
the grade of your chip sets it. In scan shift it runs at 25 MHz (40 ns) at
either grade, on the same pin and the same tree. The pin stands at x =
1,358.88 um on the south edge and drives two buffers, the head of the register
tree and the root of the early branch to the SRAMs. Both streams are
synchronous to ``clk``, and the block has no synchronizer at its ports.

The port budgets count from the mean clock arrival at the block's registers.
Balance your clock tree so that the decimator and range FFT registers are
clocked together with the block's registers. To do this, treat the insertion
delay below as the latency of the ``clk`` pin. Any skew between your registers
and the block's comes out of the budgets in Port budgets. The tree is the same
at both grades, and so are its figures.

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

The nine SRAMs are clocked from a separate branch, which leaves the register
tree at the pin and runs about 1.5 ns ahead of it at the slow corner. Without
this advance, the 6.62 ns clock-to-output of the banks would leave no room in
the period. The advance also covers the input hold of the SRAMs. The branch is
internal to the block, and at the pin you see it only as the second buffer.

Each read register stands within 27.0 um of its SRAM pin (floorplan check),
inside the 45 um that the read allows at 150 MHz (Baryte-CNR specification,
150 MHz grade). The worst SRAM read has +1.485 ns of setup slack at 130 MHz
and +0.461 ns at 150 MHz (run T35). The table below gives the figures of the
clock-tree check on the routed top. The check uses the extraction of the
layout flow, and its arrival at the registers therefore differs a little from
the sign-off figure above.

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

The budgets below are the delays allowed outside the block. They hold in both
modes, at both grades and at all corners. The stream budgets apply to both
directions of each handshake. They do not change with the grade, because they
come from the neighbours' clock-to-output and wires. Reset and scan come from
the chip's reset and test logic beside the block, and their budget is 40% of
the period. Setup is timed at the slow corner with 0.23 ns of uncertainty and
hold at the fast corner with 0.05 ns, both with 5% derates.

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
and the larger budget includes its wire.

In the constraints, each budget is referenced to the clock pin of a register
near the mean arrival (``-reference_pin``). This is how the mean is expressed
once the tree is built. The reference is a functional register. Among the
registers whose clock net holds no spare cell, it is the one whose clock
arrives nearest the mean at both corners. A change in metal can wire in a
spare cell but leaves such a register and its clock net as they are, and the
reference of your constraints stays valid through the change. In release 1.5
the reference is ``u_bank_switch.returns[0].held_entry_reg[2]/CLK`` in the
constraints of both grades and both modes.

The block's slack against these budgets is the room left inside it. The table
gives it in functional mode, except for ``scan_en``, which only shift mode
times. The figures come from a timing session on the database, parasitics and
resolved constraints of the sign-off runs ``cnr_top`` and ``cnr_top_150``, and
the worst paths of that session equal those of the sign-off command. Hold does
not depend on the period, and one column serves both grades.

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

At the fast corner, hold at the stream inputs has 0.240 ns beyond an outside
delay of zero. The clock-to-output of your launching register must cover any
amount by which its clock leads the registers of the block.

The top's sign-off counts the budgets from the mean arrival at the top
registers. The flat timing of the whole block counts them from the mean over
all registers, including those of the engines. The engine registers are
clocked earlier at the fast corner, and in flat timing the inputs therefore
have less hold there. The layout flow repairs the top's input hold against a
minimum outside delay 0.1 ns below the budget, while the hand-off constraints
keep the budget of 0 ns. In the flat timing of the layouts of run T35, each
input keeps at least 0.179 ns of hold at the fast corner at both grades.

Streams
-------

Both streams are AXI4-Stream. The block sustains the decimated ADC rate of 2/5
of a sample a cycle, which is 52 MS/s at 130 MHz and 60 MS/s at 150 MHz. The
testbench measures 1,636 cycles for each block of 768 samples, against the
1,920 cycles in which the samples arrive (14.8 us at 130 MHz and 12.8 us at
150 MHz, run T35).

Range FFT
   The range FFT receives 768 samples a block, with ``m_axis_tlast`` on the
   last. It may hold ``m_axis_tready`` low. The block absorbs an output stall
   up to the limit below, and a longer stall holds the input stream in turn.

Decimator
   The decimator keeps producing samples while the block holds a configuration
   packet and while the beats of the packet pass, and it must buffer these
   samples. Without the buffer, a table load in traffic loses samples at the
   decimator. The limits below follow from the design target of the schedule,
   1,824 cycles a block, and are derived in Baryte-CNR interface, Hold and
   stall limits. They count cycles and hold at both grades, for a held
   packet that the decimator offers with its queue empty, after any output
   stall that the block absorbs. A held packet offered while samples are
   still queued needs those samples on top, so let the queue drain between
   held packets.

Configuration
   Configuration packets share the input stream and are marked by
   ``s_axis_tuser``. The logic that inserts them in front of the block must
   send each packet whole, with no sample inside it. Reset does not clear the
   phase table. Load the whole table after power-up and after each reset, as
   Start-up describes. The simplest way is to send the table load before the
   first sample.

.. list-table:: Hold and stall limits
   :header-rows: 1
   :widths: 50 26 20

   * - Limit
     - Figure
     - Source
   * - Decimator buffering for the longest hold and a full table load
     - 1,575 samples
     - Baryte-CNR interface
   * - Decimator buffering for the longest hold and a register write
     - 1,370 samples
     - Baryte-CNR interface
   * - Longest configuration hold
     - 3,424 cycles (26.3 us at 130 MHz, 22.8 us at 150 MHz)
     - Baryte-CNR interface
   * - Longest output stall absorbed without holding the input
     - 3,072 cycles (23.6 us at 130 MHz, 20.5 us at 150 MHz) from any beat
       of a block's output; 3,328 cycles (25.6 us, 22.2 us) from a beat
       before the output's first wait for an engine load, such as its first
       beat
     - Baryte-CNR interface
   * - Largest decimator queue in the testbench's ``rate`` run (table loads in traffic at 2/5 of a sample a cycle)
     - 709 samples
     - T35

The ``rate`` run has no output stall, and it fails if its queue exceeds
1,473 samples, fewer than the buffering for a full table load. No
testbench run makes an output stall that the block absorbs at these
lengths, or holds a header behind an output stall, so the longest hold and
the longest absorbed stall are derived, not measured. The ``stall`` run
checks the ring limit of a stall that is not absorbed.

Start-up
--------

After power-up and after each reset the block rotates every bin by 0. The
range FFT then receives the stream without the nonlinearity correction, but no
sample depends on the power-up contents of the SRAMs. To start the corrected
stream:

1. Load the phase table (a table load of 512 data beats).
2. Write ``ROTATOR_ENABLE`` = 1.

The two packets may come in either order, and while samples flow. The first
block whose last sample follows both is corrected, as Table state and Holds in
Baryte-CNR interface, Configuration packets, describe. From release 1.4 the
rotation starts only when ``ROTATOR_ENABLE`` is 1 and a table load after the
reset has completed a word. That load must cover the whole table, because the
words that it leaves out keep their old contents.

Earlier releases started the rotation differently. Up to release 1.3 the write
alone turned the rotation on. A chip that wrote ``ROTATOR_ENABLE`` = 1 first,
or after a reset without a new load, received blocks rotated by the power-up
contents of the table or by its last load. Release 1.0 also reset
``ROTATOR_ENABLE`` to 1, and a chip that sent samples before it loaded the
table received each block rotated by the table's power-up contents. If your
chip used release 1.0 and relied on that reset value, add the register write
to its start-up sequence.

Reset
-----

``rst_n`` is synchronous and active low. It must reach the pin synchronous to
``clk`` and within its budget in Port budgets. It is sampled at each rising
edge, and its minimum length is one cycle. The block enters and leaves reset
as a whole, a fixed number of cycles after ``rst_n``, with both streams idle
around it. Baryte-CNR interface, Reset gives the edges.

A reset in traffic does the following:

- All samples in the block are discarded. The next sample is sample 0 of a new
  stream and is processed as if preceded by 256 zero samples.
- An output block in progress is cut short without ``m_axis_tlast``. The range
  FFT must drop the partial frame on a reset of the block.
- The registers return to their reset values (``DECHIRP_OFFSET`` = 0,
  ``ROTATOR_ENABLE`` = 0). Write them again if you use other values. The phase
  table keeps its contents, but the block rotates by 0 until a table load
  after the reset. Load the whole table again before you write
  ``ROTATOR_ENABLE`` = 1 or soon after it.
- A held configuration header, the beat behind it, and configuration beats
  taken in the two cycles before the streams stop take no effect. Send such a
  packet again after the reset.

Neither stream transfers while the block is in reset, and the neighbours may
stay out of reset. In the sign-off of run T35 the testbench passed its runs
``reset``, ``reset_min`` (one-cycle resets from a random state),
``reset_sweep`` (one-cycle resets across the cycles of a transfer),
``reset_phase`` (resets while pass 2 has phase requests open) and ``reset``
with the ``table_state`` cases. The project's table-reset test passed in the
same run.

Test
----

The block has full scan with synchronous reset and 12 chains. Each clock gate
has its test enable on ``scan_en``, and the gated registers shift too. The
chains are stitched by location in the layout. The RTL ties all ``scan_out``
bits low, and the test patterns must therefore be built from the netlist.

.. table:: Scan chains

   ==================  ===================  =====================  ============  ================
   Chains              ``scan_in`` and      Logic                  Flops each    Run
                       ``scan_out`` bits
   ==================  ===================  =====================  ============  ================
   4                   0 to 3               ``engines[0]``         1,374         T35, check
   4                   4 to 7               ``engines[1]``         1,374         T35, check
   4                   8 to 11              the top's own logic    630           T35, check
   ==================  ===================  =====================  ============  ================

The chains do not invert. There are 13,512 scan flops in all, including the
268 spare flops, and a full load takes 1,374 shift cycles (55 us at 40 ns).
The floorplan check traces all 12 chains from ``scan_in`` to ``scan_out`` on
the layout of run T35, and the project's scan simulation shifts through each
chain of both levels (run T35).

``scan_en`` is active high and must be held low in functional mode, where the
timing of the block holds it at 0. It fans out through a buffer tree of four
levels to 2,544 pins at the top (release 1.0, run T6, flow) and on to the
``scan_en`` pin of each engine. It is timed only in shift mode, at 40 ns with
16 ns outside the block at either grade. Switch it at the shift period. With
``scan_en`` low, a capture cycle is a functional cycle, which functional mode
times at the period of the grade. A launch from the last shift at the
functional period is not covered by the timing of the block.

Spare cells
-----------

Both levels hold clusters of spare cells for a later change in metal. Each
cluster has the 14 cells of Baryte-CNR specification, Spare cells, with a tie
cell on the inputs of each cell, and 40 free sites beside it for the buffers
of a change.

.. table:: Spare clusters (floorplan check)

   ==============  ========  ======  ============  ==================================  ======
   Level           Clusters  Spares  Spare flops   Largest register-to-cluster         Run
                                                   distance (limit)
   ==============  ========  ======  ============  ==================================  ======
   ``cnr_engine``  48        672     96            148.3 um (170 um)                   T35
   ``cnr_top``     38        532     76            224.1 um (260 um)                   T35
   ==============  ========  ======  ============  ==================================  ======

Each engine instance holds 48 clusters, and the block has 134 in all. Release
1.5 is laid out again from the RTL, and all spares are free, including the
five spares of the top that the change of release 1.4 had taken. A spare is
named ``spare_c<cluster>_<cell>``, and its tie cell (``sg13g2_tielo``) is
named ``spare_c<cluster>_<cell>_tie``. A spare flop has a second tie cell,
``spare_c<cluster>_<cell>_tiehi``, on ``RESET_B``. The outputs of the logic
spares are open.

To use a spare in a metal-only change, take the cluster nearest to the logic
that changes, move the inputs of the spare from its tie cell to the new nets,
and connect its output. The tie cell stays in place with its output open. A
spare flop is already clocked from the tree and stitched into a scan chain.
Take its D from the new logic, move ``RESET_B`` to the reset net if the
register needs a reset, and load its Q. The chain keeps its order. The
floorplan check counts the spares by kind, measures the distance above and the
free sites, and checks that each spare input is tied. Run it on a changed
layout to see which spares remain. The ECO stage lays such a change onto the
routed top in its metal-only mode, as it did for release 1.4, or places new
cells, as it did for release 1.1.

At 130 MHz, half of each level's worst setup slack covers the detour to the
farthest cluster. At 150 MHz it does not (Baryte-CNR specification, Spare
detour at 150 MHz). Most endpoints still have slack for that detour, but a
change on a path that ends in the butterfly or the coefficient generators of
an engine, or at the bank read registers or the dechirp multiplier of the top,
needs a nearer cluster. Such a change counts as metal-only at 150 MHz only
once the 150 MHz sign-off passes on the changed layout.

Decap
-----

Decap stands beside the clock network of each region. It is sized to hold the
charge of a clock edge within a local droop of 84 mV (Baryte-CNR
specification, Decap) and is placed before routing. Filler cells fill the rest
of the rows. The charge of an edge does not depend on the period, and one need
serves both grades. Release 1.5 sets the need of each region again from the
clock power of the 150 MHz layout, because the logic region of the top needs
more than the 180.3 pF of release 1.3.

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

The floorplan check derives the needs from the clock power in the sign-off
power report of each grade in run T35, and counts the placed decap on the
layout. The settings of the layout hold the needs from the power of run T32.
These are the same except at the top, where they are 255.2 pF for the logic
region and 70.1 pF for the clock gates. The clock network of the top draws
less in T35, and the decap placed for the settings covers both needs. A region
counts each decap cell that it reaches, and overlapping regions share cells.
An engine holds 9,821 decap cells (281.8 pF) and the top 8,354 (280.7 pF),
which gives 844.3 pF in the block (run T35). The decap is counted at the
slow-corner capacitance of the kit cells (33.77 fF for ``sg13g2_decap_8``).

The decap holds the charge of the clock network only. The charge that the
registers draw at the edge and the charge of the data logic come through the
grid, and the block's static drop shows only their average. The chip's
decoupling and supply path must therefore hold the droop at the block pins. No
dynamic drop analysis was run on either level (see Analyses not run).

Power
-----

The figures are for the testbench's ``workload`` run at the typical corner
(1.20 V, 25 C), with ``clk`` at the period of the grade. The run offers a
sample in each cycle in which the block can accept one. The block therefore
works at its limit of 1,636 cycles a block rather than at the 1,920 cycles of
the decimated ADC rate. The run lasts 119.3 us at 130 MHz and 103.4 us at
150 MHz. The power rises with the clock, and both runs take 11.7 uJ, or
1,233 nJ for each block of 768 samples (run T35).

.. list-table:: Power on the workload
   :header-rows: 1
   :widths: 46 14 14 16

   * - Part
     - 130 MHz
     - 150 MHz
     - Release 1.4, 130 MHz
   * - Cells of the top (clock 4.31, sequential 7.88 and combinational 5.39 mW at 130 MHz)
     - 17.6 mW
     - 20.3 mW
     - 17.6 mW
   * - SRAMs
     - 8.33 mW
     - 9.61 mW
     - 8.33 mW
   * - Each engine (clock 5.72, sequential 16.88 and combinational 13.44 mW at 130 MHz)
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

The limit at 150 MHz, 124.5 mW, is the limit at 130 MHz scaled with the clock
(124.6 mW) and rounded down. The engines clock a register only when it loads.
They hold the multipliers and the phases of the cosine and sine generators
still where the coefficient is 1, and they hold the write bus of each group of
four register-file entries at 0 unless the group is written (Baryte-CNR
specification, Power). On your workload the power follows the share of cycles
in which the engines are busy. An idle block draws mainly its free-running
clock network and the spare flops, which stay on the tree for a change in
metal. These figures are estimates (see Estimates).

Views and corners
-----------------

``make handoff`` builds the views below into ``build/handoff/`` from the
routed layouts of both levels. The GDS, LEF abstract, netlist and SPEF come
from the one layout and serve both grades. The functional constraints come
once for each grade. The shift constraints serve both grades, because shift
runs at 40 ns at either grade. One Liberty view a corner serves both grades,
because no arc of the model contains the clock period. The hand-off writes the
model at each grade and stops if the two differ. ``make check-views`` times
the routed top at each corner and grade, reads the views into a trial chip and
compares the two results. It also reads the functional constraints of each
grade and the shift constraints on the hand-off netlist.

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

The kit gives the fast Liberty of the SRAMs at -55 C and that of the cells at
-40 C. The fast corner uses both as they are.

The SPEF of each corner is the extraction with the kit's nominal rules, with
the capacitance unit scaled by 1.12 (slow) or 0.88 (fast). The block's
sign-off times those corners in the same way. Resistance stays nominal. Inside
the top's Liberty, the engines are timed by their own views, each written from
the engine extraction, scaled in the same way to its corner.

The Liberty reproduces the block's figures only with three settings in your
timing session:

- Time it with the clock of your grade.
- Propagate the clock of the chip, because an ideal clock is shifted by the
  clock-tree delays that the views carry.
- Apply a 5% on-chip-variation derate to the output arcs of the block. The
  output delays of the Liberty carry no derate, while its setup and hold
  values do.

The SDC covers the two modes of Baryte-CNR specification, Clocks, resets and
modes. Functional mode holds ``scan_en`` at 0 and times the period of the
grade. Shift mode times the shift paths, capture at the shift period and the
``scan_en`` network. Read the functional file of your grade.

All views name the registers after the RTL, without the suffixes that
synthesis adds. A register that synthesis names ``held_entry[2]$_DFF_P_`` is
``held_entry_reg[2]`` in the GDS, netlist, SPEF and SDC, and the tie cell at
its reset pin takes the same name with its number. The views of earlier
releases carried the suffixes. Change each script or constraint of your chip
that names a register of the block. The reference register of the budgets, for
example, was
``u_bank_switch.load_lane_registers[0].held_entry[2]$_DFF_P_/CLK`` in releases
1.3 and 1.4, and is ``u_bank_switch.returns[0].held_entry_reg[2]/CLK`` in
release 1.5 (see Port budgets). The register map of each level pairs the two
names of every register (see Register map).

Release 1.5 keeps the outline, pins, pin order, pin shapes, obstructions and
supplies of release 1.4 (``scripts/compare_views.py`` on the views of runs T27
and T35). Your floorplan and the routes to the block stay as they are. The LEF
differs from that of release 1.4 only in the antenna figures of 58 of the 116
pins, which follow the new wiring behind them. The functional constraints at
130 MHz and the shift constraints hold the same commands as in release 1.4,
except for the reference register. The constraints at 150 MHz, the GDS, the
netlist, the SPEF and the Liberty are new. In run T35 the models of the two
grades were equal at both corners, and ``make check-views`` passed at both
grades. The views of release 1.6 (run T39) equal those of release 1.5 but
for the writers' date lines, and the register maps are new.

Register map
------------

The hand-off views name every register after the RTL, while the block's own
sign-off reports and proofs use the names that synthesis gave (see Views and
corners). ``make handoff`` therefore writes a register map of each level
beside the views, ``cnr_top_registers.tsv`` and ``cnr_engine_registers.tsv``.
Each map gives both names of every register of its level, so that you can
carry a register from a report of the block into the scripts of your chip, or
back. Both netlists are written from the same routed database, so each
register stands on one line.

A register is an instance of a cell whose Liberty holds a flip-flop or a
latch. The integrated clock gates (``sg13g2_slgcp_1``) are not listed,
because they hold only the enable of their clock and keep their RTL instance
names (``u_gate.u_cell``) in both netlists. The spare flops are listed. They
were never named by synthesis, so both columns give the same name.

The file begins with comment lines (``#``) that name the level and say that
the file is generated, then a line with the column names. Each further line
holds one register, with the fields separated by tabs and sorted by hand-off
name. A name is given without the backslash and closing space that make it an
escaped identifier in Verilog.

.. table:: Columns of the register map

   ================  ======================================  ==================================================
   Column            Contents                                Example
   ================  ======================================  ==================================================
   ``handoff_name``  Instance name in ``cnr_top.v``          ``u_bank_switch.returns[0].held_entry_reg[2]``
   ``signoff_name``  Instance name that sign-off reads       ``u_bank_switch.returns[0].held_entry[2]$_DFF_P_``
   ``cell``          Library cell                            ``sg13g2_sdfrbpq_1``
   ================  ======================================  ==================================================

The names in ``cnr_engine_registers.tsv`` are those inside the module
``cnr_engine``. In your chip a register of an engine is named by the engine
instance (``engines[0].u_engine`` or ``engines[1].u_engine``) followed by its
name in that map.

.. table:: Registers of each level (run T39)

   ==============  =========  =======  ===========
   Level           Registers  Renamed  Spare flops
   ==============  =========  =======  ===========
   ``cnr_engine``  5,496      5,400    96
   ``cnr_top``     2,520      2,444    76
   ==============  =========  =======  ===========

With both engines the block holds 13,512 registers, which are the scan flops
of Test. ``make check-views`` fails unless every register of the hand-off
netlist and of the netlist that sign-off reads stands exactly once in its
column, and the map holds nothing else. It also checks that the two instances
of each line have the same cell and the same net on every pin.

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
     - Typical corner only, with the typical Liberty of the SRAMs. Activity comes from a run without cell delays and leaves glitches out. At the top, each engine counts with the figure of the engine run at the same grade.
     - T35
   * - Static drop and the share left to the chip
     - Rests on that typical power. At the top, each engine is one load on its abstract, with the power of the engine run. The worst points of the two levels are added, although they lie in different places.
     - T35
   * - Top's slack and port slack
     - The engines are timed by their Liberty views, not flat
     - T35
   * - DRC and LVS of the top
     - The engines and the SRAMs are black boxes at the top. The engine passes both in its sign-off run, and the SRAMs are cells of the kit.
     - T35
   * - Electromigration of the grids
     - Rests on the workload's power without glitches. At the top, each engine is one load on its abstract, with the power of the engine's own analysis, which the grid solver spreads over the engine's supply pins.
     - T39
   * - Decap need of each region
     - Rests on the typical power of the clock network on the workload, scaled to the slow corner's supply, and on a droop budget, not on a dynamic drop analysis
     - T35

Analyses not run
----------------

Two analyses that a block of this size usually carries were not run on
either level: crosstalk and dynamic drop. Neither the layout flow nor the
sign-off command has a signal-integrity or a dynamic drop analysis. The table
gives the reason, what stands in for each and what your chip must do.

.. list-table:: Analyses not run
   :header-rows: 1
   :widths: 14 8 40 38

   * - Analysis
     - Status
     - Reason and what stands in
     - What your chip must do
   * - Crosstalk, delay and noise
     - Not run
     - Neither the layout flow nor the sign-off command has a signal-integrity analysis, so no coupling delay or glitch was computed. The setup uncertainty of 0.23 ns and the hold uncertainty of 50 ps in both modes stand in, with the worst slack of each grade in run T35. That is +1.264 ns (engine) and +1.485 ns (top) at 130 MHz, +0.240 ns and +0.461 ns at 150 MHz, and +0.057 ns and +0.101 ns of hold at both grades.
     - Run crosstalk delay and noise analysis on the block with the hand-off SPEF, which holds the coupling capacitances, at the grade that your clock runs at. The 150 MHz grade has the least margin, in the engine's register-file read.
   * - Dynamic drop
     - Not run
     - The decap is sized for the clock edge's charge within 84 mV (see Decap), and the static drop of run T35 is 0.402% at the top and 0.076% in an engine at 130 MHz, 0.463% and 0.088% at 150 MHz.
     - Run dynamic drop analysis of the block inside your chip, with your supply path and decoupling, at your grade and workload.
