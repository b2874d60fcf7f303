T39 and T40: release 1.6 signed off with electromigration and the register map
==============================================================================

Run T39 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
checkout of commit 06cc325. It built both levels once at 150 MHz, gave
SIGNOFF PASS in all four configurations, and every project check passed,
with ``make em``, ``make em-self-test`` and the register maps in ``make
check-views-self-test``. The record left ``runs/signoff.csv`` unchanged, so
every figure equals run T35's. Run T40 ran the release bars of all four
configurations on the layouts of T39, in the same checkout, and
``signoff/reports/`` holds excerpts of its reports. Its lock and record
checks passed in all four.

.. table:: Verdicts

   ==================  ================  ===============
   Configuration       T39               T40 (release)
   ==================  ================  ===============
   ``cnr_engine``      PASS (27)         PASS (29)
   ``cnr_engine_150``  PASS (27)         PASS (29)
   ``cnr_top``         PASS (29)         PASS (31)
   ``cnr_top_150``     PASS (29)         PASS (31)
   ==================  ================  ===============

T39's checkout stood where the sign-off command found no locked limits
beside it, so its lock check was not applicable, where T35's passed.
``signoff lock`` passed in the repository and in T39's checkout once the
locked limits were reachable from it, and T40 ran with them.

Same layout as release 1.5
--------------------------

The routed databases and DEFs of both levels are byte for byte those of
T35. KLayout's ``strmcmp`` finds no difference between the GDS of each
level and T35's, nor between the hand-off GDS. The hand-off LEF, Liberty,
netlist, SPEF and SDC equal T35's but for the lines that name the writer
and the date. The top's DRC with the kit's extra rules and the strict
antenna deck were therefore not run again, and run T36 stands for them.

Electromigration
----------------

``make em`` gave the tables below. The grids are judged at the fast corner
(1.32 V), with each instance's power on the grade's workload from OpenROAD
(run T38). Each engine's grid is solved once for each engine's feeds, and
the worse of the two is given. Excerpt of ``build/em/150/grid.txt``, the top
at the fast corner::

   cnr_top_fast: fast corner, 1.32 V, 139.63 mW, 105.8 mA

   net  layer      items  worst mA  limit mA   ratio width or cuts  location (um)
   VDD  Metal1      4295    0.1125     0.440   25.6%       0.44 um  (2175.67, 1266.30)
   VDD  Metal5     26806    1.4810     8.000   18.5%       4.00 um  (2179.87, 1028.16)
   VDD  TopMetal1   9888    5.4090   150.000    3.6%      10.00 um  (2175.67, 1281.42)
   VDD  over 100%: 0, over 80%: 0, 56245 wire pieces, 29949 via arrays
   VSS  Via1        3533    0.0288     0.400    7.2%        2 cuts  (1525.54, 22.68)
   VSS  over 100%: 0, over 80%: 0, 50196 wire pieces, 21413 via arrays
   em_grid: PASS, 0 items over their limits

.. table:: Worst share of a limit in each grid, fast corner

   ==============  =======  ============  ==========  ==========  =========  =========
   Level           Grade    Power         Metal1      Metal4      Metal5     Vias
   ==============  =======  ============  ==========  ==========  =========  =========
   ``cnr_engine``  130 MHz  44.79 mW      5.5%        3.9%        3.3%       3.4%
   ``cnr_engine``  150 MHz  51.66 mW      6.3%        4.5%        3.8%       3.9%
   ``cnr_top``     130 MHz  121.06 mW     22.2%       5.7%        16.1%      6.2%
   ``cnr_top``     150 MHz  139.63 mW     25.6%       6.6%        18.5%      7.2%
   ==============  =======  ============  ==========  ==========  =========  =========

The tables below give, for each level and grade at the fast corner, the
worst wire piece or via array of each layer, the worse of VDD and VSS and,
in the engine, of the two engines' feeds. Currents and limits of vias are a
cut's, and places are in the level's own coordinates.

