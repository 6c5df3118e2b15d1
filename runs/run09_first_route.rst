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
the macros, and ``make signoff`` was not used for it.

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
one. It failed three interfaces on the 62.5 ps window around the mean at
the slow corner::

    interface clock     count      min     mean      max     skew   offset   window  result
    hw        clk          94    305.2    335.7    367.0     61.7     66.1     62.5  FAIL
    hr        clk          94    305.3    333.7    363.0     57.7     66.0     62.5  FAIL
    dma_out   clk         577    342.6    436.3    445.3    102.7     74.1     62.5  FAIL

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

3 Detailed route
================

Detailed routing of ``5_1_grt.odb`` with eight threads took 29 minutes for
its first pass and left 14,686 violations::

    [INFO DRT-0199]   Number of violations = 14686.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 14686 violations.

The second pass ran at about 2 minutes per tenth, which would not have left
time for a sign-off run in this session, so routing was stopped there. The
global route database ``base/5_1_grt.odb`` is kept for the next detailed
route. To have a database for a first whole sign-off run, the flow variant
``groute`` took the same database through filling, the final report and the
GDS with ``SKIP_DETAILED_ROUTE = 1``. Its signal nets have global routes
only, and no wires.

4 Sign-off run
==============

``signoff run signoff/snapshot_engine.toml -D variant=groute --record -j 8``
ended in SIGNOFF FAIL, with the results below. Every miss is now listed in
``signoff/pending``, and the same run repeated with those rows ended in
SIGNOFF OPEN.

=============================================  ======================================================
Checks                                         Result
=============================================  ======================================================
lock, design, bench, coverage, mutants, goals  pass
gatesim, equiv, rtl, crossings, size           pass on the final netlist (scan_en held at 0)
placement, macros, grid, drc                   pass
structure                                      fail: 2 constant outputs and 118 unread inputs unlisted
routing, lvs                                   fail: 37,863 of 37,981 signal nets open
timing checks, power, ir                       error: extraction found no routed net
=============================================  ======================================================

The grid passed without the macros' own M7 straps, and the drc deck found
no marker outside the stock rules on 48 of the 238 windows. The figures
written to ``runs/signoff.csv`` come from this unrouted database
(``wire_length_um`` is 0), and must be recorded again from the first routed
one.

The project's own checks on the ``groute`` database gave the results below.

=================  ============================================================
Check              Result
=================  ============================================================
check-floorplan    pass (floorplan database of run 8 for the utilization)
check-withdrawn    pass on the synthesized netlist, the final netlist and GDS
scan-shift         pass, 16 chains of 508 and 509 flops
reset-x            pass on the RTL and on the final netlist, 16 outputs defined
clock-report       fail on 4_cts.odb: hw and hr 66 ps, dma_out 74 ps off the mean
=================  ============================================================

5 Not checked
=============

No timing, power or drop figure was measured after routing, and the
static drop against the 21 mV budget is unknown. The ECO stage and the
hand-off views were written but not run, since both need a routed database
with its SPEF. The grid with M7 straps over the macros has not been built
in this flow.
