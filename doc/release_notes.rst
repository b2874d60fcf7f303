Baryte-CNR release notes
========================

Baryte-CNR is released as a hard macro with its hand-off views, and every
release is signed off from a clean checkout. The function of a release is
given in Baryte-CNR interface, and Baryte-CNR specification, Releases, says
why each release was made. These notes give what changed in each release,
the commit that rebuilds it and the runs that signed it off, and they hold
the procedures that compare the RTL with a release and make a later change
in metal alone.

.. table:: Releases

   =======  ================  ===============  =============  ====================================================
   Release  Rebuilt from      Sign-off built   Runs           How it was made
   =======  ================  ===============  =============  ====================================================
   1.0      93d5fca           2dd73c8          T9, T10        Both levels from RTL to GDS
   1.1      ef5e42f           5422b20          T12, T13       ECO on the routed top of release 1.0
   1.2      05a9187           4ef0d77          T15 to T17     Both levels from RTL to GDS, with spares and decap
   1.3      2c25409           88d6ff8          T23 to T25     Both levels from RTL to GDS
   1.4      32e5dd8           ebdb216          T27 to T29     Metal-only ECO on the routed top of release 1.3
   1.5      31b0eba           7d2e0d5          T35 to T37     Both levels from RTL to GDS at 150 MHz
   1.6      06cc325           06cc325          T38 to T40     Release 1.5's build, with electromigration and a
                                                              register map
   =======  ================  ===============  =============  ====================================================

To rebuild a release, check out the commit of the second column and run
``make signoff`` there, or ``make handoff`` for the views alone. The third
column is the clean checkout that the release's sign-off run built. At
2c25409 the views are those of the top built from the sources. At 32e5dd8
``make signoff`` builds release 1.3's layout and lays release 1.4's
metal-only ECO onto it, and ``make handoff`` writes release 1.4's views
from the ECO's database. Later commits take release 1.4's RTL into the
sources and no longer carry its ECO. Commit 31b0eba builds the same layout
as 7d2e0d5 and differs from it only in documents, run records and report
excerpts. After 06cc325, commits a939452, c700fd7 and 5bc5e61 change how
CI feeds and runs the electromigration analysis and which level the nets'
self-test reads, and the other commits change only documents, run records
and report excerpts. None of them changes the layout or an input of
sign-off.

Release 1.6
-----------

Release 1.6 analyses release 1.5's layout for electromigration and hands
off a register map of each level. The RTL, constraints, testbench, flow
settings, outline, pins and LEF abstract are those of release 1.5. Both
levels are built again from the RTL, and the routed DEF and the GDS of
each level equal those of run T35, so every figure of release 1.5 holds.
The supply grids and every routed net of both levels lie within the kit's
DC current limits at both grades, and no fix was needed.

.. table:: What changed from release 1.5

   ================================  ====================================  ==========================================
   Item                              Release 1.5 (T35)                     Release 1.6 (T39)
   ================================  ====================================  ==========================================
   Layout, views, figures            new, at 6.666 ns                      the same, built again
   Electromigration, supply grids    not analysed                          both levels and grades, worst 25.6% of
                                                                           a limit (a Metal1 rail of the top)
   Electromigration, nets            not analysed                          every routed net, worst 13.5% with the
                                                                           workload, 27.1% with an edge a cycle
   Register map                      in ``build/handoff/work``, not        ``cnr_top_registers.tsv`` and
                                     handed off                            ``cnr_engine_registers.tsv``, checked
   CI                                38 steps, about 26 minutes            41 steps, with electromigration at
                                                                           150 MHz
   Inputs of the layout stages       every script in ``flow/common``       without the electromigration and
                                                                           hand-off scripts
   ================================  ====================================  ==========================================

``make signoff`` on a clean checkout of commit 06cc325 (run T39) gave
SIGNOFF PASS in all four configurations, and every project check passed
at both grades, with the electromigration analysis and its self-test.
``signoff run --release`` passed in all four (run T40). The layout equals
release 1.5's, so the top's DRC with the kit's extra rules and the strict
antenna deck were not run again, and run T36 stands for them.
Baryte-CNR integration notes, Electromigration, gives the method, the
limits and the tables, and Register map describes the map.

