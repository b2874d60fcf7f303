T26 to T29: release 1.4, the rotator waits for a table load
===========================================================

Release 1.4 keeps the *table loaded* state of Baryte-CNR interface, Table
state: after every reset the block rotates every bin by 0 until a table load
has completed a word, whatever ``ROTATOR_ENABLE`` holds. It is made as a
metal-only ECO on the routed top of release 1.3, on that top's spare cells,
with every cell of release 1.3 in its place. The engine is release 1.3's.

Run T27 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ebdb216, which rebuilt both levels of release 1.3, laid the change
onto the routed top, signed off the engine, the 1.3 top and the ECO's top,
and ran every project check on the ECO's layout. Run T26, the same at
commit 5049d5d, failed as below. Run T28 is ``signoff run --release`` of
the engine and of the ECO's top on T27's layouts. Run T29 is the ECO top's
DRC with the kit's extra rules and the kit's antenna deck made stricter, on
a working build whose routed DEFs equal T27's.

The change
----------

The patch ``eco/rotator_table_wait.patch`` adds the register ``table_loaded``
to the phase table unit and gates the scheduler's rotation flag with it
(Baryte-CNR specification, Table loaded). It also gives the model the state,
regenerates the two cases that the rule changes, and adds the case folder
``table_state``. ``eco/rotator_table_wait.tcl`` names the same logic in spare
cells, in two groups, and the ECO stage (``flow/common/functional_eco.tcl``
in its metal-only mode, Baryte-CNR specification, Metal-only changes) found
the clusters, spares, registers and nets by query::

   metal eco: group next_state joins 2 places within 1361.8 317.5 to 1366.6 468.7 um
   metal eco: group next_state takes cluster 002 at 1346.5 402.8 um, detour 15.2 um, budget 260.0 um
   metal eco: group enable joins 2 places within 1337.8 1031.9 to 1543.7 1035.7 um
   metal eco: group enable takes cluster 013 at 1492.0 1113.5 um, detour 77.8 um, budget 260.0 um

.. table:: Spares taken

   ===================  ====================  ===============  =================================================
   Cell of the change   Spare                 Place (um)       Inputs
   ===================  ====================  ===============  =================================================
   table_loaded         ``spare_c002_12``     1335.36 408.24   D from table_loaded_next; clock, tie-high reset and scan kept
                        ``sg13g2_sdfrbpq_1``
   table_loaded_hold    ``spare_c002_07``     1362.72 400.68   ``u_phase_table.ram_write``, ``ram_mask[3]``, table_loaded
                        ``sg13g2_a21oi_1``
   table_loaded_next    ``spare_c002_05``     1354.56 400.68   a copy of ``u_reset_pipeline.reset`` (``net5137``), table_loaded_hold
                        ``sg13g2_nor2_1``
   rotate_blocked       ``spare_c013_04``     1496.16 1111.32  ``u_input_port.rotator_enable``, table_loaded
                        ``sg13g2_nand2_1``
   rotate_enable        ``spare_c013_00``     1480.80 1111.32  rotate_blocked; drives input B of ``_12139_``, the AND
                        ``sg13g2_inv_1``                       that forms the engines' ``job_rotate``
   ===================  ====================  ===============  =================================================

