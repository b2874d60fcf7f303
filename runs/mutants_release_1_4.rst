Mutants of the cosine and sine generator
========================================

The cosine and sine generator (Baryte-CNR specification, Cosine and sine
generator) corrects each coarse value with the other one times the fine
angle ``d = 201 f``. The RTL rounds that correction on the magnitude, as
``(product + 2^20) >> 21`` with the 29-bit product of a 15-bit table
magnitude and ``d``. ``cosine_correction`` is the correction rounded from
the cosine magnitude, and it goes into the sine output. Two mutants of this
arithmetic survive every testbench:

.. table:: Surviving generator mutants

   ===========  ======  ==============================================  =========================================
   Draw         Number  Change                                          Instance
   ===========  ======  ==============================================  =========================================
   Engine, all  2       ``cnr_cossin.sv`` line 106: bias of             ``u_coefficient.g_generator[2]``
                        ``cosine_correction`` made 2^20 + 4
   Top, all     14      ``cnr_pkg.sv`` line 19: lower clamp of          ``engines[0]``, ``g_generator[2]``,
                        ``saturate16`` returns 0, not -32768            ``cosine``
   ===========  ======  ==============================================  =========================================

The rotation can give a generator any 16-bit phase, so every phase that
the generator can take was searched. ``make generator-search`` runs the
search, which you can repeat at any commit.

Search
------

``model/generator_search.py`` forms both sums of the generator before
saturation for all 65,536 phases, with the rounding bias as a parameter.
Saturated, its sums equal the model's ``gen(p)`` at every phase. The
harness ``tests/cossin/cnr_cossin_sweep_tb.sv`` runs every phase through
``cnr_cossin`` in the simulator, prints both outputs and both sums, and is
built on the RTL and on scratch copies in the build folder that carry one
mutated constant each. The RTL matches the model at all 65,536 phases, sums
included.

Mutant 2 changes an output only where a product lies less than 4 below its
rounding point (remainder modulo 2^21 from 2^20 - 4 to 2^20 - 1). The 257
table values and 64 fine steps never give one. The nearest is 19,357 x 201
x 38, whose remainder lies 450 below the rounding point, so a bias raised
by less than 450 changes nothing::

   cosine_correction bias 2^20 + 4: 0 phases change the output
     nearest correction product lies 450 below its rounding point
   reading the RTL sweep .../generator_search/bias_4.log (bias 4)
     0 phases change the output, the model predicts 0

Mutant 14 inverts bit 15 of the value that the lower clamp returns, so a
sum below -32,768 would give 0. The least sum is -32,767 for both outputs,
in the model and in the RTL. It is reached at 64 phases from a coarse value
of -32,767 with no correction, and at 63 more from -32,766 and -32,765 with
corrections of 1 and 2::

   least cosine -32767, least sine -32767 before saturation
     0 phases fall below -32768
   reading the RTL sweep .../generator_search/clamp_0.log (clamp 0)
     0 phases change the output, the model predicts 0

Neither mutant changes the generator's output for any input, so no case
can catch either of them, and no case was added. The sign-off command's
prover does not decide either of them in the minute that it allows, so
both stay survivors of their draws.

Where generator 2 is used
~~~~~~~~~~~~~~~~~~~~~~~~~

Generator 2 of an engine serves output lane 2 of the butterfly. In the
rotation, which the reordering stage of the forward transform of pass 2
applies, lane 2 takes its phase from word ``4 + pair`` of the phase buffer,
lane ``reorder_pair(step)[3:2]``. Over the eight steps that covers
``k2 = 16 .. 23``, so generator 2 rotates bins ``k1 + 32 k2`` from 512 to
767 of every row, at the phase ``-theta``. Engine 0 runs the rows with
``k1 mod 4`` of 0 or 1. The twiddles that generator 2 gives elsewhere have
``f = 0`` and a zero product. This was read from ``cnr_coefficient.sv`` and
``cnr_phase_buffer.sv`` and was not probed in a run, since no phase can
show either mutant there.