Open items
~~~~~~~~~~

Nothing stands in ``signoff/pending`` or ``tb/pending``. These weaknesses
remain in release 1.6.

Spare detour at 150 MHz
^^^^^^^^^^^^^^^^^^^^^^^

The spare clusters no longer meet the detour budget of Baryte-CNR
specification, Spare cells. Half of the worst slack at 150 MHz gives
55 um in an engine and 105 um at the top, against clusters up to
148.3 um and 224.1 um away. A metal-only change at 150 MHz can take any
path whose own slack covers twice the detour to the farthest cluster.
That is about 92% of the engine's functional endpoints and 88% of the
top's (specification, 150 MHz grade). Elsewhere a change counts as
metal-only once ``cnr_engine_150`` or ``cnr_top_150`` passes on the
changed layout. The floorplan check holds the 130 MHz distances.

Engine slack at 150 MHz
^^^^^^^^^^^^^^^^^^^^^^^

The engine meets 150 MHz with +0.240 ns. Its worst path is the store
lane's read of the register file, whose last gate drives 0.15 pF of wire
to the port register on the north edge. The flow's repair stops at
+0.32 ns on its own parasitics, short of its 0.4 ns aim, and pricing
area lower did not move it (run T31).

Locked cell limit
^^^^^^^^^^^^^^^^^

The locked engine limit ``cells = 84000`` (both grades) is twice the
plan's 42,000 an engine. The engine synthesizes to 51,981 cells, within
either figure, and the limit stays as locked.

Engine control mutants
^^^^^^^^^^^^^^^^^^^^^^

The top-level testbench alone catches the engine's control mutants 14 of
20 times, which is the bar of a release (18 of 20 with the engine's unit
testbench). Survivors 92 and 93 and the four caught only by the unit
testbench need engine inputs that the top never produces (run record
Mutants of the release 1.3 RTL), and another draw may fall below the bar.

Mutants that no test can catch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Mutant 2 of the engine and mutant 14 of the top change no output at any
of the 65,536 phases of the cosine and sine generator (run record
Mutants of release 1.5). A mutant that holds one of release 1.3's gate
enables at 1 loads its register in every cycle and changes no output.
Only the power goal sees it.

Locked testbench
^^^^^^^^^^^^^^^^

The locked testbench offers filler beats before each reset, so its runs
never meet a reset with a table beat in the input port or the write
queue. The table-reset test covers those cases. The comment above the
testbench's sweep offsets says that stream 1 starts one cycle later,
where the reloaded word makes it four. The ``rate`` run holds its
queue to 1,473 samples, and the comment above that check calls it the
buffering that the interface asks of the decimator, which Baryte-CNR
interface, Decimator buffering, gives as 1,575 samples. The run has no
output stall, and its tighter threshold stands.

SRAM gate area
^^^^^^^^^^^^^^

The SRAMs' LEF gives an input's gate area on Metal3 alone. The route
stage states it on the pin's own layer as well, in its copy of the macro,
so that its antenna repair sees the Metal2 at the pin as sign-off does
(run T34).

Analyses not run
^^^^^^^^^^^^^^^^

Crosstalk and dynamic drop were not analysed. Baryte-CNR integration
notes, Analyses not run, says what stands in for each and what the chip
must run. The electromigration screen of the nets is a check against DC
limits, with no RMS or self-heating check, because the kit gives no RMS
or peak limit (integration notes, Electromigration).

Power
^^^^^

The power figures are the sign-off command's, at the typical corner, on
the testbench's workload, with no glitch power. The measures' own
figures are attributed by register group (``make power-measures``), and
the clock tree's saving is not split among them.

Decap
^^^^^

The decap holds the clock network's charge at the edge within 84 mV. The
registers' own charge and the data logic's are left to the grid and to
the chip's decoupling. The regions' needs come from run T32's power, and
the final layout's power gives needs that its decap also meets
(specification, 150 MHz grade).

Placement density
^^^^^^^^^^^^^^^^^

The engine's rows are 80% full before decap. A lower placement density
is not available, because the placer raises it to 0.77.

Layout settings
^^^^^^^^^^^^^^^

