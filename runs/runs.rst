Runs
====

Every run below was made from a clean checkout at the commit named, with
``make ci`` unless the record says otherwise. T7 and T8 were run in a
working copy whose flow and constraint files equal that commit's, and T11
and T14 in a working copy whose patch and ECO scripts equal that commit's.
T16 and T17 were run on the layouts that T15 built, T16 at the later
commit that holds T15's recorded figures. T18 and T19 were run in working
copies, T24 on the layouts that T23 built at the commit that holds T23's
recorded figures, and T25 in a working copy of T23's commit whose routed
DEFs equal T23's. T28 was run on the layouts that T27 built at the commit
that holds T27's recorded figures, and T29 in a working build whose ECO
DEF equals T27's. T36 and T37 were run on the layouts that T35 built, in
T35's checkout, with the figures that T35 recorded and that the next commit
holds. T38 was run in a working build on the layouts and sign-off runs of
T35, with scripts that commit 06cc325 holds. T40 was run on the layouts that
T39 built, in T39's checkout, whose recorded figures were unchanged.
``cnr_top_eco`` is the top of release 1.1 in T11 to T14 and of release 1.4
from T26 on. From T30 on the layout is timed at both grades. The rows
``engine_150`` and ``top_150`` are the sign-off configurations
``cnr_engine_150`` and ``cnr_top_150`` at 6.666 ns. T30 and T31 are also at
6.666 ns, and the other rows are at 7.69 ns. T30 timed the layouts of T27
with the path-class report (``scripts/path_classes.tcl``) on the flow's
parasitics. T31 ran in a working build whose settings commit 789a525 holds,
and its figures are the flow's. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.23 ns of setup uncertainty; before
the clock tree it is taken with ideal clocks. Area is the standard-cell area
placed at the level, without macros, filler and decap.