Self-test
~~~~~~~~~

The search must see a change that it can reach. A bias of 2^20 + 512 moves
the sine at 8 phases (0x0de9, 0x2666, 0x59e6, 0x7269 and their copies in
quadrants 2 and 3), and the RTL copy with that bias changes exactly those 8.
A model copy whose table is scaled to 32,800 reaches the clamp, and the
search reports it. Run on that copy alone (``--model``), the search exits
with status 1::

   least cosine -32800, least sine -32800 before saturation
     1832 phases fall below -32768
   GENERATOR SEARCH FAIL: 1832 phases fall below -32768 (0x7e38, ...), so a case can now reach the lower clamp

Given the RTL copy with the bias of 2^20 + 512 in place of the one with 2^20
+ 4, the comparison also fails, naming the 8 phases that changed against
none predicted.

``make generator-search`` runs the search on the RTL and the three copies,
then this self-test, and fails on any other result. It takes about 3
seconds.

Sign-off figures
----------------

The function checks were run at both levels on commit 604f597, whose RTL,
testbenches, cases and design files are those of 2c25409::

   signoff run signoff/cnr_engine.toml --only lock,design,bench,mutants
   signoff run signoff/cnr_top.toml --only lock,design,bench,mutants

Lock, design, bench and mutants passed at both levels. The same runs on the
working tree of 2c25409 (engine) and 0d9e805 (top) gave the same figures.

.. table:: Mutant figures, commit 604f597

   ==================================  ==================  ====================
   Figure                              Both testbenches    Top-level testbench
   ==================================  ==================  ====================
   Engine mutants, all (bar 85%)       29 of 30, 96.7%     29 of 30, 96.7%
   Engine mutants, control (bar 70%)   18 of 20, 90.0%     14 of 20, 70.0%
   Top mutants, all (bar 85%)          29 of 30, 96.7%     the same
   Top mutants, control (bar 70%)      20 of 20, 100%      the same
   ==================================  ==================  ====================

The engine's survivors are mutant 2 of all and 92 and 93 of control, and
the prover showed mutants 1 and 107 to be equivalent. The top's only
survivor is mutant 14. Its draw of all has mutants 4, 18 and 25 proved
equivalent and mutant 19 set aside, and its control draw is caught 20 of
20. The search adds no case, so these figures stand as they were at the
branch's base, and each level has one survivor in its draw of all that no
test can catch.

Draw on the patched copy of release 1.4
---------------------------------------

The ECO's configuration (``signoff/cnr_top_eco.toml``) draws the top's
mutants from the patched copy, with its cases and its run on
``table_state``, and ``signoff run signoff/cnr_engine.toml -D
engine_design=build/cnr_top_eco/cnr_engine.json`` draws the engine's
against the same cases. The top's draw in run T27 and its release run T28
gave 29 of 30 (survivor 14) and 20 of 20. The engine's draw against the
patched cases, run with ``--only lock,design,bench,mutants`` on the final
patch, gave 29 of 30 (survivor 2) and 18 of 20, 14 of 20 (70.0%) by the
top-level testbench alone, with survivors 92 and 93, the figures of the
table above. No mutant of either
draw falls in the change's logic (``table_loaded`` and the gated
rotation flag), so there is no new survivor there. Hand-made mutants of
that logic in scratch copies (the register held at 1, its reset lost, and
set by any table write) each fail the ``table_state`` run, and
``ram_mask[2]`` in place of ``ram_mask[3]`` is equivalent, since the two
bits are always equal.

Not run
-------

Coverage, gate-level simulation and the layout checks were not run. The
sweep harness drives ``cnr_cossin`` alone, with ``scan_en`` low and one
phase a cycle. The mapping of generator 2 to bins rests on reading the RTL
and was not probed in a run.
