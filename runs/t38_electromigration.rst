T38: electromigration analysis on the layouts of release 1.5
============================================================

Run T38 was the first electromigration analysis of both levels at both
grades. It ran in a working build on the routed databases and sign-off runs
of run T35, with the scripts of commits d236d81 to 06cc325, and decided how
the instance currents are taken and how the solver's resistors are matched
to the layout. Its figures equal those of run T39, which the integration
notes give.

Instance power
--------------

The layout tool's grid solver takes each instance's power from its own
timer. With the workload's activity, the routed engine at 150 MHz and the
typical SPEF of run T35, that power came out 14% below the sign-off power
check's. The same Tcl, with the same DEF, SPEF, Liberty and activity, gave
OpenROAD's figure within 0.1% of sign-off's. The whole shortfall is the
flip-flops' internal power.

.. table:: Engine at 150 MHz, typical corner, same inputs

   ===========================================  ==========  ==========  ==========
   Timer and cell Liberty                       Internal    Switching   Total
   ===========================================  ==========  ==========  ==========
   Sign-off power check, flow platform's copy   25.00 mW    16.56 mW    41.57 mW
   OpenROAD, flow platform's copy               25.0 mW     16.5 mW     41.5 mW
   Layout tool, flow platform's copy            19.0 mW     16.5 mW     35.5 mW
   Layout tool, kit's Liberty                   19.1 mW     16.6 mW     35.7 mW
   OpenROAD, kit's Liberty                      25.0 mW     17.4 mW     42.5 mW
   ===========================================  ==========  ==========  ==========

A typical flop, ``u_sequencer.load_count[0]$_DFF_P_``, read 13.0 uW of
internal power in the sign-off check and 9.4 uW in the layout tool, with the
same pin activities (clock 3.0e8 and Q 1.5e8 transitions a second). Ideal
against propagated clocks, and reading the constraints or not, moved
neither figure. The analysis therefore takes each instance's power from
OpenROAD with the kit's Liberty, the largest of the five, and gives it to
the solver instance by instance.

Matching the solver to the layout
---------------------------------

The solver writes each resistor with its two nodes. Three kinds of
resistor at first matched no shape of the grid, and each failed the check:

- A via's two nodes need not lie in its array. A TopVia1 resistor at the
  top ran from (182.175, 1317.485) on Metal5 to (180.140, 1316.645) on
  TopMetal1, outside the array's box from x = 180.89. An array that holds
  either node now takes the resistor.
- Metal1 to Metal4 pieces inside an SRAM's supply pins, which are no wires
  of the top. The supply pins of every macro are now written with the
  grid's shapes.
- Metal5 pieces inside a via stack from an SRAM's Metal4 pin to TopMetal1,
  where no Metal5 wire lies. The metal of a via array now counts as a shape
  of both its layers.

A piece is judged at the narrowest shape that holds it. An array that the
solver splits into several resistors (the engine's 24-cut Via4 arrays, 798
resistors for 399 arrays on VDD) is judged on their summed current over its
cuts.

The first screen of the nets with a rising edge a cycle on every net still
read the workload's activity wherever it had one, so it repeated the
workload's figures. Commit 06cc325 reads no activity for that screen, and
the scan enable tree then binds (27.1% at the top at 150 MHz).

Not run in T38
--------------

The engine's feeds came from the top's database of T35. No layout was
changed. The nets' screen has no RMS or self-heating check.
