.. ============================================================================
.. run07_clock_tree.rst
.. Clock tree trials on the run 5 placement
.. ============================================================================

========================================
Run 7: clock tree on the run 5 placement
========================================

Run 7 took a copy of the run 5 placed database into a work area of its own
and built the clock tree with the stock ORFS step, both corners loaded
(SS and FF libraries, the memories' typical view in both), the clock wires
estimated on M5 and a BUFx12f tree. The memories' clock pins were taken
off the clock net before the tree and joined to the nearest leaf of the
register tree after it. The stage then read the flow SDC again, so that the
port budgets count from the mean arrival, and repaired setup and hold.

1 AXI clock gate
================

The first build delayed the branch below the AXI clock gate by 25 delay
buffers. The tree builder finds no path through the generated clock on the
gate's output (CTS-0179 on every ``u_axil_registers`` flop), and hold
repair then stalled on that branch::

    0.00    0.00   clock axi_clk (rise edge)
   16.81  426.21 ^ delaybuf_17_clk/Y (BUFx12f_ASAP7_75t_L)
   27.86  659.91 ^ u_axi_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
         -490.21   slack (VIOLATED)

The run was stopped after 4,694 hold buffers with the worst hold slack
unchanged at -477 ps. ``axi_clk`` is now deleted before the build and
created again when the SDC is read after it, so the gate is balanced like
the 179 others.

2 Hold buffers
==============

The second build stopped in hold repair at the buffer limit (RSZ-0060,
6,930 buffers, hold TNS still -33 ns). The platform's ``*xp*`` pattern also
bars the HB delay cells. With those freed for the repair, the third build
closed hold with 5,194 buffers, and setup at +6.7 ps.

3 Global route
==============

Global routing of the third build overflowed after its first pass, and it
was stopped during the extra iterations. Of 6,719 overflowed edge units in
the congestion report, 4,213 lie in one 20 um square of the ordering table
(x = 120 to 140 um, y = 20 to 40 um)::

    violation type: Horizontal congestion
        srcs: net:u_ordering_table.table_entry\[26\].tag_clk net:clknet_0_u_ordering_table.table_entry\[68\].tag_clk ...
        comment: capacity:23 usage:214 overflow:191

Each of the 160 entry gates clocks 14 or 26 flops, and each entry's flops
are spread over the whole table (about 40 by 44 um), since the placer
follows the bit-sliced read and compare logic. The tree builder put the
root and leaf buffers of all 160 subtrees near the table's centre. The
gates now drive their flops directly (the tag gates at ICGx4), and the tree
builder is given every other clock net by name. On the same placement this
left the latencies below, at the slow corner and before repair.

================================  ==============  ==============
Branch                            Stock subtrees  Direct gates
================================  ==============  ==============
Free registers, mean              392 ps          314 ps
Ordering table key flops, mean    404 ps          289 ps
Ordering table tag flops, mean    362 ps          306 ps
Set pipeline, read row, mean      372 ps          393 ps
Pass-through stage 2, mean        320 ps          366 ps
Delay buffers inserted            52              3
================================  ==============  ==============

A buffered trunk from the ``clk`` pin (north-east corner) to the centre of
the core was also tried, because the tree builder leaves that 140 um wire
out of its balancing. It raised the latency to about 540 ps and the hold
TNS before repair from -88 ns to -141 ns, and was dropped.

4 Not checked
=============

The changed tree was not routed in this work area. The flow run on the
handed-over placement (run 8) is the first with it.