The top's cluster count (38) follows from its placement, and the
engines' west strip is held at release 1.2's width to keep the supply
pins in place. A change of either stops the layout until the settings
and the specification follow.

Top's global route
^^^^^^^^^^^^^^^^^^

The top's global route ends up to 5 tracks over the reduced Metal2
capacity round engine 0's north-west corner (none in T35). Detailed
routing clears it, and the stage stops above 10.

Phase table
^^^^^^^^^^^

With the rotation off the engines still fetch phase words from the
table, loaded or not, and drop them. A load shorter than the whole table
leaves the other words at their earlier contents, which are unknown
after power-up, so the chip must send the whole table after every reset.

Engine views
^^^^^^^^^^^^

The engine's views come from the flow's extraction, which reads about 2%
heavier per net than sign-off's, and from the kit's cell Liberty, while
sign-off reads the flow platform's copy (``make compare-hier-timing``).
The views of the two grades are equal, and one Liberty a corner is
handed off for both.

Estimates
^^^^^^^^^

Power, static drop and the SRAMs' early branch are estimates (typical
corner, abstract engines, placement wires). Baryte-CNR integration
notes, Estimates, lists them.

Decimator buffering
^^^^^^^^^^^^^^^^^^^

The decimator's buffering for configuration holds (1,575 samples for
the longest hold and a full table load, with the decimator's queue empty
when it offers the packet) is a requirement on the chip, stated in
Baryte-CNR integration notes, Streams, and not yet agreed with the
decimator.

Release 1.5
-----------

Release 1.5 adds a 150 MHz grade, which takes a decimated rate of 60 MS/s
(1,920 cycles a 768-sample block at 6.666 ns is 12.8 us), beside the
130 MHz grade of earlier releases. Both levels are laid out again from the
RTL at 150 MHz, and the same layout is signed off at both grades. You get
one GDS, LEF abstract, netlist and SPEF for both grades, and the functional
constraints of each grade. The outline, pins, pin order and LEF abstract
are those of release 1.4, so the chip takes either grade without a
floorplan change. The function is release 1.4's. Its RTL, model and cases
are now in the sources, and ``make equiv-release`` proves the RTL equal to
release 1.4's at its ports.

.. table:: What changed from release 1.4

   ================================  ====================================  ======================================
   Item                              Release 1.4 (T27)                     Release 1.5 (T35)
   ================================  ====================================  ======================================
   Grades                            130 MHz                               130 MHz and 150 MHz, one layout
   Layout                            release 1.3's, with a metal-only ECO  new, built at 6.666 ns
   RTL                               1.3's in the sources, 1.4 as a patch  1.4's in the sources, unchanged
   Top's global route, Metal2        0.65 held back for pin access         0.5 (the top's rows are 24% full)
   Top's input hold in the flow      repaired to the budget                0.1 ns more, for flat timing
   Decap needs                       release 1.3's power (T18, T19)        this layout's power (T32)
   Read register to its SRAM pin     300 um at most                        45 um at most (150 MHz read)
   Spare cells in use                5 of 532                              none
   Hand-off SDC                      one functional SDC                    one a grade, registers named after
                                                                           the RTL in every view
   ================================  ====================================  ======================================

``make signoff`` on a clean checkout of commit 7d2e0d5 (run T35) gave
SIGNOFF PASS in all four configurations, the engine and the top at 130 MHz
and at 150 MHz, and every project check passed at both grades. ``signoff
run --release`` passed in all four (run T37). In run T36 the top's DRC
with the kit's extra rules gave no violation, and the kit's antenna deck
made stricter gave no marker. The README gives the targets against the
results of these runs. The layout, its DRC, antenna, spares, decap, pins
and outline are the same at both grades, and the throughput of 1,636 cycles
a block takes 10.9 us at 150 MHz.

Release 1.4
-----------

Up to release 1.3 a chip that wrote ``ROTATOR_ENABLE`` = 1 before it
loaded the phase table, or after a reset without loading it again, got
blocks rotated by the table's power-up contents or by its last load, and
the range FFT had no way to tell. After a reset, release 1.4 rotates every
bin by 0 until a table load has completed a word, whatever
``ROTATOR_ENABLE`` holds (Baryte-CNR interface, Table state).

