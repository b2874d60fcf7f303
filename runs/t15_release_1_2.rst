T15 to T17: release 1.2, spare cells and decap at both levels
=============================================================

Release 1.2 lays out both levels again from the RTL of release 1.1 with
spare clusters and decap (Baryte-CNR specification, Spare cells and Decap),
writes the engine's timing views from its parasitics at each corner, and
keeps the top's pins, outline and constraints of release 1.1. Run T15 is
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
4ef0d77, which built both levels, signed them off and ran every project
check. Run T16 is ``signoff run --release`` at both levels on T15's layouts
at commit 9a3c6c6, which adds T15's figures to ``runs/signoff.csv``. Run T17
is the top's DRC with the kit's extra rules (``signoff run
signoff/cnr_top_drc.toml --only drc``) and the kit's antenna deck made
stricter (``make LEVEL=cnr_top antenna-strict``) on T15's GDS.

A first clean run at commit 99b1d33 was stopped during the engine's
sign-off. The top's pins were still placed by its first placement, and the
spares and decap had moved 94 of them against release 1.1. Commit 4ef0d77
places them from ``flow/cnr_top/pin_places.tcl``, written by
``scripts/pin_places.py`` from release 1.1's routed DEF, and T15 is the
clean run at that commit.

Spare clusters
--------------

The flow inserts the clusters after the first timing-driven placement and
before the scan chains are stitched, so that the spare flops join the
chains. A cluster's cells are placed on legal sites around its point and
held there (FIRM) while the stage legalizes the rest. Left free, the
clock-tree stage's repair spread one engine cluster over 250 um. The
combinational spares and every tie are dont_touch, and the flops are left
free for the tree builder.

.. table:: Spares placed (floorplan check, run T15)

   ==========  ========  ======  =====  ====  ==================  ===================
   Level       Clusters  Spares  Flops  Ties  Largest distance    Fewest free sites
   ==========  ========  ======  =====  ====  ==================  ===================
   Engine      48        672     96     768   148.3 um (170)      51 (40)
   Top         38        532     76     608   226.4 um (260)      95 (40)
   ==========  ========  ======  =====  ====  ==================  ===================

The top's clusters stand on a 12 x 8 grid where the top has registers. For
20 of them the grid cell's centre lay on a macro, an engine, the keep-out
or a halo, and the cluster went to the free place nearest the centre of
the cell's registers. Fifteen stand in the bank channels, whose blockage is
soft. Counting the channels as blocked too, the nearest free places lie
south of the bank band and the largest distance came to 681.7 um, so the
limit of 260 um needs clusters in the channels.

Every spare flop is on a leaf of the clock tree and in a scan chain. The
scan shift simulation passed through the 4 chains of the engine (5,496
flops) and the 12 of the top (13,544 flops in all), and both levels'
routed netlists were proved equal to the RTL with the spare flops
unmatched and unobservable while ``scan_en`` is low.

Decap
-----

The decap goes in before global routing, region by region, in the order of
the settings, on free sites outside each spare window, and is placed
LOCKED, because the router's legalizer moves a placed decap cell and
``remove_fillers`` takes out every spacer cell that is not locked. The
repair stage now removes only the ``sg13g2_fill_*`` cells and stops if any
decap cell was moved, removed or added. A forced repair in a scratch copy
(563 hold buffers in the engine, 3,461 at the top) left every decap cell in
place, with ``check_placement`` clean and no router violation.

.. table:: Decap by region (floorplan check, run T15)

   ==========  ===========  =====  =====  ==========  ==========
   Level       Region       Tiles  Cells  Placed pF   Need pF
   ==========  ===========  =====  =====  ==========  ==========
   Engine      regfile      249    4,235  128.7       117.0
   Engine      butterfly    158    5,606  151.9       139.3
   Engine      clock_gates  49     4,043  116.2       92.7
   Top         logic        448    9,954  332.1       301.9
   Top         clock_gates  50     4,591  152.8       85.6
   ==========  ===========  =====  =====  ==========  ==========

A region counts every decap cell in its reach, so the cells of regions
that overlap are counted for each. An engine holds 8,691 decap cells
(248.8 pF, 95,800 um2) and the top 9,954 (332.1 pF, 125,107 um2).

