T2: trial placement of both levels
==================================

Both levels were placed at full size on the designed floorplans, with scan
flops swapped in and stitched, the clock gates in, 5% derates and 0.23 ns of
setup uncertainty, with ideal clocks.

.. table:: Placed results (run T2)

   ===========  ==============  ========  ========  ============  ===========
   Level        Outline (um)    WNS (ns)  TNS (ns)  Cells (um2)   Utilization
   ===========  ==============  ========  ========  ============  ===========
   cnr_engine   1100 x 1002     +1.04     0         781,500       74%
   cnr_top      2773 x 1981     +0.86     0         318,981       62.0%
   ===========  ==============  ========  ========  ============  ===========

The engine's utilization is over its own outline. The top's is as the
specification defines it: the placed cells of the top and of both engines,
plus the SRAMs, over the core outside the keep-out.

Outline
-------

With the areas of the synthesized netlists, 62% gave a die 2,641 um wide,
but the band of eight turned banks with four channels of 100 um needs at
least 2,758 um west of and including the keep-out. The utilization is held
on the placed design, so the outline is now sized from the placed cell areas
(321,000 um2 at the top and 780,430 um2 an engine), which gives a die of
2,773 x 1,981 um with a keep-out of 555 um and channels of 103 um. The gaps
behind the bank pairs and beside the keep-out went from 20 to 10 um. The
placement measured 61.97% with its own top cells.

SRAM reads
----------

With the macro clock modelled 1.5 ns early, the bank read paths keep
1.45 ns of slack and the phase table's 3.07 ns. The worst bank path::

   -1.50   -1.50   clock network delay (ideal)
    6.93    5.43 ^ xpose_banks[1].u_xpose_bank.u_macro/B_DOUT[12]
    0.22    5.65 ^ rebuffer4713/X (sg13g2_buf_2)
            5.65   data arrival time

Without the early branch the same path would miss by about 0.05 ns, which
confirms the early macro clock that the specification calls for. The tree
that builds it comes with the clock-tree stage.

Worst paths
-----------

At the top the worst path runs from the dechirp's delay stage into its
complex multiplier (+0.86 ns). In the engine it runs from a cosine and sine
generator into a multiplier (+1.04 ns).

Not run
-------

Hold, global routing, the clock tree and the fast corner were not part of
this run.