.. table:: Runs

   ======  ========  ===========  ==========  ========  ========  ==========  =========  ==========  ============
   Run     Commit    Level        Stage       WNS (ns)  TNS (ns)  Hold (ns)   Overflow   DRC         Area (um2)
   ======  ========  ===========  ==========  ========  ========  ==========  =========  ==========  ============
   T1      7d275d7   cnr_engine   synthesis   -1.00     -250.4    not run     n/a        n/a         685,566
   T1      7d275d7   cnr_top      synthesis   not run   not run   not run     n/a        n/a         212,270
   T2      7d275d7   cnr_engine   placement   +1.04     0         not run     not run    not run     781,500
   T2      7d275d7   cnr_top      placement   +0.86     0         not run     not run    not run     318,981
   T3      54d2dfe   cnr_engine   routed      +0.75     0         +0.02       0          0           798,376
   T3      54d2dfe   cnr_top      routed      -0.31     -0.47     +0.03       5          148         314,341
   T4      d3a24db   cnr_engine   sign-off    +0.764    0         +0.059      n/a        0           798,376
   T5      113b207   cnr_top      sign-off    +1.161    0         +0.043      5          0           321,450
   T6      41069cf   cnr_top      sign-off    +1.161    0         +0.043      5          0           326,133
   T7      a982241   cnr_top      routed      +1.128    0         +0.039      5          0           326,133
   T8      d7c3eb0   cnr_top      DRC only    n/a       n/a       n/a         n/a        0           n/a
   T9      2dd73c8   cnr_engine   sign-off    +0.764    0         +0.059      0          0           798,376
   T9      2dd73c8   cnr_top      sign-off    +1.160    0         +0.043      5          0           326,133
   T10     749bc99   cnr_engine   release     +0.764    0         +0.059      0          0           798,376
   T10     749bc99   cnr_top      release     +1.160    0         +0.043      5          0           326,133
   T11     3bb7f0e   cnr_top_eco  sign-off    +1.160    0         +0.043      5          0           326,137
   T12     5422b20   cnr_engine   sign-off    +0.764    0         +0.059      0          0           798,376
   T12     5422b20   cnr_top      sign-off    +1.160    0         +0.043      5          0           326,133
   T12     5422b20   cnr_top_eco  sign-off    +1.160    0         +0.043      5          0           326,137
   T13     6e0aa45   cnr_top_eco  release     +1.160    0         +0.043      5          0           326,137
   T14     5422b20   cnr_top_eco  DRC only    n/a       n/a       n/a         n/a        0           n/a
   T15     4ef0d77   cnr_engine   sign-off    +0.938    0         +0.054      0          0           821,315
   T15     4ef0d77   cnr_top      sign-off    +0.886    0         +0.060      7          0           335,483
   T16     9a3c6c6   cnr_engine   release     +0.938    0         +0.054      0          0           821,315
   T16     9a3c6c6   cnr_top      release     +0.886    0         +0.060      7          0           335,483
   T17     4ef0d77   cnr_top      DRC only    n/a       n/a       n/a         n/a        0           n/a
   T18     b7d4a64   cnr_engine   sign-off    +0.623    0         +0.071      3          0           846,458
   T19     622ac2d   cnr_engine   sign-off    +0.819    0         +0.065      2          0           838,489
   T19     b729e2d   cnr_top      sign-off    +1.065    0         +0.065      3          0           324,994
   T20     3b9dd8c   cnr_engine   sign-off    +0.819    0         +0.065      2          0           838,489
   T20     3b9dd8c   cnr_top      sign-off    +1.065    0         +0.065      3          0           324,994
   T21     278ec34   cnr_engine   sign-off    +0.819    0         +0.065      2          0           838,489
   T21     278ec34   cnr_top      placement   not run   not run   not run     not run    not run     n/a
   T22     4c0b518   cnr_engine   sign-off    +0.819    0         +0.065      2          0           838,489
   T22     4c0b518   cnr_top      sign-off    +1.425    0         +0.057      1          0           328,098
   T23     88d6ff8   cnr_engine   sign-off    +0.819    0         +0.065      2          0           838,489
   T23     88d6ff8   cnr_top      sign-off    +1.369    0         +0.065      5          0           331,299
   T24     ec43263   cnr_engine   release     +0.819    0         +0.065      2          0           838,489
   T24     ec43263   cnr_top      release     +1.369    0         +0.065      5          0           331,299
   T25     88d6ff8   cnr_top      DRC only    n/a       n/a       n/a         n/a        0           n/a
   T26     5049d5d   cnr_engine   sign-off    +0.819    0         +0.065      2          0           838,489
   T26     5049d5d   cnr_top      sign-off    +1.369    0         +0.065      5          0           331,299
   T26     5049d5d   cnr_top_eco  ECO         not run   not run   not run     5          0           331,299
   T27     ebdb216   cnr_engine   sign-off    +0.819    0         +0.065      2          0           838,489
   T27     ebdb216   cnr_top      sign-off    +1.369    0         +0.065      5          0           331,299
   T27     ebdb216   cnr_top_eco  sign-off    +1.368    0         +0.065      5          0           331,299
   T28     ce4b62f   cnr_engine   release     +0.819    0         +0.065      2          0           838,489
   T28     ce4b62f   cnr_top_eco  release     +1.368    0         +0.065      5          0           331,299
   T29     ebdb216   cnr_top_eco  DRC only    n/a       n/a       n/a         n/a        0           n/a
   T30     32e5dd8   cnr_engine   timed 150   -0.179    -5.252    not run     n/a        n/a         838,489
   T30     32e5dd8   cnr_top_eco  timed 150   +0.308    0         not run     n/a        n/a         331,299
   T31     789a525   cnr_engine   routed 150  +0.323    0         +0.028      2          0           845,884
   T31     789a525   cnr_top      routed 150  +0.471    0         +0.038      5          0           334,182
   T32     bf79414   cnr_engine   sign-off    +1.264    0         +0.057      2          0           845,884
   T32     bf79414   engine_150   sign-off    +0.240    0         +0.057      2          0           845,884
   T32     bf79414   cnr_top      sign-off    +1.542    0         +0.064      5          0           334,182
   T32     bf79414   top_150      sign-off    +0.518    0         +0.064      5          0           334,182
   T33     d802886   cnr_engine   sign-off    +1.264    0         +0.057      2          0           845,926
   T33     d802886   engine_150   sign-off    +0.240    0         +0.057      2          0           845,926
   T33     d802886   cnr_top      sign-off    +1.456    0         +0.101      1          0           334,352
   T33     d802886   top_150      sign-off    +0.432    0         +0.101      1          0           334,352
   T34     2d174ea   cnr_engine   sign-off    +1.264    0         +0.057      2          0           845,926
   T34     2d174ea   engine_150   sign-off    +0.240    0         +0.057      2          0           845,926
   T34     2d174ea   cnr_top      sign-off    +1.485    0         +0.101      0          0           333,510
   T34     2d174ea   top_150      sign-off    +0.461    0         +0.101      0          0           333,510
   T35     7d2e0d5   cnr_engine   sign-off    +1.264    0         +0.057      2          0           845,926
   T35     7d2e0d5   engine_150   sign-off    +0.240    0         +0.057      2          0           845,926
   T35     7d2e0d5   cnr_top      sign-off    +1.485    0         +0.101      0          0           333,510
   T35     7d2e0d5   top_150      sign-off    +0.461    0         +0.101      0          0           333,510
   T36     7d2e0d5   cnr_top      DRC only    n/a       n/a       n/a         n/a        0           n/a
   T37     7d2e0d5   cnr_engine   release     +1.264    0         +0.057      2          0           845,926
   T37     7d2e0d5   engine_150   release     +0.240    0         +0.057      2          0           845,926
   T37     7d2e0d5   cnr_top      release     +1.485    0         +0.101      0          0           333,510
   T37     7d2e0d5   top_150      release     +0.461    0         +0.101      0          0           333,510
   T38     06cc325   both         EM only     n/a       n/a       n/a         n/a        n/a         n/a
   T39     06cc325   cnr_engine   sign-off    +1.264    0         +0.057      2          0           845,926
   T39     06cc325   engine_150   sign-off    +0.240    0         +0.057      2          0           845,926
   T39     06cc325   cnr_top      sign-off    +1.485    0         +0.101      0          0           333,510
   T39     06cc325   top_150      sign-off    +0.461    0         +0.101      0          0           333,510
   T40     06cc325   cnr_engine   release     +1.264    0         +0.057      2          0           845,926
   T40     06cc325   engine_150   release     +0.240    0         +0.057      2          0           845,926
   T40     06cc325   cnr_top      release     +1.485    0         +0.101      0          0           333,510
   T40     06cc325   top_150      release     +0.461    0         +0.101      0          0           333,510
   ======  ========  ===========  ==========  ========  ========  ==========  =========  ==========  ============