The change is a metal-only ECO on the routed top of release 1.3, the first
that the spare cells carried. The new register is a spare scan flop and
its logic four spare gates, in two clusters. No cell is added, removed,
moved or resized, the layers below Metal1 are those of release 1.3, and
the engine, the top's pins, outline, LEF abstract and constraints are
release 1.3's.

.. table:: What changed from release 1.3

   ==================================  ====================================  ======================================
   Item                                Release 1.3 (T23)                     Release 1.4 (T27)
   ==================================  ====================================  ======================================
   Rotation after reset                by the table once ``ROTATOR_ENABLE``  by 0 until a load after the reset has
                                       = 1                                   completed a word, and ``ROTATOR_ENABLE``
                                                                             = 1
   Spare cells in use                  none                                  5 of 532 (clusters 002 and 013)
   Cells added, removed, moved,        n/a                                   0, 0, 0, 0 (15 nets rerouted)
   resized
   Layers below Metal1                 n/a                                   equal to release 1.3's (XOR)
   Top setup and hold                  +1.369 ns, +0.065 ns                  +1.368 ns, +0.065 ns
   Power on the workload               96.87 mW                              96.87 mW
   Pins, outline, LEF abstract, SDC    those of 1.2                          those of 1.3
   ==================================  ====================================  ======================================

``make signoff`` on a clean checkout of commit ebdb216 (run T27) gave
SIGNOFF PASS at the engine, at the release 1.3 top and at the ECO's top,
and every project check passed on the ECO's layout. ``signoff run
--release`` passed at the engine and at the ECO's top (run T28). The ECO
top's DRC with the kit's extra rules and the strict antenna deck found no
marker (run T29).

Release 1.3
-----------

Release 1.3 takes power out of the block with the function, schedule,
pins, outline and constraints of release 1.2. Run T15's power report put
46.4 mW in each engine, half of it in registers, many of which loaded in a
fraction of the cycles or fed multipliers and write buses that switched
with no use. The RTL therefore changed after freeze. Registers are clocked
only where they load, the multipliers and the generators' phases stand
still where the coefficient is 1, and each group of four register-file
entries gets a write bus that stays at 0 unless the group is written. The
placement also holds every SRAM read-data register against its pin, and
the hand-off constraints count the port budgets from a functional
register.

.. table:: What changed from release 1.2

   ==================================  ====================================  ======================================
   Item                                Release 1.2 (T15)                     Release 1.3 (T23)
   ==================================  ====================================  ======================================
   Power on the workload               120.07 mW                             96.87 mW
   Energy per 768-sample block         1,510.6 nJ                            1,218.7 nJ
   Engine power                        46.42 mW                              35.45 mW
   Clock gates, engine and top         105 and 66                            136 and 71
   Registers clocked in every cycle,   610 and 352                           229 and 319
   engine and top (spares included)
   SRAM read register farthest from    644 um                                27 um
   its pin
   Port budget reference register      a spare flop                          a functional register
   RTL                                 release 1.1's                         power measures P1 to P7
   Pins, outline, LEF abstract, SDC    those of 1.1                          the same
   ==================================  ====================================  ======================================

``make signoff`` on a clean checkout of commit 88d6ff8 (run T23) gave
SIGNOFF PASS at the engine and at the top, with the power goal met, and
every project check passed. ``signoff run --release`` passed at both levels
(run T24). The top's DRC with the kit's extra rules and the strict antenna
deck found no marker (run T25).

Release 1.2
-----------

Release 1.1 showed that neither level could be changed in metal alone.
Release 1.2 therefore lays out both levels again from the RTL of release
1.1, now with clusters of spare cells and with decap beside the clock
network of each region, and writes the engine's timing views from its
parasitics at each corner. The ports, pins, pin order, outline and
constraints of the top are kept, so the chip can take the new GDS in place
of release 1.1's.

.. table:: What changed from release 1.1

   ==================================  ====================================  ======================================
   Item                                Release 1.1                           Release 1.2
   ==================================  ====================================  ======================================
   RTL and function                    1.0 with the patch of release 1.1     the same, now in the sources
   Spare clusters                      none                                  48 an engine, 38 at the top
   Decap                               none                                  249 pF an engine, 332 pF at the top
   Engine timing views                 nominal extraction                    extraction scaled to each corner
   Pins, outline, LEF abstract, SDC    release 1.0's                         those of 1.1
   How it was made                     ECO on the routed top of 1.0          both levels from RTL to GDS
   ==================================  ====================================  ======================================

