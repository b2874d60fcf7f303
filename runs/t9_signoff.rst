T9: sign-off of both levels from a clean checkout
=================================================

A clean checkout of commit 2dd73c8, with an empty build folder, was run
with::

   make signoff SIGNOFF_FLAGS=--record

The target rebuilt both levels from the RTL to GDS, ran the sign-off
command at the engine and then at the top, and then every project check and
the hand-off views. It took 28 minutes on 8 threads. Both levels gave
SIGNOFF PASS, and the figures were recorded in ``runs/signoff.csv``
(commit 749bc99). The lock check printed N/A because the checkout stood
outside the project's folder; ``signoff lock`` in the project passes.

.. code-block:: text

   SIGNOFF PASS cnr_engine: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cnr_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. table:: Sign-off figures (run T9), against the last runs before it

   ===================================  ===============  ===============  ===============
   Figure                               Engine, T9       Top, T6          Top, T9
   ===================================  ===============  ===============  ===============
   Setup slack, slow corner             +0.764 ns        +1.161 ns        +1.160 ns
   Hold slack, fast corner              +0.059 ns        +0.043 ns        +0.043 ns
   Setup slack, shift mode              +19.14 ns        +18.56 ns        +18.55 ns
   Antenna check                        pass             1 net over       pass
   Clock skew, latency                  0.211, 1.338 ns  0.134, 2.256 ns  0.134, 2.256 ns
   Port register skew                   0.117 ns         0.081 ns         0.081 ns
   Static IR drop                       0.075%           0.587%           0.587%
   Power on the workload                44.9 mW          116.4 mW         116.4 mW
   Placed cells                         53,044           20,247           20,247
   DRC markers, router violations       0, 0             0, 0             0, 0
   Lines and branches covered           100%, 100%       100%, 99.0%      100%, 99.0%
   Mutants caught, all and control      96.7%, 90.0%     96.7%, 100%      96.7%, 100%
   ===================================  ===============  ===============  ===============

The layer jumps of run T7 moved the top's setup slack by 1 ps and changed
no other figure. The die is 5,493,408 um2, within the outline goal of
5,493,500 um2. The ``rtl`` check at the engine rests 543 of 16,320 compare
points, all in the complex multipliers, on 20,000 random cycles rather than
a proof, as in run T4.

Every project check passed on this build:

.. code-block:: text

   10 passed, 0 failed                      (testbench, 14.2 s for all runs)
   XCHECK PASS: no unknown control output in 8884 cycles, 1923 output beats, 2 blocks
   SCAN PASS: 4 chains                      (engine)
   SCAN PASS: 12 chains                     (top)
   REGFILE GATES PASS
   REGFILE LOOP PASS
   CLOCK TREE cnr_engine PASS
   CLOCK TREE cnr_top PASS
   UPPER METAL cnr_engine PASS
   UPPER METAL cnr_top PASS
   FLAT TIMING PASS
   flow_gate: PASS, 0 unlisted misses
   VIEWS PASS
   self-test: PASS, 7 cases                 (views)

The floorplan check passed at both levels. The flat timing figures are in
the flat timing record, rerun on the parasitics of run T10.
