.. ============================================================================
.. run16_full_pass.rst
.. Second full pass with per-way row selects
.. ============================================================================

=====================================================
Run 16: second full pass
=====================================================

Run 16 rebuilds the block from an empty build folder with the per-way row
selects of commit 3257918 and the flow changes of commits 177ce95 and
12aa99d: the layer capacitance and margins of run 15, the memory clock
buffers, the shared port register search, the scan reorder and the gate
balance. Every stage ran at 8 threads with ``make place``, ``make
global-route`` and ``make route``.

1 Synthesis and placement
=========================

Synthesis gave 26,465 cells with 8,184 flip-flops, 48 of them the row
selects. The core stays at the frozen 162.648 by 130.140 um, in which the
netlist starts at 51.98%. The first global placement diverged at iteration
1,170 with the stock step bound::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.
    Consider re-running with a smaller max_phi_cof value.

With ``MAX_PLACE_STEP_COEF`` at 1.03 it finished with 13.3% routability
inflation. Detailed placement left 28,330 cells, 5.6% of them SLVT, and
+128.5 ps of setup slack on the placer's estimate, whose worst path starts
at ``dst_ready``. The worst merge-loop path, from ``select[3].from_read``,
had +136.1 ps.

2 Clock tree
============

The first tree was built with the new ``post_cts.tcl`` alone. Hold repair
after it ended 16 ps short of its margin on an AXI4-Lite scan input, and
hold repair at global route stood at -94 ps on ``row_merged[154]`` for
over 100 rounds. That path starts at ``merge_way[4]`` on a free leaf and
ends on the merged row, whose gate's registers arrived 46 ps after the
mean at SS. Its setup paths end there as well, so no hold buffer could be
placed without breaking setup. The run was stopped there.

``clock_balance.tcl`` then moved the late gates up the tree before any
other step::

    clock_balance: round 1, u_passthrough.u_stage2_gate.u_cell up from clknet_leaf_3_clk, 48.4 ps late
    clock_balance: round 1, u_set_pipeline.u_merged_row_gate.u_cell up from clknet_leaf_0_clk, 45.6 ps late
    clock_balance: round 1, u_set_pipeline.u_read_row_gate.u_cell up from clknet_leaf_45_clk, 73.1 ps late
    clock_balance: round 1, u_set_pipeline.u_write_row_gate.u_cell up from clknet_leaf_45_clk, 69.2 ps late
    clock_balance: round 2, u_set_pipeline.u_merged_row_gate.u_cell up from clknet_2_2_0_clk, 25.5 ps late
    clock_balance: round 3, u_set_pipeline.u_merged_row_gate.u_cell back down, 39.1 ps early
    clock_balance: 4 gate moves kept

The three row gates could not come closer than 25 to 30 ps in whole tree
levels. The scan chains were then reordered and the port registers
measured::

    scan_reorder: 8184 flops in 16 chains, leaf changes between neighbours 6211 before and 2153 after, 7 chains with new ends
    post_cts: round 1, port registers from 59.5 ps before to 54.9 ps after the mean, 13 leaf nets to delay, 375 registers late
    post_cts: round 2, port registers from 38.6 ps before to 54.6 ps after the mean, 0 leaf nets to delay, 361 registers late

Hold repair after the tree met its 16 ps margin with 5,069 buffers.

3 Global route
==============

Global route left no overflow, with M6 at 33.8% and 490,662 um of wire.
Repair at global route met setup at +48.5 ps on the flow's view (margin 45
ps) and hold at its margin with 935 more buffers. A view of the same
estimate with sign-off's libraries, ``constraints/func.sdc`` and one
corner a session gave +35.2 ps setup at SS, worst from
``select[15].from_merged`` to ``row_merged[41]``, and -8.6 ps hold at FF on
19 input-port endpoints of the host write skid buffer.

The hold buffers at global route are counted below by what they feed, for
run 11 (hold margin 5 ps) and run 16 (16 ps), by a script in the build
folder that follows each buffer's output through buffers to the pin it
feeds. A buffer that feeds logic before a register counts as functional.
The scan share fell from 63% to 41% with a hold margin three times as
large. The buffers on memory inputs rose from 132 to 480, and their cause
was not examined.

===================  ========  ========
Hold buffers         Run 11    Run 16
===================  ========  ========
Scan inputs (SI)     3,944     2,579
Functional           2,177     3,175
Memory inputs        132       480
All                  6,253     6,234
===================  ========  ========