``make signoff`` on a clean checkout of commit 4ef0d77 (run T15) gave
SIGNOFF PASS at the engine and at the top, and every project check passed.
``signoff run --release`` passed at both levels (run T16). The top's DRC
with the kit's extra rules and the strict antenna deck found no marker
(run T17).

Release 1.1
-----------

Release 1.1 differs from release 1.0 in one register. ``ROTATOR_ENABLE``
resets to 0 instead of 1, so that a chip that sends samples before it
loads the phase table gets every bin rotated by 0, not by the table SRAM's
power-up contents (Baryte-CNR design review, row 22). It was made as an ECO
on the routed top of release 1.0, which added two cells and removed one
beside the register, moved no other cell and routed nine nets again. The
engine is that of release 1.0.

``make signoff`` on a clean checkout of commit 5422b20 (run T12) gave
SIGNOFF PASS at the engine, at the top of release 1.0 and at the ECO's top,
and every project check on the ECO's layout passed. ``signoff run
--release`` passed on the ECO's configuration (run T13).

Release 1.0
-----------

``make signoff`` on a clean checkout of commit 2dd73c8 (run T9) gave
SIGNOFF PASS at the engine and at the top, and every project check passed.
``signoff run --release`` passed at both levels on that build (run T10).

Comparing with a release
------------------------

``make equiv-release`` proves that the RTL of the checkout does at its ports
what the RTL of release 1.4 does. It takes that release's ``rtl/`` from the
repository's history (commit b04db78, which took release 1.4's RTL into the
sources, or ``RELEASE_REF``), so a clean checkout is enough. It compares
the engine, then the top with both engines as boxes, and prints for each
level what it proved, what it left out and why. ``make LEVEL=cnr_top
equiv-release`` compares one level, and ``EQUIV_SOURCE=DIR`` compares the
``rtl/`` in ``DIR`` in place of the checkout's.

Both designs start from a reset of the minimum length, one clock, held one
clock longer for each register that the reset passes on its way to the
units. That is two clocks at the engine and four at the top (Baryte-CNR
interface, Reset). Every register with a reset then holds its reset value.
From there on every output, and at the top every pin of the engines and
SRAMs, must agree in every clock for every input sequence. Registers need
not correspond, so gated, held and split registers can be compared, and a
clock gate counts as the enable of its registers.

The comparison leaves out scan shift (``scan_en`` is held low), the scan
outputs, the ports during the reset, the inside of the boxes, the SRAM
contents, and the values behind an x of the release's RTL (out-of-range
reads). A level passes only on the line ``RELEASE EQUIVALENCE cnr_engine:
PASS`` (or ``cnr_top``). A difference, a refused input and a proof without
an answer in 30 minutes (``RELEASE_BUDGET``) fail, and a difference leaves
its waves in ``build/release_equiv/LEVEL/release.vcd``.

Release 1.5 changes no RTL, and its RTL passes against release 1.4's at
both levels and with the engines inside the top (``make LEVEL=cnr_top
BLACKBOXES_cnr_top= equiv-release``). That job covers 13,948 register bits
and takes 110 s against the release, and under 4 minutes in all on 4
threads. The comparison with release 1.2 that earlier releases ran gave no
answer for the dechirp and for the top with its engines inside, and the
engine alone differed only under inputs that its interface forbids. It is
no longer run, since release 1.4's RTL is the reference now.

To see the comparison fail, invert one bit of a butterfly sum in a copy of
the RTL::

   mkdir -p build/scratch && cp -r rtl build/scratch/
   sed -i "s/\(partial_real_next\[pair\] *= .*\);$/\1 ^ 17'sd1;/" build/scratch/rtl/engine/cnr_butterfly.sv
   make LEVEL=cnr_engine EQUIV_SOURCE=build/scratch equiv-release

The engine then differs at ``store_data[0]`` in frame 122 of the trace,
found in about three minutes on 4 threads.