The stage moved one start pin (``_12139_/B``, from ``rotator_enable`` to
rotate_enable), freed the ties of the five spares, and routed the 14 nets
whose pins changed: the four new nets, the flop's output
(``spare_c002_12_Q_scan``, which still feeds the next flop's scan input),
``rotator_enable``, ``ram_write``, ``ram_mask[3]``, ``net5137`` and five tie
nets that now drive nothing. The router also moved one wire of a
neighbouring net (``net4846``) to make way, so the sign-off command counts
15 nets rerouted. It cured antennas with metal alone and left no
violation. The stage took under two minutes.

Checks of the change
--------------------

.. table:: Frozen against the routed release 1.3 top (sign-off command, T26)

   ==========================  ======  ==========================================
   Figure or item              Result  Goal or rule
   ==========================  ======  ==========================================
   cells_added                 0       0
   cells_removed               0       0
   cells_moved                 0       0
   cells_resized               0       0
   nets_rerouted               14      (no goal)
   base_layers, placement      same    every cell, fill and decap in its place
   pins, pin_order, outline    same
   ports, clock_tree           same
   TopVia1 to TopMetal2        same    layers the change does not route on
   ==========================  ======  ==========================================

The sign-off command's layer item holds every shape of a listed layer, so
the layers that the change routes on (Metal1 to Metal5 and Via1 to Via4)
cannot be listed. They are the layers that the XOR below finds changed.

``make xor-base-layers`` XORs the GDS of the 1.3 top and of the ECO's top
with KLayout's hierarchical XOR (``scripts/xor_base_layers.py``)::

   xor: 10/0 (Metal2): 340 differences
   ...
   xor: 67/0 (Metal5): 55 differences
   xor: 0 base layers differ, 8 interconnect layers differ
   xor: PASS, the layers below Metal1 are equal

Its self-test clips a 42 x 44 um window of the 1.4 top around an
``sg13g2_inv_2``, moves that cell by 0.48 um in a second copy of the
window, and the same XOR then finds Activ, GatPoly, Cont and pSD changed::

   xor: 4 base layers differ, 2 interconnect layers differ
   xor self-test: PASS, the moved cell was found

The ECO's netlist is proved equal to the patched RTL by ``make
LEVEL=cnr_top_eco equiv`` (mode replace, registers free) and by the sign-off
command's ``equiv`` and ``rtl`` checks. The flop keeps its spare name, and
both proofs pair it with ``u_phase_table.table_loaded`` by function.

Timing of the new paths
-----------------------

.. table:: Paths through the change, flow's timing on the ECO database

   ========================================================  ==========  ===============  ========
   Path                                                      Corner      Global routes    Routed
   ========================================================  ==========  ===============  ========
   table_loaded to the engines' ``job_rotate`` (worst new)   slow setup  +3.67 ns         +3.81 ns
   reset copy to table_loaded's D                            slow setup  +5.28 ns         +5.21 ns
   ``ram_mask[3]`` to table_loaded's D                       fast hold   +0.29 ns         +0.29 ns
   ``rotator_enable`` to ``job_rotate``                      slow setup  (not reported)   +4.22 ns
   ``rotator_enable`` to ``job_rotate``                      fast hold   (not reported)   +0.76 ns
   ``ram_write`` to the table's ``A_WEN``                    slow setup  (not reported)   +4.86 ns
   ========================================================  ==========  ===============  ========

Before the change ``rotator_enable`` reached ``job_rotate`` with +4.63 ns
and ``ram_write`` the macro's ``A_WEN`` with +4.93 ns (run T23's layout,
same timing), so the detour to cluster 013 and the longer ``ram_write`` net
cost 0.41 and 0.07 ns, within the 0.58 ns that Baryte-CNR specification,
Spare cells gives a detour. The first layout of the change took every cell
from cluster 002 beside the phase table, and its enable path ran 630 um out
to the cluster and 830 um back: that path then had +3.41 ns, a cost of 1.22
ns, over the budget. Cells of a change now come in groups, each from the
cluster nearest what it joins.

T26: the ECO's sign-off found no design file
--------------------------------------------

T26 signed off the engine (28 passed) and the release 1.3 top (30 passed),
whose DEFs equal T23's, and laid the change out, but the ECO's proof and
sign-off failed::

   ERROR: [SV-001] cannot read build/cnr_top_eco/source/rtl/common/cnr_pkg.sv
   error run: design: there is no file build/cnr_top_eco/design.json
   SIGNOFF FAIL cnr_top-eco (not signed off): 1 passed; failed: design, bench, ...

The metal-only stage reads neither the patched copy nor its synthesis, so
``make LEVEL=cnr_top_eco gds equiv`` built neither, and the checks of the
ECO's layout that need the sign-off run's parasitics failed with it. In
release 1.1 the ECO stage read the synthesis and so built both. Commit
ebdb216 makes the ECO's proof depend on the copy's synthesis, and T27 ran
clean. Every other step of T26 passed.

T27: sign-off
-------------

``make signoff SIGNOFF_FLAGS=--record`` took 51 minutes on 8 threads::

   SIGNOFF PASS cnr_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS cnr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS cnr_top-eco: 31 passed; not applicable: rebuilt, faults, record

