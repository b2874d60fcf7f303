Mutants of the release 1.3 RTL
==============================

The power measures of release 1.3 (Baryte-CNR specification, Power) gate
the engine's port, address, write-back and job registers, split the
multipliers' and the register file's write paths, and gate the top's phase
requests. The sign-off command draws its mutants from each expression's
text, so the draw moved where the text changed. Its function checks were
run at both levels on commit b7d4a64::

   signoff run signoff/cnr_engine.toml --only lock,design,bench,coverage,mutants
   signoff run signoff/cnr_top.toml --only lock,design,bench,coverage,mutants

Every check passed. A release leaves the engine's unit testbench out, so
the engine is judged there by the top-level testbench alone, and its
control mutants meet the bar of 70% exactly.

.. table:: Function figures, release 1.3 RTL

   ==================================  ==================  ====================
   Figure                              Both testbenches    Top-level testbench
   ==================================  ==================  ====================
   Engine lines covered                100%                100%
   Engine branches covered             99.2%               98.4%
   Engine mutants, all (bar 85%)       28 of 30, 93.3%     28 of 30, 93.3%
   Engine mutants, control (bar 70%)   17 of 20, 85.0%     14 of 20, 70.0%
   Top lines and branches covered      100%, 98.3%         the same
   Top mutants, all (bar 85%)          26 of 30, 86.7%     the same
   Top mutants, control (bar 70%)      20 of 20            the same
   ==================================  ==================  ====================

Engine control survivors
------------------------

Six control mutants of the engine survive the top-level testbench. Three
of them (94, 106 and 109) are caught by the engine's unit testbench, which
starts jobs sparsely and returns phase words late. None can be caught from
the top, for the reasons below.

.. table:: Survivors of the top-level testbench, engine control draw

   ========  ==========================================  ==================================================
   Mutant    Change                                      Why no test of the top catches it
   ========  ==========================================  ==================================================
   92        ``cnr_regfile.sv`` line 68: write enable    The entry (set 1, position 18) is cleared only
             held at 1 in the write hit of bank 3,       while bank 3's write-back address rests at 12
             entry 12                                    with no write. The address rests where the last
                                                         butterfly of a stage left it, and step 7 leaves
                                                         bank 3 at slot 5, 7, 5 or 1 of its set (first,
                                                         second, last and reordering stage), which in set
                                                         1 is entry 13, 15, 13 or 9. It rests at 12 only
                                                         when a reset cuts a stage. The first job after a
                                                         reset then goes to set 0, whose first write-back
                                                         moves the address 9 cycles before set 1's first
                                                         load.
   93        ``cnr_regfile.sv`` line 70: lane 1's bank   It needs a lane-1 load to entry 4 of another
             compare held at 1 in the load hit of        bank. Lane 1 always loads an odd position, whose
             bank 0, entry 4                             entry is odd, and the top returns each lane's
                                                         entry as the engine named it.
   94, 109   ``cnr_phase_buffer.sv`` line 25: set 1's    Both need a set-0 phase word between set 1's
             word 1 also written with set 0's word 1     words and set 1's rotation. An engine asks for
             (94), and set 1's word 3 written whenever   set 0's next row as set 0's last stage starts,
             the word count is 3 (109)                   and the first word of that row arrives 24 or more
                                                         cycles after set 1's last rotation step.
   106       ``cnr_sequencer.sv`` line 373:              It needs a row's last phase word to arrive after
             ``phase_second`` held at 0                  the engine's next request. The table answers in
                                                         order, eight words back to back and engine 0
                                                         first, so engine 1 has its last word 22 cycles
                                                         after the request, and an engine asks again 24
                                                         or more cycles later.
   107       ``cnr_cmul.sv`` line 40: reset lost on      It changes no output. ``product_valid`` only
             lane 3's ``product_valid``                  enables the result register and drives the unused
                                                         ``valid_out``. Without its reset it can load that
                                                         register once more after a reset, but every
                                                         butterfly loads it again before its write-back,
                                                         and the register file takes the write bus only
                                                         with ``write_enable``.
   ========  ==========================================  ==================================================

The job and phase timing of pass 2 follows from the engines and the
scheduler alone. Input pacing, output readiness and configuration reach
only the start of pass 1, and a reset restarts the control of every unit
from the same state. So every block repeats the same pass-2 timing, and no
case file can change the figures above.

The cycle counts come from probes in a scratch copy of the testbench, and
all eleven runs gave the same counts. The six mutants were also run from
the sign-off command's own mutated build on 48 variants of the ``sweep``
case, whose stream 1 starts 0 to 47 cycles later (one 48-cycle frame)
behind ``DECHIRP_OFFSET`` writes, under ``reset_sweep`` and
``reset_phase``, and on seeds 1 to 12 of the ``table``, ``config``,
``reset``, ``stall`` and ``reset_min`` runs. None of the 936 runs caught a
mutant. No case files were added, and both levels keep their runs.

Not examined
------------

The survivors of the other draws were left as they are. At the engine
these are mutant 2, a constant of ``reorder_pair`` in the write position,
and mutant 3, the bias in ``cnr_cossin.sv`` line 106, which run T10 showed
to change no output. At the top they are mutants 4, 14, 18 and 26. The top
then has no survivor to spare in its draw of all mutants, since 25 of 30
would fall under the bar.

Draw of run T23
---------------

The RTL of run T23 (commit 88d6ff8) differs from b7d4a64 in the packed
register arrays, the multiplier's pass-through register and the spares'
flow, and the sign-off command's prover can now read it. Its engine draw
keeps survivors 92 and 93 and the mutants caught only by the unit
testbench (94, 106, 109 and 110), so the control figure by the top-level
testbench is again 14 of 20 (70.0%). The prover shows mutant 107 and the
``reorder_pair`` constant (mutant 1) to be equivalent. Mutant 2 of all, bit 2
of the cosine generator's rounding constant, survives both testbenches,
since adding 4 to the 2^20 rounding bias changes the 9-bit correction only
for a few products. At the top, mutant 14 (the lower clamp of
``saturate16``) survives as in release 1.1, and the control draw is caught
20 of 20.
