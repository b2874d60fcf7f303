Runs
====

Every run below was made from a clean checkout at the commit named, with
``make ci`` unless the record says otherwise. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.23 ns of setup uncertainty; before
the clock tree it is taken with ideal clocks. Area is the standard-cell area
placed at the level, without macros and filler.

.. table:: Runs

   ======  ========  ===========  ==========  ========  ========  ==========  =========  ==========  ============
   Run     Commit    Level        Stage       WNS (ns)  TNS (ns)  Hold (ns)   Overflow   DRC         Area (um2)
   ======  ========  ===========  ==========  ========  ========  ==========  =========  ==========  ============
   T1      7d275d7   cnr_engine   synthesis   -1.00     -250.4    not run     n/a        n/a         685,566
   T1      7d275d7   cnr_top      synthesis   not run   not run   not run     n/a        n/a         212,270
   T2      7d275d7   cnr_engine   placement   +1.04     0         not run     not run    not run     781,500
   T2      7d275d7   cnr_top      placement   +0.86     0         not run     not run    not run     318,981
   ======  ========  ===========  ==========  ========  ========  ==========  =========  ==========  ============

Synthesis slack is the synthesis tool's estimate with wires by fan-out,
before any repair. Records of the runs that decided something:

- ``t1_first_synthesis.rst``: cell counts of both levels and the engine
  count.
- ``t2_trial_placement.rst``: both levels placed on the designed floorplan,
  the outline at 62%, and the SRAM read paths.
