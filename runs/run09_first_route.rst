.. ============================================================================
.. run09_first_route.rst
.. First routed block and sign-off run
.. ============================================================================

==========================================
Run 9: first routed block and sign-off run
==========================================

Run 9 took the RTL of run 6 and the bitmap positions of run 8 with two
changes ahead of placement: the scan stitch now removes the tie-driven
buffer on each ``scan_out`` port, and the grid has M9 pairs every 10.8 um
and M6 pairs every 4.32 um over the macros. ``make floorplan place`` and
``make cts`` built it up to the tree with the settings of run 7. Global routing, detailed routing and finishing
were then run with the ORFS steps directly on ``4_cts.odb``, because
``pdn.tcl`` gained M7 straps over the macros during the run and the stamps
asked for a new floorplan. This database therefore has no M7 straps over
the macros.

1 Clock tree
============

With the ordering table's gates driving their flops directly, the tree
builder inserted 4 delay buffers. Repair after the tree found no setup
violation and closed hold with 4,967 buffers, HB delay cells included::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 4283 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4967 hold buffers.
    worst slack max 28.1
    worst slack min -3.0

The project's clock report on ``4_cts.odb`` (placement parasitics) read an
insertion of 287 to 472 ps at the slow corner and 195 to 353 ps at the fast
one. It failed three interfaces on the 62.5 ps window around the mean::

    interface clock     count      min     mean      max     skew   offset   window  result
    hw        clk          94    305.2    335.7    367.0     61.7     66.1     62.5  FAIL
    hr        clk          94    305.3    333.7    363.0     57.7     66.0     62.5  FAIL
    dma_out   clk         577    236.0    325.6    335.2     99.2     66.0     62.5  FAIL   (fast)

2 Global route
==============

With the platform's derate of 0.25 on every layer, 52 overflowed edges
were left after 15 extra passes, all at the south mouth of channel 1
(x = 51 to 60 um, y = 32 to 42 um). That run was stopped. With M4 to M7
derated by 0.10, M3 by 0.20 and M2 by 0.25 the overflow was gone after six
passes (``runs/route_congestion.txt``). M6, which carries the pass-through
bus over the macros, was used to 34.8%.

Repair at global route took setup from -141.1 ps (66 endpoints, the merge
loop) to +2.8 ps, and closed 1,595 hold endpoints with 950 buffers. The
hold repair alone took 943 s, since the HB cells are barred again in that
step.
