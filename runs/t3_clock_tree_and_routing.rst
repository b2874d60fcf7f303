T3: clock tree and routing of both levels
=========================================

Both levels were taken from placement through the clock tree, routing, the
ECO stage and the GDS merge. Each stage prints one line of figures, which the
table below repeats (slack in ns, flow's own extraction, slow corner for
setup and fast for hold).

.. table:: Stage figures (run T3)

   ==================  ==========  =========  ========  ===========  ============
   Level and stage     Setup slow  Hold fast  Overflow  Router DRC   Area (um2)
   ==================  ==========  =========  ========  ===========  ============
   engine, tree        +0.84       +0.05      n/a       n/a          797,510
   engine, routed      +0.75       +0.02      0         0            798,376
   top, tree           -1.52       +0.05      n/a       n/a          310,999
   top, routed         -0.31       +0.03      5         148          314,341
   ==================  ==========  =========  ========  ===========  ============

Wire estimates
--------------

The placement estimates gave about 0.08 fF/um of wire, while the routed wires
extract to 0.16 to 0.17 fF/um. At the top this made paths lose up to 2 ns
between estimate and extraction. From the clock tree on, the flow now uses
the extracted figures per micron, and repair keeps 0.2 ns of setup margin at
the tree and 0.4 ns in the ECO stage, because sign-off extracts the slow
corner with about 12% more capacitance than the flow.

Early macro clock
-----------------

After the register tree is built, the SRAMs' clock pins get a branch of their
own from the clock port. That branch alone reaches them in about 0.8 ns, and
the registers in about 1.8 ns, so four buffers are added at the head of the
register tree until the SRAMs lead by 1.5 ns. After extraction the lead is
1.48 ns at the slow corner and 0.62 ns at the fast corner, and the bank read
paths keep +0.67 ns of setup.

Scan enable in the layout flow
------------------------------

The top's worst path ran from ``scan_en`` into the engines' ``scan_en``
pins::

   3.08    5.44 ^ input external delay
   0.52    7.05 ^ scan_en_buffer_0_0/X (sg13g2_buf_2)
  -1.58    6.72   library setup time
          -0.41   slack (VIOLATED)

The layout flow times the functional clock with ``scan_en`` free so that
repair sees the shift paths, which times ``scan_en`` at 7.69 ns, a case that
neither sign-off mode has (``scan_en`` is held at 0 in functional mode and
timed at 40 ns in shift mode). The miss also made repair stop early on other
paths. The top's constraints now give the scan ports five cycles of setup in
the layout flow only (run T5 shows the result).

Router violations
-----------------

All 148 of the top's router violations lay on the TopMetal1 grid: 97 supply
pins reported as not drawn, 44 stripe ends off the manufacturing grid at the
keep-out's lower edge, and 7 spacing markers between supply pins at the north
edge. Run T5 shows the grid after the fix.
