T18 to T25: release 1.3, power recovery
=======================================

Release 1.3 takes power out of the block where run T15's power report put
it (Baryte-CNR specification, Power), with the function, schedule, pins,
outline and constraints of release 1.2. It also places every SRAM read-data
register against its pin and counts the hand-off port budgets from a
functional register. The RTL changes after freeze, for the reason given in
the runs table.

Run T23 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 88d6ff8, which built both levels, signed them off and ran every
project check. Run T24 is ``signoff run --release`` at both levels on T23's
layouts at commit ec43263, which adds T23's figures to
``runs/signoff.csv``. Run T25 is the top's DRC with the kit's extra rules
(``signoff run signoff/cnr_top_drc.toml --only drc``) and the kit's antenna
deck made stricter (``make LEVEL=cnr_top antenna-strict``), run in a working
copy of 88d6ff8 whose routed DEFs of both levels equal T23's. T18 to T22
decided the plan's figures or failed, as below.

Where the power went
--------------------

``make power-breakdown`` splits the sign-off command's power report by
unit and by register group, with the share of cycles in which each group
is clocked and in which its bits change. On run T15 (``runs/power/``):

- The butterfly issues in 79.2% of the engine's workload cycles, and its
  pipeline registers were already gated by their stages' valid bits.
- The register-file entries are clocked in 6.2% of cycles, but their data
  inputs followed their bank's write bus in 47% of them, 2.47 uW a flop and
  5.1 mW an engine, because a gated flop's master latch is open while its
  clock is low.
- The multipliers switched on the new sample in bypass lanes, where the
  coefficient is 1 (lane 0 in about 89% of the butterflies, lanes 1 to 3 in
  about 39%).
- 610 engine registers (3.7 mW with the spares) were clocked in every
  cycle, among them the port registers of the load and phase returns, which
  load in 4.9% and 1.6% of cycles.
- The SRAMs were enabled only on an access: every bank's ``MEN`` duty equals
  its ``WEN`` or ``REN`` duty.

The plan's measures P1 to P7 follow from this, and the review of the plan
before its RTL (Baryte-CNR design review, rows 24 to 30) added P7 and
corrected the estimates.

T18: the engine's first layout
------------------------------

``signoff run signoff/cnr_engine.toml`` on the engine built from commit
b7d4a64, the first RTL with the measures, in a working copy. Every check
passed but ``rtl`` and ``record``. The engine took 35.28 mW against 46.42
mW in T15. ``record`` failed because the figures differ from release 1.2's
record, as they must. ``rtl`` could not read the RTL::

   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The butterfly's write-back address pipeline and the sequencer's job
registers had become unpacked arrays written element by element under
separate gated clocks, which the reading of the RTL takes for memories that
it cannot map. Commit 563bcbf makes them packed.

The floorplan check failed on the same layout in two items. The spare
cluster with the fewest free sites beside it had 16 (need 40), because the
denser engine (79% of its rows) let repair fill every gap, and the
butterfly's reach held 107.7 pF of decap against its new need of 123.1 pF
with no free site left. Commit 9eda8d4 reserves 48 sites beside each
cluster with a hard blockage from the spares' placement to decap, and
commit 7d0e300 carries the pass-through sample in the real-by-cosine
register, which takes 128 flops out of the butterfly. The butterfly's reach
then held 165.1 pF, and a cluster 51 free sites at the fewest. A lower
placement density did not help, since the placer raised any target under
0.77 to 0.77 (GPL-0302).

T18's power report gave the engine's new decap needs (Baryte-CNR
specification, Decap).

T19 and T20: the first full layouts
-----------------------------------

T19 is both levels' sign-off in a working copy, the engine at 622ac2d and
the top at b729e2d. The engine passed every check but ``record``. The top
passed every check but ``lvs``, which could not see the engine signed off
in that build, and its power left the engines out. Its report gave the top's
new decap needs. On the way, the top's placement stopped three times: the
reserved sites of one cluster covered a read register held at its pin
(DPL-0033), the read registers put registers into a 39th grid cell of the
spare grid, and one cluster between halos had no free rows on either side.
Commits 622ac2d, a8a147d and b729e2d mend these.

T20 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
3b9dd8c. It gave SIGNOFF PASS at both levels and every project check
passed, but the comparison of its views with release 1.2's found two
supply pins with other shapes::

   lef: 2 pins with other shapes, such as VDD
   FAIL  LEF pin shapes

The smaller dechirp of release 1.3 moved the top's west strip from 0.65 to
0.64 of the room beside the engines, which shifted the engines and the
table 3.36 um west, and the TopMetal1 stripes and their pins on the north
edge followed. Commit 278ec34 holds the west strip at release 1.2's 193.44
um.

T21 is the same clean run at 278ec34. Its engine passed, and the top's
placement stopped::

   Error: place.tcl, 194 spares: 38 clusters found a place, and the settings plan 39