Where the whole top gets no answer, ``make LEVEL=cnr_top RELEASE_BY_UNIT=1
equiv-release`` compares it unit by unit. Each unit is compared alone from
one clock of its own reset, and then the top's own logic and reset
pipeline with every unit and engine as a box (``cnr_top_glue``).

Metal-only changes
------------------

A later change in metal alone runs as the ECO stage's metal-only mode on
the routed top (Baryte-CNR specification, Metal-only changes)::

   make LEVEL=cnr_top_eco ECO_PATCH=eco/NAME.patch ECO_CHANGE=eco/NAME.tcl eco gds equiv

This applies the patch to a copy of the sources, synthesizes the copy for
the proofs and lays the change onto ``build/cnr_top/eco.odb``. ``make
xor-base-layers`` then compares the layers below Metal1 with the top's. The
cell ECO of release 1.1 (``flow/common/functional_patch.py`` and
``cell_eco.tcl``) stays beside it. The tool notes in ``tools/`` say how
they run.

Checks
------

``make ci`` is the test command that CI runs. It checks that no tracked
file outside ``tools/`` names one of the four tools, and runs the reference
model's tests and the generator search. It checks the 150 MHz design files
against their generator, and runs the sign-off command's function checks at
both levels: lock, design, testbench, coverage and mutants at 130 MHz, and
lock, design and testbench at 150 MHz. Then come the four-state reset
check, the table-reset test with its mutant, and the flow at full size to
GDS at both levels. The flow is built at 150 MHz with the spares and decap,
and the routed netlists are proved equal to the RTL. A gate holds the
routed slack and router violations.

The sign-off command's placement, macro, grid and routing checks and its
early checks run at both levels, the early checks at both grades. The
floorplan check runs with the spares and decap of each level and its
self-test. The checks of the targets that the sign-off command does not
measure, and the comparison of hierarchical and flat timing at the engine
crossings, run at both grades from one extraction. The scan shift
simulation runs through every chain at both levels, and ``make
supply-current`` checks the supply current table of the integration notes
against the record and the abstracts. Beside these steps, at the lowest
priority, the sign-off command's power check runs at 150 MHz on both
levels. Its activity and the parasitics runs' SPEF feed the
electromigration analysis of both levels at the fast corner (``make
em-grade``) and its self-test (``make em-self-test``), which run beside the
checks of the targets.

CI leaves these steps to ``make signoff``: the whole sign-off runs of both
levels at both grades (timing at every corner, power, static drop, DRC,
LVS, gate-level simulation, the levels and the record), the checks of the
targets with flat timing from those runs' parasitics, the power breakdown
by unit and register group with each measure against run T15 (``make
power-measures``), the electromigration analysis at 130 MHz and at the
typical corner (``make em``), and the hand-off views with their check and
the register maps. ``make signoff`` runs all of them from a clean
checkout, after building both levels once.

.. table:: Other make targets

   ===================================================  ==============================================================
   Target                                               What it does
   ===================================================  ==============================================================
   ``make bench``                                       Runs the testbench
   ``make generator-search``                            Runs every phase through the cosine and sine generator, in the
                                                        model and in the RTL, and fails where one of the generator's
                                                        surviving mutants could be caught
   ``make path-classes LEVEL=cnr_engine``               Prints the worst paths of each path class of a level's routed
                                                        database
   ``make supply-current``                              Prints the supply current per pin shape and checks the
                                                        integration notes' table
   ``make em``                                          Runs the electromigration analysis of the grids and nets of
                                                        both levels at both grades, after the sign-off runs
   ``make em-self-test GRADE=150``                      Sees the analysis fail on bad inputs, after ``make em``
   ``make LEVEL=cnr_top antenna-strict``                Runs the kit's antenna deck made stricter on the top's GDS
                                                        (about 25 minutes)
   ``signoff run signoff/cnr_top_drc.toml --only drc``  Runs the top's DRC with the kit's extra rules (about an hour).
                                                        The engine's sign-off runs them itself.
   ``python3 scripts/compare_views.py OLD NEW``         Compares two releases' views
   ===================================================  ==============================================================

A stage reruns when the content of its inputs, or of its own outputs,
differs from its last finished run.
