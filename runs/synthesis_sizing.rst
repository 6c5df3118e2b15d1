.. ============================================================================
.. synthesis_sizing.rst
.. Cell count at the first synthesis and ORDER_DEPTH
.. ============================================================================

=====================================
Synthesis: cell count and ORDER_DEPTH
=====================================

1 Result
========

The first synthesis of the full RTL, with ``make synth`` at ORDER_DEPTH 64
(LVT base with SLVT, no adder map, DFFHQx4 barred), gave the counts below
from ``reports/.../synth_cells.rpt``. The second column is the synthesis of
run 3 after ORDER_DEPTH was set to 80.

==============  ==============  ==============
Figure          ORDER_DEPTH 64  ORDER_DEPTH 80
==============  ==============  ==============
Cells           24,486          26,525
Flip-flops      7,447           8,139
Buffers         1,558           1,645
Inverters       2,822           2,967
Clock gates     148             180
Macros          10              10
==============  ==============  ==============

2 Decision
==========

The plan expected about 50,000 cells. The ordering table is the part that
grows with ORDER_DEPTH, at about 100 cells and 34 flip-flops an entry (6,391
cells at 64 entries in a hierarchical map), so no legal depth comes near the
planned size. ORDER_DEPTH is set to 80, the largest value the architecture
accepts and the one nearest 50,000 cells. No logic was added to reach a
size. The plan's estimate assumed about 5.9 cells per flip-flop, and this
design maps to 3.3.

3 Not checked
=============

The count after placement, the clock tree and hold repair is in the run table.
