.. ============================================================================
.. run18_eco.rst
.. Routed ECO on run 16
.. ============================================================================

=====================================================
Run 18: routed ECO on run 16
=====================================================

Run 18 is ``make eco`` with ``ECO_SCOPE = full`` on the routed block of
run 16. It changes the grid, the clock leaves and the port registers, and
repairs slew, setup and hold, then routes the touched nets again. Its
database is the one signed off.

1 DRT-1231 on run 11
====================

The ECO on run 11 had stopped twice in the detailed router's first pass
with::

    [ERROR DRT-1231] Pin u_ordering_table.table_entry\[34\].tag\[16\]$_DFF_P_/SE does not have access point

on a flop that no repair had touched and whose pin access was complete
(``#stdCellPinNoAp = 0``). On a routed block the first pass keeps the
existing wires and works in windows of 7 by 7 routing cells (3.99 um).
Run 11 had routed net7449 onto the M2 bar inside the SDFHx1, from 103.729
to 104.747 um, and split that wire at x = 103.740 um, a window edge. Every
access point of the pin lies east of that edge, so the window to the west
held the end of a kept wire on the pin without any of its access points.
A scan of the block found a second such wire, net7475 on
``write_row[468]/SE`` at 123.690 um. Neither the site of padding around new
cells nor the reroute of net7449 alone, the earlier attempts, addressed
this.

``eco.tcl`` now decodes every kept wire, finds the pins that cross a
window edge, and routes again each net whose wire ends on a pin in a
window without one of that pin's access points. On a copy of run 11 it
found exactly net7449 and net7475, and the first routing pass of that ECO
then completed (43 min at 4 threads, 1,860 violations, 1,131 nets routed
again) past the point where both attempts had stopped. That trial was not
routed to the end.

2 Parasitics of the ECO
=======================

The first ECO on run 16 timed the block with an OpenRCX extraction made in
its own session with one process corner. Only the slow corner got it, and
the ECO read +127.3 ps of setup and -36.2 ps of hold where the finish
stage's extraction, timed as sign-off times it, gives +25.9 ps at SS and
-3.0 ps at FF. It then stopped in incremental global routing::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

``eco.tcl`` now reads the finish stage's ``6_final.spef`` for each corner,
before the SDC and again after it, so that the budgets' reference register
is chosen from real arrivals, and ends the incremental route with
``-allow_congestion``, leaving the few full edges to the detailed router.

3 Full scope on run 16
======================

With the finish stage's extraction the ECO read +25.9 ps of setup and
-3.6 ps of hold, as sign-off's view of the routed block does. It made
these changes::

    eco_clock: 17 late port registers moved up the tree
    eco_clock: 2 slow leaves, 2 split
    eco_grid: 632 vias added
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    eco: 0 kept nets reach a pin outside its access windows
    eco: 60 nets to route again

The detailed router's first pass over the whole die took most of the run,
and the route ended with no violation after three passes (469, 91, 85, 0).
Its sign-off, without ``--record`` and stopped once timing was read, found
the block worse than before the ECO::

    fail setup/func/SS: -0.015075 ns (at least 0), u_set_pipeline.select[9].from_merged$_DFF_P_/QN to u_set_pipeline.row_merged[41]$_DFF_P_/D; 2 of 17428 endpoints miss
    fail hold/func/FF: -0.051398 ns (at least 0), scan_in[11] to u_set_pipeline.select[11].from_read$_DFF_P_/SI; 174 of 17425 endpoints miss

The 17 moved registers were the host read skid buffer's, put on the branch
net ``clknet_3_7_0_clk_regs``, and the worst hold path is clocked through
``clkbuf_leaf_53_clk_regs`` below that net, which took 112.9 ps at FF. The
moves answered a 45 ps threshold of ``eco_clock.tcl`` that lies inside the
62.5 ps window, and sign-off of the routed block alone found no port
register outside it. Whether the branch's new route or the split leaves
slowed that leaf was not traced.

4 Run 19: grid alone
====================

Run 19 is the same ECO with ``ECO_SCOPE = grid``, which adds the second M8
and M9 strap pairs and their vias and moves no signal wire, so its timing
is that of the routed block of run 16. It was signed off by ``make
signoff`` at commit aa180ff.

The figures of the routed block of run 16, of the full-scope ECO and of
the grid ECO are compared below, each from sign-off.

=========================  =====================  =====================  =====================
Figure                     Run 16 routed          Run 18 full scope      Run 19 grid
=========================  =====================  =====================  =====================
Setup at SS                +25.9 ps               -15.1 ps, 2 endpoints  +26.6 ps
Hold at FF                 -3.0 ps, 1 endpoint    -51.4 ps, 174          -3.8 ps, 1 endpoint
Liberty slew, SS           22 pins, 333.8 ps      not read               22 pins, 333.6 ps
Clock-pin slew, TT         66.3 ps, 13 pins       not read               66.3 ps, 13 pins
Port registers from mean   47.5 ps                not read               47.7 ps
Static drop VDD / VSS      no straps for sources  not read               1.18% / 2.59%
=========================  =====================  =====================  =====================

Run 19 ended in SIGNOFF OPEN with 25 checks passed and three open: hold at
FF by 3.8 ps on ``rsp_ready`` to ``u_response_queue.count[1]``, the Liberty
slew on the 22 D pins of tag bit 19 in the ordering table's entries, which
one broadcast net drives (333.6 ps at SS), and the clock-pin slew of 13
pins on one AXI4-Lite leaf (66.3 ps at TT). The static drop is 8.24 mV on
VDD and 18.2 mV on VSS. Each miss stands in ``signoff/pending``. A full
scope limited to these three, without the port register moves, was not
run for lack of time; its detailed route walks the whole die in its first
pass and took about an hour on run 16.
