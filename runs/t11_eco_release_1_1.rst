T11 and T12: release 1.1, an ECO on the routed top
===================================================

Release 1.1 changes the reset value of ``ROTATOR_ENABLE`` from 1 to 0 (design
review, row 22). The change was made on the routed top of release 1.0, the
layout that run T9 signed off (DEF checksum 91156d5d), and not by a new
implementation. Run T11 is the development of the ECO stage in a working
copy, ending in a sign-off run of the ECO's top on files equal to commit
3bb7f0e. Run T12 is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 5422b20, which
rebuilt both levels of release 1.0, ran the ECO stage, signed off the
engine, the top of release 1.0 and the ECO's top, and ran every project
check on the ECO's layout. Its DEFs of release 1.0 have the checksums of
T9's at both levels.

A first clean run at commit a1c46ac gave SIGNOFF PASS at all three, but its
project checks failed on the ECO's layout: the Makefile expanded the
checks' settings before ``flow/eco.mk`` had defined the ECO's build, so the
clock-tree and upper-metal checks were given no layout. Commit 5422b20
mended the Makefile, and T12 is the clean run at that commit.

The patch
---------

The RTL change is one line in ``cnr_input_port.sv``. The patch in ``eco/``
also resets the model's register to 0, makes every case that needs the
rotator write ``ROTATOR_ENABLE`` = 1 after its table load (nine lines over
the existing cases, every expected output unchanged), adds the testbench run
``power_up`` and extends the four-state check. The build applies it to a copy
of the RTL, model, testbench and cases, and synthesizes the copy's top.

How the ECO was made
--------------------

The new synthesis differs from release 1.0's almost everywhere by name and
structure, so the patch is found by value. ``flow/common/functional_patch.py``
simulates the start netlist (written from the routed database) and the new
synthesis over 8,192 patterns from the same register and port values, with
the leaves biased towards 0 or 1 in parts of the patterns so that wide
decodes toggle too. The only register whose next state differs is
``u_input_port.rotator_enable``, and no output or macro input differs (217
compared). The register's new cone is then built from the new synthesis
down to the first nets whose values a start net carries, and the start gates
that drive nothing afterwards are swept.

.. table:: The patch (``build/cnr_top_eco/reports/patch.rpt``)

   ==========================  ==========================================================
   Change                      Cells and nets
   ==========================  ==========================================================
   Added                       ``eco11_cell_0`` (a22oi_1), ``eco11_cell_1`` (inv_1)
   Removed                     ``_21942_`` (a21o_1), which ORed the reset into the next state
   Reused start nets           ``_11367_``, ``_11026_``, ``net9412`` and the register's own output
   Placed                      2.9 and 3.8 um from the register, no start cell moved
   Routed again                ``_11026_``, ``_11367_``, ``net9412``, ``net5155``,
                               ``u_input_port.rotator_enable``, the two new nets, and ``net7415``,
                               a neighbour that the router moved
   ==========================  ==========================================================

The layout session locks every start cell, lets the legalizer place the two
new cells in the nearest free sites, takes the wires off the nets whose pins
changed, and routes them inside an incremental global route. Antenna repair
found two nets within its 30% margin and added layer jumps on their global
routes, but no diode, so it did not route again (see below). Filling and
extraction follow. The ECO's netlist was proved equal to the patched RTL by
the equivalence checker and by the sign-off command's ``equiv`` and ``rtl``
checks.

The first attempt took, of the start nets that carry a needed value, the
first by name. Two of them were driven about 650 and 700 um from the
register (the clock gate enable of ``DECHIRP_OFFSET`` and a copy of the
inverted reset), and their rerouted wires took the setup slack of the gate
enable path from +1.128 to +0.913 ns in the flow's own timing::

   1.29    7.66 v _12457_/Y (sg13g2_a21oi_1)
   0.04    7.70 v u_input_port.u_offset_gate.u_cell/GATE (sg13g2_slgcp_1)
           0.91   slack (MET)

The script now takes the net driven nearest to the register. It found nets
beside the register, two of them the removed gate's own inputs, and the
slack stayed at +1.128 ns.

A metal-only change
-------------------

The change could not be made in metal alone. Release 1.0 has no spare
cells, and the new next state is carried by no start net, so at least one
new gate is needed. The one gate that the change frees, the a21o, computes
``A1 & A2 | B1``, and the new next state has two product terms (the loaded
bit and the held bit, both gated by reset). A short script over T11's
netlists found no start net that carries the held term, so the a21o cannot
be rewired to it. A wider search of every rewiring of the a21o and its
neighbours was not run.

Tests
-----

