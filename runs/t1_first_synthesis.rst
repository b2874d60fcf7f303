T1: first synthesis and the engine count
========================================

Both levels were synthesized at full size from the complete RTL, with every
register kept under its RTL name and the engine a black box at the top.

.. table:: Synthesized cells (run T1)

   ===========  ==========  ============  ==========  ===========  ============
   Level        All cells   Logic cells   Registers   Clock gates  Area (um2)
   ===========  ==========  ============  ==========  ===========  ============
   cnr_engine   49,069      46,474        5,408       105          685,566
   cnr_top      12,879      12,291        2,372       64           212,270
   ===========  ==========  ============  ==========  ===========  ============

Logic cells leave out buffers and ties. With two engines the block holds
2 x 49,069 + 12,879 = 111,017 synthesized cells, against 160,000 or so with
three. Two engines therefore come nearer the planned 110,000 placed cells,
and ``ENGINES`` stays at 2. One engine is excluded because it cannot sustain
the decimated ADC rate (the testbench measures 1,636 cycles a block with two
engines, and a single engine needs about 3,580).

The engine is 17% over the plan's 42,000 cells. Most of the excess is in the
four complex multipliers (about 18,900 cells) and the four cosine and sine
generators (about 12,500), which the rotation stage needs, since it takes
four arbitrary phases a cycle. The register file came in at about 10,000
cells against the plan's 15,000, because it is built as four banks of
sixteen entries. The top's own logic is about half the plan's 25,000 cells.
Both levels stay well inside 1.5 times the locked planned sizes.

Synthesis estimated the engine at -1.00 ns before any repair, with wires by
fan-out, on paths inside the complex multiplier. Placement and repair
removed it (run T2).
