T4: sign-off of the engine
==========================

The sign-off command was run in full on the routed engine of run T3
(``signoff run signoff/cnr_engine.toml``). Every check passed except
``record``, which failed because ``runs/signoff.csv`` had no row for the
engine yet. The figures were then recorded with ``--record``.

.. table:: Engine sign-off figures (run T4)

   ===================================  ====================
   Figure                               Value
   ===================================  ====================
   Setup slack, slow corner             +0.764 ns
   Hold slack, fast corner              +0.059 ns
   Clock skew, latency                  0.211 ns, 1.338 ns
   Port register skew                   0.117 ns
   Clock slew (typical)                 77 ps
   Static IR drop                       0.075% (limit 1.0%)
   Power on the workload                44.9 mW
   Placed cells, area                   53,044, 798,376 um2
   Utilization of the engine's core     75.5%
   DRC markers, router violations       0, 0
   Lines and branches covered           100%, 100%
   Mutants caught, all and control      96.7%, 90.0%
   ===================================  ====================

The ``rtl`` check proved the routed netlist against the RTL with ``scan_en``
held at 0. 543 of 16,320 compare points, all in the complex multipliers,
rest on 20,000 random cycles rather than a proof. Of the mutants, survivor 3
(a constant bit in the generator's rounding) changes no output, since a
bias of 4 is under the 450 gap to the nearest rounding point. Survivors 92
and 93 (register-file write and load hits) stay listed as weaknesses of the
testbench.