.. table:: ``cnr_top`` at 130 MHz, fast corner, 121.06 mW

   =========  ===  ==========  ==========  =====  =============  ==================
   Layer      Net  Worst (mA)  Limit (mA)  Ratio  Width or cuts  Place (um)
   =========  ===  ==========  ==========  =====  =============  ==================
   Metal1     VDD  0.0975      0.440       22.2%  0.44 um        (2175.67, 1266.30)
   Metal4     VSS  0.2287      4.000       5.7%   2.00 um        (1549.62, 1308.64)
   Metal5     VDD  1.2840      8.000       16.1%  4.00 um        (2179.87, 1028.16)
   TopMetal1  VDD  4.6900      150.000     3.1%   10.00 um       (2175.67, 1281.42)
   Via1       VSS  0.0250      0.400       6.2%   2 cuts         (1525.54, 22.68)
   Via2       VSS  0.0250      0.400       6.2%   2 cuts         (1525.54, 22.68)
   Via3       VSS  0.0250      0.400       6.2%   2 cuts         (1525.54, 22.68)
   Via4       VSS  0.0250      0.400       6.2%   2 cuts         (1525.54, 22.68)
   TopVia1    VSS  0.0250      1.400       1.8%   2 cuts         (1525.54, 22.68)
   =========  ===  ==========  ==========  =====  =============  ==================

Items over 100%: 0. Items over 80%: 0.

.. table:: ``cnr_top`` at 150 MHz, fast corner, 139.63 mW

   =========  ===  ==========  ==========  =====  =============  ==================
   Layer      Net  Worst (mA)  Limit (mA)  Ratio  Width or cuts  Place (um)
   =========  ===  ==========  ==========  =====  =============  ==================
   Metal1     VDD  0.1125      0.440       25.6%  0.44 um        (2175.67, 1266.30)
   Metal4     VSS  0.2637      4.000       6.6%   2.00 um        (1549.62, 1308.64)
   Metal5     VDD  1.4810      8.000       18.5%  4.00 um        (2179.87, 1028.16)
   TopMetal1  VDD  5.4090      150.000     3.6%   10.00 um       (2175.67, 1281.42)
   Via1       VSS  0.0288      0.400       7.2%   2 cuts         (1525.54, 22.68)
   Via2       VSS  0.0288      0.400       7.2%   2 cuts         (1525.54, 22.68)
   Via3       VSS  0.0288      0.400       7.2%   2 cuts         (1525.54, 22.68)
   Via4       VSS  0.0288      0.400       7.2%   2 cuts         (1525.54, 22.68)
   TopVia1    VSS  0.0288      1.400       2.1%   2 cuts         (1525.54, 22.68)
   =========  ===  ==========  ==========  =====  =============  ==================

Items over 100%: 0. Items over 80%: 0.

.. table:: ``cnr_engine`` at 130 MHz, fast corner, 44.79 mW

   ======  ===  ==========  ==========  =====  =============  ================
   Layer   Net  Worst (mA)  Limit (mA)  Ratio  Width or cuts  Place (um)
   ======  ===  ==========  ==========  =====  =============  ================
   Metal1  VDD  0.0241      0.440       5.5%   0.44 um        (589.68, 574.56)
   Metal4  VDD  0.1238      3.200       3.9%   1.60 um        (640.08, 559.44)
   Metal5  VSS  0.2616      8.000       3.3%   4.00 um        (513.89, 434.70)
   Via1    VDD  0.0135      0.400       3.4%   4 cuts         (388.08, 506.52)
   Via2    VDD  0.0135      0.400       3.4%   4 cuts         (388.08, 506.52)
   Via3    VDD  0.0135      0.400       3.4%   4 cuts         (388.08, 506.52)
   Via4    VDD  0.0098      0.400       2.5%   24 cuts        (640.08, 514.08)
   ======  ===  ==========  ==========  =====  =============  ================

Items over 100%: 0. Items over 80%: 0.