With the engines back in release 1.2's place, the top's registers fill 38
grid cells of the spare grid again, and commit 4c0b518 plans 38.

T22 is the same clean run at 4c0b518. The engine passed, and the top failed
one check::

   FAIL  antenna      0 of 1 items passed, 43 s
           fail nets: 1 nets break an antenna rule: net5665 on Metal2 at
           xpose_banks[2].u_xpose_bank.u_macro/B_ADDR[2] (ratio 270.36, at most 200.00)

The flow's own check leaves out the Metal2 under an SRAM pin whose gate
area the LEF gives on Metal3, so its repair, which takes nets within 30% of
the limit, never saw this net. Commit 88d6ff8 puts a diode beside every
SRAM input that logic drives (1,194 diodes with the engines' edges, against
623), and T23 is the clean run at that commit.

Measures
--------

``make power-measures`` sums, for each measure, the power of the register
groups that it touches and of the logic that feeds them, in T15 and in
T21. The clock tree is not split by measure.

.. table:: Power of each measure's register groups and their logic, typical corner (P1 to P5 and P7 an engine)

   ===  ===========================================  ========  ===========  ===========  =======
   No.  Measure                                      Estimate  Groups, T15  Groups, T23  Saved
   ===  ===========================================  ========  ===========  ===========  =======
   P1   Multiplier operands held in bypass lanes     2.4 mW    15.57 mW     11.31 mW     4.26 mW
   P2   Generator phase held where the twiddle is 1  1.0 mW    6.03 mW      5.04 mW      0.99 mW
   P3   Engine port registers load with their valid  0.8 mW    1.39 mW      0.75 mW      0.64 mW
   P4   Address and write-back pipeline gated        0.9 mW    1.80 mW      1.55 mW      0.26 mW
   P5   Sequencer job registers gated                0.2 mW    0.35 mW      0.05 mW      0.30 mW
   P6   Top phase requests and table address gated   0.2 mW    0.18 mW      0.00 mW      0.17 mW
   P7   Register-file write bus per group of four    2.5 mW    8.76 mW      4.94 mW      3.82 mW
   ===  ===========================================  ========  ===========  ===========  =======

The engine's clock tree fell from 6.36 to 5.60 mW beside these, and the
top's from 5.66 to 4.61 mW. The estimates of P1 and P7 were low, because a
held multiplier operand also holds the product registers' inputs, and the
group buses also hold the entry multiplexers still. P4's saving shows
partly in P7's groups, whose buses it holds in idle cycles.

Before and after
----------------

.. table:: Release 1.2 against release 1.3

   =============================================  ======================  ======================
   Figure                                         T15 (release 1.2)       T23 (release 1.3)
   =============================================  ======================  ======================
   Block power on the workload (goal 108.0 mW)    120.07 mW               96.87 mW
   Each engine (goal 40.4 mW)                     46.42 mW                35.45 mW
   Top's own cells                                18.83 mW                17.64 mW
   SRAMs                                          8.39 mW                 8.33 mW
   Engine clock network, registers, logic         6.52, 23.35, 16.55 mW   5.81, 16.79, 12.85 mW
   Top clock network, registers, logic            5.48, 8.25, 5.10 mW     4.56, 8.08, 4.99 mW
   Energy per 768-sample block                    1,510.6 nJ              1,218.7 nJ
   Clock gates, engine and top                    105 and 66              136 and 71
   Flops behind a gate, engine                    4,886 of 5,496          5,267 of 5,496
   Flops behind a gate, top                       2,200 of 2,552          2,200 of 2,519
   Flops clocked in every cycle, engine and top   610 and 352             229 and 319
   Engine placed cells, cell area                 54,989, 821,315 um2     57,332, 838,489 um2
   Top placed cells, cell area                    20,794, 335,483 um2     21,051, 331,299 um2
   Utilization, engine and top                    77.7% and 70.7%         79.3% and 70.6%
   Engine setup and hold                          +0.938 and +0.054 ns    +0.819 and +0.065 ns
   Top setup and hold                             +0.886 and +0.060 ns    +1.369 and +0.065 ns
   Flat timing, setup and hold                    +0.881 and +0.018 ns    +0.818 and +0.056 ns
   Static drop, engine and top (worst rail)       0.078% and 0.513%       0.096% and 0.418%
   Decap, engine regfile, butterfly, clock gates  128.7, 151.9, 116.2 pF  154.1, 146.5, 171.6 pF
   Decap need, same regions                       117.0, 139.3, 92.7 pF   140.1, 123.1, 130.3 pF
   Decap, top logic and clock gates               332.1, 152.8 pF         198.4, 99.1 pF
   Decap need, same regions                       301.9, 85.6 pF          180.3, 66.1 pF
   Spare clusters, engine and top                 48 and 38               48 and 38
   Fewest free sites beside a cluster             51 and 95               74 and 123
   Worst SRAM read, flat, slow corner             +0.881 ns               +1.369 ns
   SRAM read register farthest from its pin       644.2 um                27.0 um
   DRC, router violations                         0 at both levels        0 at both levels
   Antenna, sign-off check                        0 nets                  0 nets
   Top DRC with extra rules, strict antenna       0 and 0 markers (T17)   0 and 0 markers (T25)
   =============================================  ======================  ======================

