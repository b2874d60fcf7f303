Mutants of release 1.5
======================

The sign-off command drew the mutants of both levels on the RTL of
release 1.5, which is release 1.4's RTL taken into the sources (commit
b04db78) and not changed since. Its draws rest on the RTL and the
testbenches alone, so the four configurations of run T33 drew the same
mutants at each level, and run T34 drew them again at the final commit.

.. table:: Mutant draws of run T33

   ======  =======  =====================  ==========================  =====================
   Level   Draw     Caught                 By the top-level testbench  Survivors
   ======  =======  =====================  ==========================  =====================
   Engine  all      29 of 30 (1 proved     29 of 30 (96.7%)            2
                    equivalent)
   Engine  control  18 of 20 (1 proved     14 of 20 (70%, the bar)     92, 93
                    equivalent)
   Top     all      29 of 30 (3 proved     29 of 30 (96.7%)            14
                    equivalent, 1 set
                    aside)
   Top     control  20 of 20               20 of 20                    none
   ======  =======  =====================  ==========================  =====================

The survivors are those of releases 1.3 and 1.4, and none lies in logic
that release 1.5 changed, since the speed work changed no RTL:

- Mutant 2 of the engine (bit 2 of the rounding bias of
  ``cosine_correction``) and mutant 14 of the top (the lower clamp of
  ``saturate16``) change no output at any of the 65,536 phases of the
  cosine and sine generator, so no case can catch them
  (``runs/mutants_release_1_4.rst``; ``make generator-search`` checks it
  in CI).
- Mutants 92 and 93 of the engine's control draw hold a register-file hit
  at 1. They and the four control mutants that only the engine's unit
  testbench catches need engine inputs that the top never produces
  (``runs/mutants_release_1_3.rst``).

The engine's control draw stays exactly at the release bar of 70% by the
top-level testbench alone. Another draw of mutants may fall below it.

The table-reset test of release 1.5 is not part of the sign-off command's
testbench runs, so these draws do not count it. It fails on a copy whose
table write queue keeps a write that arrives as the reset acts
(``make table-reset-mutant``, in CI).