.. table:: RTL changes after freeze

   =======  ==================  ==============================================  ====================================
   Release  Commits             Change                                          Reason
   =======  ==================  ==============================================  ====================================
   1.1      3bb7f0e, 41631ca    ``ROTATOR_ENABLE`` resets to 0, as a patch in   Design review, row 22
                                release 1.1 and in the sources from 41631ca
   1.3      b7d4a64 to 563bcbf  Power measures P1 to P7 (specification,         Power report of run T15: 46.4 mW an
                                Power)                                          engine, half of it in registers
   1.4      b9b4381 to ebdb216  ``table_loaded`` in the phase table unit gates  The hazard of rotating by an
                                the rotation flag, as a patch in eco/ (sources  unloaded table, open since release
                                unchanged)                                      1.1 (design review, rows 32 to 35)
   1.5      b04db78             Release 1.4's patch taken into the sources,     A new layout from the RTL, at
                                RTL otherwise unchanged                         150 MHz
   =======  ==================  ==============================================  ====================================

Hold is at the fast corner. Routed figures are the layout flow's in T3, T7,
T30 and T31 and the sign-off command's in the other runs from T4 on.
Synthesis slack is the synthesis tool's estimate with wires by fan-out,
before any repair. Records of the runs that decided something:

- T1: first synthesis and the engine count.
- T2: trial placement of both levels, the outline at 62% and the SRAM read
  paths.
- T3: clock tree and routing of both levels, with the SRAMs' early branch,
  the wire estimates and the top's scan_en paths.
- T4: sign-off of the engine.
- T5 and T6: sign-off of the top level.
- T7: the antenna diagnosis at the top and the repair on detailed wires.
- T8: the top's DRC with the kit's extra rules.
- T9: sign-off of both levels from a clean checkout.
- T10: the release run of both levels.
- T11 to T14: release 1.1, the ECO on the routed top of release 1.0, its
  sign-off from a clean checkout, its release run and its DRC with the
  kit's extra rules.
- T15 to T17: release 1.2, both levels laid out again with spare cells and
  decap, their sign-off from a clean checkout, their release runs, and the
  top's DRC with the kit's extra rules and the strict antenna deck.
- T18 to T25: release 1.3, the power breakdown and measures, the engine's
  first layout (T18, failed), the first full layouts (T19 to T22, each
  failed as recorded), sign-off from a clean checkout (T23), the release
  runs (T24), and the top's DRC with the kit's extra rules and the strict
  antenna deck (T25).
- T26 to T29: release 1.4, the metal-only ECO on the routed top of release
  1.3, its first clean run (T26, failed), sign-off from a clean checkout
  (T27), the release runs (T28), and the ECO top's DRC with the kit's extra
  rules and the strict antenna deck (T29).
- T30 to T37: release 1.5 and its 150 MHz grade, with release 1.4's layout
  timed at 6.666 ns by path class (T30), both levels laid out at 150 MHz in
  a working build with the top's global-route tries (T31), three failed
  sign-offs of both grades from a clean checkout (T32 to T34), sign-off
  from a clean checkout (T35), the top's DRC with the kit's extra rules and
  the strict antenna deck (T36), and the release runs (T37).
- T38: the first electromigration analysis, on the layouts of release 1.5,
  and why each instance's power comes from OpenROAD.
- T39 and T40: release 1.6, sign-off from a clean checkout with the
  electromigration analysis and the register maps (T39), and the release
  runs (T40).
- Mutants of release 1.5.
- Flat timing of runs T6 and T10.
- Engine views at each corner, and hierarchical against flat timing of the
  engine crossings, on the layouts of release 1.2.
- Mutants of the release 1.3 RTL, and why the engine's control survivors
  cannot be caught from the top.
