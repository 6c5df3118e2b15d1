.. ============================================================================
.. run06_setup_repair.rst
.. Setup repair ahead of legalization
.. ============================================================================

==========================================
Run 6: setup repair ahead of legalization
==========================================

Run 6 took the RTL of run 5 and added ``repair_timing -setup`` after
``repair_design`` in the placement stage. Global placement is unchanged
from run 5, as its inputs are.

1 Result
========

The repair found 167 violating endpoints at -59.3 ps, after
``repair_design``, and closed them with four resized cells, two buffers,
one clone and one pin swap::

    [INFO RSZ-0094] Found 167 endpoints with setup violations.
       0* | ... |  -59.299 | ... |  167 | u_set_pipeline.row_merged\[282\]$_DFF_P_/D
    final | ... |    7.376 | ... |    0 | u_set_pipeline.row_merged\[282\]$_DFF_P_/D

Legalization then gave back part of it. The table compares the stage
reports of runs 5 and 6, functional view.

====================  ===================  ===================
Figure                Run 5, detailed      Run 6, detailed
====================  ===================  ===================
WNS                   -80.6 ps             -18.3 ps
TNS                   -8,414.6 ps          -439.8 ps
Violating endpoints   218                  90
Cells                 28,851               28,854
SLVT share            7.3%                 7.3%
====================  ===================  ===================

Every violating endpoint is a ``row_merged`` bit of the merge loop, 16 to
17 cells deep with 11 to 12 logic cells, from ``merge_from_read``.

The flow view at global placement read -183.1 ps. That path is ``scan_en``
to the SE pins, through the buffer tree that the placer's virtual repair
left (one BUFx3 stage alone 386 ps). After ``repair_design`` the flow view
equals the functional view.

2 Congestion
============

The placer's routability estimate was 6.1% of tiles over capacity. One
global route of the placed database was run outside the flow, with the
platform's layer adjustment of 0.25 and without a clock tree (so ``clk``
was routed as a net of 1,830 pins). It took 29 minutes and ended with 191
overflowed edges::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        402190   170240      42.33%       5 /  0 / 18
    M3        555011   271835      48.98%       0 / 17 / 40
    M4        427317   179687      42.05%       5 /  0 / 20
    M5        465112   173454      37.29%       0 /  6 / 24
    M6        351245   109551      31.19%       7 /  0 / 61
    M7        369345    27328       7.40%       2 /  5 / 28

Of the 67 congested places in its report, 36 lie in one 10 um square at
x = 50 to 60 um, y = 30 to 40 um. That is the south mouth of channel 1,
where bitmap B1 (x = 43.8 to 52.1 um) ends 2.3 um below the directory
band and leaves the channel's traffic to the south strip a gap of 6 um
(one place reads capacity 4, usage 17). M6 is used to 31% over the whole
core. Its use over the macro band alone, which the plan puts at 45% of the
free tracks, was not measured.

3 Not checked
=============

No clock tree, detailed routing or hold analysis.