The butterfly's reach runs out of free sites. With the register file's
decap placed first and every spare window also keeping the rows above and
below it free, the butterfly got 146.5 pF. The butterfly now goes first,
and a window keeps those rows only where the cluster's own rows hold fewer
than 50 free sites (28 of the engine's 48). The butterfly then gets
151.9 pF, all that its reach can hold. The first need, 154.8 pF, took the
charge at the typical corner against the decap's slow-corner value. The
plan now takes both at the slow corner, where the droop is budgeted, which
gives 139.3 pF.

The decap and filler before and after detailed routing leave the router's
figures unchanged within run-to-run noise (0 violations at both levels),
and the engine's DRC in T15, with the kit's extra rules, found no marker,
M1.b included.

Before and after
----------------

.. table:: Release 1.1 (run T12) against release 1.2 (run T15), sign-off figures

   ====================================  ==================  ==================
   Figure                                T12                 T15
   ====================================  ==================  ==================
   Engine placed cells, without decap    53,044              54,989
   Engine utilization (sign-off)         75.51%              77.68%
   Engine setup, slow corner             +0.764 ns           +0.938 ns
   Engine hold, fast corner              +0.059 ns           +0.054 ns
   Top placed cells, without decap       20,248              20,794
   Top setup, slow corner                +1.160 ns           +0.886 ns
   Top hold, fast corner                 +0.043 ns           +0.060 ns
   Flat timing, setup and hold           +0.768, +0.054 ns   +0.881, +0.018 ns
   Power on the workload, block          116.38 mW           120.07 mW
   Engine power (clock network)          44.89 (5.72) mW     46.42 (6.52) mW
   Static drop, top (worst rail)         0.587%              0.513%
   Static drop, engine (worst rail)      0.075%              0.078%
   Decap, engine and top                 0 and 0             248.8 and 332.1 pF
   Spare clusters, engine and top        0 and 0             48 and 38
   DRC, engine (extra rules)             0                   0
   DRC, top, with the extra rules        0 (T14)             0 (T17)
   Antenna (sign-off), both levels       0 over the limit    0 over the limit
   Strict antenna deck, top              0 (T9)              0 (T17)
   ====================================  ==================  ==================

Utilization is the sign-off command's figure, without decap and filler.
The power rises by 1.5 mW an engine, most of it in the clock network that
now also loads the 96 spare flops, and the top's macros rise by 3 mW with
the engines. The top's worst setup path is a ring bank's read in both runs.
In T15 it is bit 22 of ``ring_banks[2]``, whose read register, like many
read registers in release 1.1 already, was legalized out of the soft-blocked
channel to the band's south edge, 550 um from its pin. Its wire and repair
buffers take 0.43 ns, against 0.16 ns on T12's worst read. The flat check's
hold of +0.018 ns is at ``s_axis_tdata[35]``, with the budget counted from
the mean arrival at the registers of both levels, which lands earlier than
the top's own. Sign-off gives that port +0.060 ns.

Hierarchical against flat timing
--------------------------------

``make compare-hier-timing`` in T15 times the top's crossings into and out
of the engines with the engines' new views and flat, with the flat check's
own budgets and with the hierarchical session's budget reference.

.. table:: Engine crossings, func mode, slack in ns (run T15)

   ======  ==================  ============  ======  ==================
   Check   Crossing            Hierarchical  Flat    Flat, same budgets
   ======  ==================  ============  ======  ==================
   Setup   into the engines    +2.305        +2.309  +2.309
   Setup   out of the engines  +2.006        +2.033  +2.033
   Hold    into the engines    +0.132        +0.088  +0.151
   Hold    out of the engines  +0.102        +0.107  +0.107
   ======  ==================  ============  ======  ==================

Pin by pin with the same budgets, flat less hierarchical is +0.003 to
+0.028 ns for hold, so the views overstate no pin's hold, and -0.023 to
+0.059 ns for setup, so they overstate setup by up to 23 ps (at
``job_rotate``). The flat check's own budgets put hold into the engines
44 ps lower, on the scan input ``scan_in[3]``, from the earlier budget
reference alone. The run record Engine views at each corner describes how
the views are written and how they compare with the nominal ones.

The abstract against release 1.1
--------------------------------

The views of release 1.1 were built once by ``make handoff`` on a clean
checkout of ef5e42f and compared with T15's by ``scripts/compare_views.py``.

.. table:: Hand-off views, release 1.1 against release 1.2 (first 16 digits of SHA-256)

   ========================  ================  ================  =======================================
   View                      Release 1.1       Release 1.2       Difference
   ========================  ================  ================  =======================================
   ``cnr_top.lef``           a2c3079569090268  5f115daca6ff176b  Antenna figures of 92 pins
   ``cnr_top_func.sdc``      4c89e8b1ca36fdd8  525d072736a64e43  Budget reference register
   ``cnr_top_shift.sdc``     562c96c5863a3df9  58dbf447343bc7cd  Budget reference register
   ``cnr_top.gds``           e4040542c3544e58  494b6a8a246b1b0d  New layout
   ``cnr_top.v``             ea07f78451100144  1fecc3137bb61dd1  New netlist
   ``cnr_top_slow.lib``      ee0ea870f1ae12b9  c4046c17e1bdfa4d  New timing
   ``cnr_top_fast.lib``      991cdef7d9b2b2f0  3c1f0e08fc4e36b1  New timing
   ``cnr_top_slow.spef``     67f0fc088d6e362a  40c5bf1e99ace754  New wiring
   ``cnr_top_fast.spef``     bb91aa30c6db860f  bc24e0fa4eb1d82f  New wiring
   ``cnr_engine_slow.spef``  eafb55661a662be5  0c77ec6ab9d5ab95  New wiring
   ``cnr_engine_fast.spef``  5564ee8c918307d0  f4f55a2cb9943942  New wiring
   ========================  ================  ================  =======================================

::

   lef: cnr_top 2773.44 x 1980.72 um against cnr_top 2773.44 x 1980.72 um
   lef: 116 pins in the same order
   lef: every pin has the same direction, use, layer and shapes
   lef: same obstructions (18 lines) and macro properties
   lef: antenna figures differ on 92 of 116 pins, such as m_axis_tdata[0]
   sdc: cnr_top_func.sdc has the same 349 commands but for the register that the budgets count from,
        u_phase_table.word[0]$_DFFE_PP_/CLK in the old and spare_c012_13/CLK in the new
   compare_views: abstract same

The antenna figures of a pin follow the wiring behind it, which is new.
The constraints name the register whose clock arrives nearest the mean
arrival at the registers, which each layout finds for itself, and every
budget still counts from that mean. The register of release 1.2 is a spare
flop, which is clocked from the tree like any register. A metal change
that takes it leaves its clock pin, and with it the reference, as it is.

Sign-off
--------

T15 gave ``SIGNOFF PASS cnr_engine: 27 passed`` and ``SIGNOFF PASS cnr_top:
30 passed``, and every project check passed: register-file gates (2,048 of
2,048) and loop (6 stages, read setup +4.408 ns), clock trees, upper metal,
flat timing, the hierarchical comparison, the flow gate, the floorplan
check at both levels, the scan shift simulation of both levels, the
testbench, the four-state check, and the hand-off views with their
self-test. The whole run took 26 minutes.

T16 gave ``SIGNOFF PASS cnr_engine: 28 passed`` and ``SIGNOFF PASS cnr_top:
31 passed`` with ``--release``, the lock comparing all 47 locked files and
the record holding every figure of T15. The release bars were met as in
release 1.1: coverage 100% of lines at both levels, 99.19% of branches at
the engine and 98.96% at the top, mutants 28 of 30 (all) and 14 of 20
(control, the bar) at the engine and 29 of 30 and 20 of 20 at the top,
with the same survivors as before. ``signoff/reports/`` holds excerpts of
both runs.

In T17 the top's DRC with the kit's extra rules ran 862 rules on T15's GDS
in 1,132 s and found no marker (``drc: 3 of 3 items passed``; the engines
and SRAMs are black boxes there, and density was not checked). The kit's
antenna deck made stricter, which counts only real diodes, ran on the same
GDS in 28 minutes and wrote an empty marker list (``antenna-strict: 0
markers``). Its first run, on an earlier GDS, failed because the deck wrote
its report beside the GDS under a relative name, and the target's own test
for a missing report stopped it. The target now gives absolute paths.

What was not run or stays open
------------------------------

- No dynamic drop analysis was run. The decap need holds the clock
  network's charge alone (Baryte-CNR specification, Decap).
- The butterfly's reach holds no more decap than it has now.
- The top's cluster count follows from its placement, and the layout stops
  if it differs from the settings.
- No change was made with the spares, so no metal-only change has yet been
  routed on this layout.
- The SRAM read registers that legalization moves out of the channels are
  a weakness of the flow since release 1.0, now 0.27 ns of the top's setup
  slack.