Power and drop are at the typical corner on the workload run, setup at the
slow and hold at the fast corner, from the sign-off command's reports.
Flat timing is the project's own check with sign-off's parasitics. The SRAM
figures are the top's power less both engines' runs. The worst SRAM read
is now a path of ``ring_banks[3]``, bit 30.

SRAM read registers
-------------------

In T15, 195 of the 256 bank read registers stood below the bank band after
routing, up to 644 um from their pins, because the first legalization had
to move every register that placement had put off the site grid, and it
keeps cells it moves out of the channels' soft blockage. The placement now
removes the buffers before each register (239 in T21), puts the register on
the free site nearest its pin outside the halo, and holds it there (FIRM).
The farthest is 27.0 um from its pin, against a bound of 300 um that the
SRAM output's 64 fF limit sets (Baryte-CNR specification, SRAM read), and
the floorplan check's new item fails on T15's layout::

   FAIL  read register distance: largest 644.2 um ... (limit 300 um)

The worst read in flat timing at the slow corner went from +0.881 ns
(``ring_banks[2]`` bit 22, T15) to +1.369 ns (``ring_banks[3]`` bit 30).

Reference register of the port budgets
--------------------------------------

Release 1.2's hand-off constraints counted the port budgets from
``spare_c012_13/CLK``. The constraints now keep the register that the
sign-off command's ``at_mean_arrival`` names only where it is a functional
register whose clock net no spare cell shares, and otherwise rank those registers by their offset from the mean
arrival. T23's hand-off constraints name
``u_bank_switch.load_lane_registers[0].held_entry[2]$_DFF_P_/CLK`` in both
modes.

Release runs and the top's DRC
------------------------------

T24 passed the release bars at both levels (``signoff/reports/``)::

   SIGNOFF PASS cnr_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS cnr_top: 31 passed; not applicable: frozen, rebuilt, faults

In T25 the top's DRC with the kit's extra rules ran 862 rules in 66 minutes
with no marker, and the strict antenna deck found none::

   PASS  drc          3 of 3 items passed, 3966 s
   antenna-strict: 0 markers in build/cnr_top/antenna_strict/antenna.lyrdb

Views against release 1.2
-------------------------

``python3 scripts/compare_views.py`` on release 1.2's views (run T15) and
T23's::

   lef: cnr_top 2773.44 x 1980.72 um against cnr_top 2773.44 x 1980.72 um
   lef: 116 pins in the same order
   lef: every pin has the same direction, use, layer and shapes
   lef: same obstructions (18 lines) and macro properties
   lef: antenna figures differ on 59 of 116 pins, such as m_axis_tready
   sdc: cnr_top_func.sdc has the same 349 commands but for the register that the budgets count from, ...
   compare_views: abstract same

The GDS, netlist, Liberty and SPEF are new.

Equivalence with release 1.2
----------------------------

``make equiv-release`` compares the RTL with release 1.2's from reset, with
registers free to differ and clock gates taken as enables. It does not pass
on release 1.3, and the run was made at commit 278ec34, whose RTL is
T23's:

.. table:: RTL of release 1.3 against release 1.2

   ==================================  =====================================================
   Compared                            Result
   ==================================  =====================================================
   Top's own logic and reset pipeline  equal
   Banks, bank switch, input port,     equal, each alone (P6 in the input port and the
   input ring, output unit, phase      phase table included)
   RAM, phase table, scheduler
   Dechirp                             no answer in 26 minutes
   Top with the engines as boxes       no answer in 28 minutes
   Engine alone                        differs at ``phase_request`` in frame 115, after
                                       ``job_start`` stayed high with ``job_ready`` low, an
                                       input that the engine's interface forbids
   ==================================  =====================================================

The measures that load a register only with its valid bit, read downstream
only under that bit (P3, P4 and the dechirp's multiplier), are beyond what
the checker finds without hints, and it has no way to state the engine's
input rules. The function of release 1.3 therefore rests on the locked
testbench's runs, bit-exact against the model, the four-state check, and
the proofs of each level's routed netlist against its own RTL.

Not run, and open
-----------------

- No dynamic drop analysis was run, as in release 1.2.
- Per-measure figures are attributed by register group, and the clock
  tree's saving is not split by measure.
- The equivalence with release 1.2 is proved for the top's own logic and
  eight of its units only, as above.
- The engine's control mutants are caught at the release bar of 70% by the
  top-level testbench (``runs/mutants_release_1_3.rst``).
