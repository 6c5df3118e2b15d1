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
