T31: both levels laid out at 150 MHz
====================================

Attempt 1 at the 150 MHz grade. The sources held release 1.4's RTL, and
the constraints took the grade from ``CNR_GRADE``, so synthesis and every
layout stage ran at 6.666 ns with nothing else changed. The runs were made
in a working build, one level at a time on 8 threads, and each stage's
figures are the flow's own (slow corner, flow extraction). Run T32
built the same settings from a clean checkout and signed them off.

Engine
------

The engine's flow met 6.666 ns on its first run, in 8 minutes from
synthesis to the repaired routed database.

.. table:: Engine stages at 150 MHz (flow figures)

   ============  ==========  ==========  ============  ========  ======
   Stage         Setup slow  Hold slow   Hold fast     Overflow  Router
   ============  ==========  ==========  ============  ========  ======
   cts           +0.427      +0.214      +0.051        n/a       n/a
   global route  -0.174      +0.169      +0.012        2         n/a
   route         +0.260      +0.176      +0.028        2         0
   eco           +0.323      +0.176      +0.028        2         0
   ============  ==========  ==========  ============  ========  ======

Synthesis at the shorter period mapped the multipliers into faster cells,
so the classes that missed in run T30 because of logic depth now meet. The
path classes of the routed engine, from ``make path-classes`` on the flow's
parasitics at 6.666 ns:

.. table:: Engine, worst path of each class, before (T30) and after

   =============  =========  =========  ==============  ==============
   Class          T30 (ns)   T31 (ns)   Logic, T30/T31  Data ns, T30/T31
   =============  =========  =========  ==============  ==============
   regfile_read   +3.384     +3.363     5 / 5           2.522 / 2.485
   butterfly      -0.135     +0.348     28 / 35         6.169 / 5.658
   coefficient    -0.178     +0.339     25 / 26         6.194 / 5.688
   generator      -0.102     +0.350     29 / 25         6.149 / 5.596
   write_back     +0.458     +1.061     4 / 5           5.565 / 4.879
   clock_gate     -0.067     +0.453     4 / 6           5.575 / 5.157
   store_lane     -0.040     +0.372     9 / 10          5.899 / 5.608
   =============  =========  =========  ==============  ==============

The wire share stays under 3.5% in every class, and the clock gates still
take their clock 0.66 ns before the port register that launches into them.
The repair of the routed engine stopped at +0.323 ns, below its 0.4 ns
aim, with the store lane's read of the register file worst (an
``sg13g2_or2_1`` that drives 0.15 pF of wire to the port register on the
north edge). The repair reported that it stopped because one percent of
the period was worth more than three percent of area. A try that priced
area lower (``set_opt_config -area_per_period 10`` in the ECO stage) ended
at the same +0.323 ns with the same 40 cells resized, so it was taken
back. At sign-off the same path has +0.240 ns (run T32).

Top
---

The top's first run at 150 MHz stopped at global routing with 14 tracks of
overflow, over the stage's limit of 10. The overflow lay in ten gcells at
engine 0's north-west corner (x = 165 to 202 um, y = 1,022 to 1,044 um)
and four at the south end of the channel west of transpose bank 3. At the
corner, every wire from the west strip (dechirp, input port, the dechirp's
clock gates and the scan enable) that goes to the band or to the switch
strip turns round the engine. Release 1.4's layout had 5 tracks over at
the same corner.

.. table:: Tries on the top's global route

   ==========================================================  ========  =================================
   Change                                                      Overflow  Outcome
   ==========================================================  ========  =================================
   None (first run)                                            14        Stage stopped
   Routability-driven global placement                         14        No change: the placer already
                                                                         ran its routability passes, and
                                                                         the placement was byte-identical
   Hard placement blockage of 30 um beside the corner          12        Cells out of the corner, wires
                                                                         still there, stage stopped
   Same, with Metal2's adjustment lowered inside the blockage  17        The region adjustment cuts
                                                                         capacity further rather than
                                                                         giving it back, stage stopped
   Metal2 adjustment 0.5 at the top (0.65 before)              5         Routed with no violation
   ==========================================================  ========  =================================

The last change stays (``flow/cnr_top/settings.tcl``). The adjustment holds
Metal2 back for pin access, which the top's rows, 24% full, need much less
than the engine's at 80%. The blockage and region adjustment were taken
back. The 5 tracks that remain are one or two over in four gcells at the
same corner, and the detailed router cleared them.

.. table:: Top stages at 150 MHz, final settings (flow figures)

   ============  ==========  ==========  ============  ========  ======
   Stage         Setup slow  Hold slow   Hold fast     Overflow  Router
   ============  ==========  ==========  ============  ========  ======
   cts           +0.478      +0.276      +0.051        n/a       n/a
   global route  -0.260      +0.177      -0.094        5         n/a
   route         +0.471      +0.233      +0.038        5         0
   eco           +0.471      +0.233      +0.038        5         0
   ============  ==========  ==========  ============  ========  ======

The sign-off command's slack and clock checks on these layouts gave
+0.518 ns setup and +0.064 ns hold at the top at 150 MHz, +1.542 ns at
130 MHz, and +0.240 ns at the engine at 150 MHz (runs of ``--only
slack,electrical,clocks`` in the working build). No RTL change was needed,
so attempts 2 and 3 were not made.

Not run here
------------

The whole sign-off, the project's checks and the hand-off views were run
in T32 from a clean checkout, not in this working build.
