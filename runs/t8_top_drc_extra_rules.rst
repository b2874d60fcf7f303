T8: DRC of the top with the kit's extra rules
=============================================

The top's sign-off configuration leaves the kit's extra DRC rules out, as a
release of over 10,000 cells does, because on this die they take most of an
hour. They were run once, outside CI and in the background, with a
configuration that differs from the top's only in that setting::

   signoff run signoff/cnr_top_drc.toml --only drc --out build/signoff/cnr_top_drc

The run read the top's GDS built at commit d7c3eb0, after the antenna repair
of run T7. Its routed DEF (SHA-256 ``91156d5d...``) is the same file that the
clean build of run T9 produced, so the layout checked is the final one. The
engine's GDS differs from T9's only in the date that the merge writes into
its header.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2798 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
                 RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules

.. table:: Top DRC on the same layout

   ============================  ======================  ======================
   Figure                        Main rules (T9)         Main and extra (T8)
   ============================  ======================  ======================
   KLayout rules run             590                     862
   Markers                       0                       0
   GDS against the database      same                    same
   Time of the check             502 s                   2,798 s
   ============================  ======================  ======================

No marker needed a fix. The SRAMs are the kit's cells and were checked only
at their edges, and density was not checked, since the block carries no
fill of its own.