.. table:: ``cnr_engine`` at 150 MHz, fast corner, 51.66 mW

   ======  ===  ==========  ==========  =====  =============  ================
   Layer   Net  Worst (mA)  Limit (mA)  Ratio  Width or cuts  Place (um)
   ======  ===  ==========  ==========  =====  =============  ================
   Metal1  VDD  0.0278      0.440       6.3%   0.44 um        (589.68, 574.56)
   Metal4  VDD  0.1428      3.200       4.5%   1.60 um        (640.08, 559.44)
   Metal5  VSS  0.3018      8.000       3.8%   4.00 um        (513.89, 434.70)
   Via1    VDD  0.0154      0.400       3.9%   4 cuts         (388.08, 506.52)
   Via2    VDD  0.0154      0.400       3.9%   4 cuts         (388.08, 506.52)
   Via3    VDD  0.0154      0.400       3.9%   4 cuts         (388.08, 506.52)
   Via4    VSS  0.0115      0.400       2.9%   24 cuts        (665.28, 540.54)
   ======  ===  ==========  ==========  =====  =============  ================

Items over 100%: 0. Items over 80%: 0.

The top's TopMetal1 stays under 3.6% and its TopVia1 under 2.1%. No wire
piece, via array or net of either level is over 80% of its limit at either
grade or corner. The typical corner, recorded beside, gives 90% of the fast
corner's currents.

.. table:: Worst share of a limit among the nets

   ==============  =======  ===========  ============  ==============
   Level           Grade    Clock nets   Data nets     Every net at
                                         (workload)    a rising edge
                                                       a cycle
   ==============  =======  ===========  ============  ==============
   ``cnr_engine``  130 MHz  11.69%       2.08%         11.72%
   ``cnr_engine``  150 MHz  13.49%       2.40%         13.53%
   ``cnr_top``     130 MHz  7.53%        2.01%         23.48%
   ``cnr_top``     150 MHz  8.69%        2.32%         27.09%
   ==============  =======  ===========  ============  ==============

Every binding element is a Via1 of one cut. The worst clock nets are
``clknet_0_clk`` in the engine (272.4 fF) and ``clknet_0__00830_`` at the
top (175.6 fF), and the worst at a rising edge a cycle is
``scan_en_tree_3_0`` (273.3 fF and 547.3 fF).

``make em-self-test`` saw each analysis fail on its bad inputs::

   self-test: the power failed as it must without an activity file
   self-test: case limits_tenth failed as it must, 437 items over
   self-test: case empty_report failed as it must: build/em/150/self_test/grid/empty_report/VDD.current.csv is missing or empty
   self-test: case unparsed_line failed as it must: build/em/150/self_test/grid/unparsed_line/VSS.current.csv, line 109536: 4 fields, not 7
   self-test: case hot_array failed as it must, 1 items over
   self-test: PASS
   em_nets: case missing activity file failed as it must: activity file build/em/150/self_test/nets/missing.tcl is missing
   em_nets: case empty SPEF failed as it must: SPEF build/em/150/self_test/nets/empty.spef is empty
   EM NETS SELF-TEST: PASS

In T39 the screen's self-test ran on the top, whose worst net stays under
its limit with the limits cut to a tenth (8.69% becomes 86.9%), so the
self-test cut them to a hundredth. It now runs on the engine, whose worst
net goes over at a tenth (13.49% becomes 134.9%).

Register map
------------

``make handoff`` wrote both maps, and ``make check-views`` held them to the
hand-off netlist and to each level's ``eco.v``::

   pass  hand-off registers listed: 5496 of 5496 registers of the netlist in the map
   pass  sign-off names once: 0 of 5496 names on more than one line
   REGISTER MAP cnr_engine PASS
   2520 registers of cnr_top, 2444 renamed
   REGISTER MAP cnr_top PASS

Its self-test saw the check fail on a map with one line dropped
(``job_port_reg[1] is missing``), a name repeated, two sign-off names
swapped, a clock gate added, a line cut short and no map.

Not run
-------

The top's DRC with the kit's extra rules and the strict antenna deck
(same layout as T36). Crosstalk and dynamic drop. No RMS or self-heating
check of the nets.