The routed DEFs of the engine and of the 1.3 top are byte for byte those of
T23. Every project check passed on the ECO's layout: the patched copy's
model (40 tests), bench (12 of 12 runs, ``FIGURE block_cycles 1636``) and
four-state check, the scan shift simulation through all 12 chains, the
register-file gates and loop, the clock-tree check, the upper metal, flat
timing in both modes, hierarchical against flat timing, the power
measures, the floorplan check of all three layouts (it lists the five
taken spares), the XOR and its self-test, and the views with their
self-test. The ECO's function figures, by the top-level testbench on the
patched copy: lines 100%, branches 98.3%, mutants 29 of 30 (survivor 14,
see ``runs/mutants_release_1_4.rst``), control mutants 20 of 20. The
engine's draw against the patched copy's cases (``signoff run
signoff/cnr_engine.toml -D engine_design=build/cnr_top_eco/cnr_engine.json
--only lock,design,bench,mutants``) gave 29 of 30 and 18 of 20, 14 of 20
(70.0%) by the top-level testbench alone, which is the bar, with survivors
2, 92 and 93 as in release 1.3. No mutant of either draw falls in the
change's logic. The ``table_state`` run fails on the release 1.3 RTL and on
three hand-made mutants of the register (held at 1, reset lost, set by any
table write)::

   stream 0 block 0 sample 19: got (482, -33) tlast 0, expected (7, -871) tlast 0
   cycle 9522: stream 1 block 0 sample 0: got (85, 947) tlast 0, expected (341, -640) tlast 0
   cycle 42412: stream 9 block 0 sample 19: got (371, -124) tlast 0, expected (-33, -883) tlast 0

(the first for release 1.3 and for the register held at 1, the second for
the lost reset with seeds 2 and 6, the third for a register set by any
write). The expected output of ``reset`` changes, because segment 2 of
that case enables the rotator after a reset without a load, which release
1.4 rotates by 0. Stream 1 of ``sweep`` reloads word 0 with the phases the
table holds, so its expected output stays, its samples start three cycles
later, and a probe showed its resets still meeting every store cycle of a
pass-1 job and phase fetches in pass 2.

.. table:: Release 1.3 (T23) against release 1.4 (T27)

   ================================  ====================  ====================
   Figure                            T23                   T27
   ================================  ====================  ====================
   Engine setup, hold                +0.819, +0.065 ns     +0.819, +0.065 ns
   Top setup, hold                   +1.369, +0.065 ns     +1.368, +0.065 ns
   Flat setup, hold                  +0.818, +0.056 ns     +0.818, +0.056 ns
   Power on the workload             96.87 mW              96.87 mW
   Energy per block                  1,218.7 nJ            1,218.8 nJ
   Engine power                      35.45 mW              35.45 mW
   Static drop, engine and top       0.096%, 0.418%        0.096%, 0.418%
   Router violations, DRC markers    0, 0                  0, 0
   Antenna nets over the limit       0                     0
   Extra-rule DRC, strict antenna    0, 0 (T25)            0, 0 (T29)
   ================================  ====================  ====================

The views of release 1.4 (``make handoff``, from the ECO's database) have
the LEF and both SDC files of release 1.3 byte for byte
(``scripts/compare_views.py``: same outline, 116 pins in the same order,
same shapes and obstructions, antenna figures equal). The top's Liberty
views differ from release 1.3's by 2.3 ps at most (slow) and 0.7 ps (fast),
from the changed wires, and the netlist and GDS carry the change.

T28: release runs
-----------------

``signoff run --release`` of the engine and of the ECO's top, at commit
ce4b62f, which holds T27's recorded figures, on T27's layouts::

   SIGNOFF PASS cnr_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cnr_top-eco: 32 passed; not applicable: rebuilt, faults

The ECO's record item compared 17 figures with T27's. Its frozen check
passed 11 items (base layers, placement, pins, pin order, outline, ports,
clock tree and the four top layers) and its goals 7 (the four cell counts
at 0, power 96.875 mW against 108, the block's 1636 cycles against 1920
and the die area). At a release the bars bind on the top-level testbench
alone. ``signoff/reports/`` holds both runs' excerpts.

T29: DRC with the extra rules and the strict antenna deck
---------------------------------------------------------

``signoff run signoff/cnr_top_eco_drc.toml --only drc`` ran the kit's 862
rules, extra rules included, in 62 minutes on the ECO's GDS, whose DEF
equals T27's, with no marker. ``make LEVEL=cnr_top_eco antenna-strict``
found 0 markers.

Not run
-------

The engine was not laid out again, as release 1.4 keeps it. No dynamic
drop analysis was run. The design review's estimate of hold at the flop
(+0.22 ns with no wire) was followed by the flow's (+0.29 ns) and the
sign-off command's timing. The ``equiv-release`` comparison was not run
against release 1.3, whose function release 1.4 changes.