The new run ``power_up`` fails on release 1.0 (the patched testbench and
cases with the 1.0 RTL and model) and passes on release 1.1::

   power_up   FAIL    0.1 s
       BENCH FAIL: [power_up] cycle 2482: stream 0 block 0 sample 0: got (881, 1050) tlast 0, expected (656, -621) tlast 0
   10 passed, 1 failed

From a zero start stream 0 passes on release 1.0, because a zero phase is an
exact identity, and stream 2 (after a second reset, with the table loaded
and the rotator on before it) fails at cycle 11189. The four-state check
fails on release 1.0 and passes on release 1.1::

   XCHECK FAIL: cycle 2480: m_axis_tdata is xxxxxxxx while valid, in block 0, before any table load
   XCHECK PASS: no unknown control output in 9265 cycles, 1923 output beats, 2 blocks, block 0 known with no table load

Two sources of unknown data remain after reset. The phase table and the
engines' phase buffers hold unknown values until a table load, and the
engines still fetch phase words in pass 2, but with ``ROTATOR_ENABLE`` = 0 the
coefficient unit never uses them. They can reach the output in hardware only
if the chip writes ``ROTATOR_ENABLE`` = 1 before loading the table. The ring
slots of the 256 samples before sample 0 are never written, but the bank
switch answers those loads with zero and does not read the bank, so they
cannot reach the output. With that zeroing forced off in a scratch copy, the
four-state check fails, which shows that the source is real.

With the top-level testbench alone the patched design reaches the same
figures as release 1.0: 100% of lines and 98.96% of branches, mutants 29 of
30 and 20 of 20. The survivor, number 14, moves the lower clamp of
``saturate16`` in one cosine generator, which no phase reaches (the value
before the clamp lies between -32,767 and 32,767 over all 65,536 phases).

Sign-off figures
----------------

.. table:: Release 1.0 (T9) against the ECO (T12), sign-off command's figures

   ==================================  ===========  ===========
   Figure                              T9 (1.0)     T12 (1.1)
   ==================================  ===========  ===========
   Setup slack, func, slow (ns)        +1.160       +1.160
   Hold slack, fast (ns)               +0.043       +0.043
   Setup slack, shift, slow (ns)       +18.551      +18.551
   Power on the workload (mW)          116.378      116.376
   Static drop (% of supply)           0.587        0.587
   Placed cells                        20,247       20,248
   Cell area (um2)                     326,133      326,137
   Signal wire (um)                    1,850,557    1,850,560
   Vias                                153,843      153,834
   Cells added, removed, moved         n/a          2, 1, 0
   Nets rerouted                       n/a          9
   ==================================  ===========  ===========

The nine rerouted nets are the eight of the table above and the removed
gate's output net. From the sign-off report of T12:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 1 changes
   PASS  goals        9 of 9 items passed
   PASS  levels       1 of 1 items passed
   figures: ... power_mw=116.38 period_ns=7.69 setup_slack_ns=1.1599 hold_slack_ns=0.042852

Release run
-----------

Run T13 ran the sign-off command with its release bars on the ECO's
configuration, in T12's checkout after it was brought to commit 6e0aa45,
which only adds T12's recorded figures::

   signoff run signoff/cnr_top_eco.toml --release

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 165 s
   PASS  mutants      2 of 2 items passed, 384 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cnr_top-eco: 32 passed; not applicable: rebuilt, faults

The checkout stood inside the project's folder, so the lock check compared
the RTL, testbench and cases of release 1.0 with the locked copies and
passed. With the top-level testbench alone the release gave 100% of lines,
98.96% of branches, and mutants 29 of 30 and 20 of 20. The excerpt in
``signoff/reports/cnr_top_eco.txt`` is taken from this run.

DRC with the kit's extra rules
------------------------------

Run T14 ran the kit's extra DRC rules on the ECO's GDS, built from the same
DEF as T12's (SHA-256 ``2c8c667d...``), outside CI and with a configuration
that differs from the ECO's only in that setting::

   signoff run signoff/cnr_top_eco_drc.toml --only drc --out build/signoff/cnr_top_eco_drc

.. code-block:: text

   PASS  drc          3 of 3 items passed, 963 s
           note: density was not checked
   deck: ran 862 KLayout rules

Open
----

- The antenna repair of the ECO added layer jumps to two global routes and
  no diode, so it did not route again, and those two nets keep wires within
  30% of the antenna limit. The sign-off antenna check passes them. The
  repair on detailed wires of release 1.0 behaves the same way.
- The patch script's simulation is no proof, and a cut at a net that only
  matched over the patterns would give a wrong patch. The equivalence proofs
  of the ECO's netlist against the patched RTL are what settle it, and they
  passed.
- The first sign-off run of the ECO (T11) failed only its record check,
  because ``runs/signoff.csv`` had no row for ``cnr_top-eco``. T12 recorded
  the rows.
