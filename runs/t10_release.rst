T10: release run of both levels
===============================

After run T9 the clean checkout was brought to commit 749bc99, which only
adds T9's recorded figures, and the sign-off command was run with its
release bars on T9's build, the engine first::

   signoff run signoff/cnr_engine.toml --release
   signoff run signoff/cnr_top.toml --release

A release allows nothing open and leaves the engine's unit testbench
(``[[extra_bench]]``) out of coverage and mutants, so the engine is judged
by the top-level testbench alone. It also leaves the kit's extra DRC rules
out at both levels, which have over 10,000 cells. Those rules were run on
the same top layout in run T8 and found nothing.

.. code-block:: text

   SIGNOFF PASS cnr_engine: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS cnr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check printed N/A because the checkout stood outside the project's
folder. Every other figure equals T9's, and the record check passed against
``runs/signoff.csv`` at both levels.

.. table:: Function figures at the release, against T9

   ======================================  =================  =================
   Figure                                  T9                 T10 (release)
   ======================================  =================  =================
   Engine lines and branches covered       100%, 100%         100%, 99.2%
   Engine mutants, all                     29 of 30           28 of 30
   Engine mutants, control                 18 of 20           14 of 20 (bar 14)
   Top lines and branches covered          100%, 99.0%        100%, 99.0%
   Top mutants, all and control            29 of 30, 20/20    29 of 30, 20/20
   ======================================  =================  =================

The engine's control mutants meet the release bar exactly. Its survivors
are listed with their causes:

- 92 and 93 (``cnr_regfile.sv`` lines 58 and 60, register-file write and
  load hits): they change the register file only under load returns that
  break the engine's load-latency rule, or loads to an address that lane 1
  never uses.
- 104 and 108 (``cnr_sequencer.sv``, the count of open phase requests) and
  28 (its reset): they matter only with two phase requests open in one
  engine, which the top never makes, since the phase table answers in about
  19 cycles and an engine asks again 24 or more cycles later.
- 94 and 107 (``cnr_phase_buffer.sv`` line 25): they need a set-0 phase
  write between set 1's writes and its read, which the scheduler's
  alternating pass-2 launches never give.
- 3 (``cnr_cossin.sv`` line 106) changes no output: a bias of 4 is under
  the gap of 450 to the nearest rounding point over all 65,536 phases.

These were examined with probes and hand-made mutants in scratch copies of
the RTL. None is reachable by a test of the top, and the branch that the
release misses (``cnr_sequencer.sv`` line 352) is the same two-request case.
