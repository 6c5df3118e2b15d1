.. ============================================================================
.. run08_bitmap_position.rst
.. Bitmap macros moved off the mouth of channel 1
.. ============================================================================

===============================================
Run 8: bitmap macros off the mouth of channel 1
===============================================

Run 8 took the RTL of runs 5 and 6 and moved the two bitmap macros to
answer the global route of run 6, whose worst congestion lay at the south
mouth of channel 1 beside bitmap B1. B0 now stands under the first
directory column and B1 under the second, 28 um apart, so the destage
scanner between them fills the mouth of channel 1 and no macro narrows it.

1 Result
========

This run's own ``make place`` reached global placement. The build folder
was shared with a clock tree run at the time, whose own placement wrote
the detailed placement database during this run, so that database does
not belong to run 8 and is not reported here. The table compares global
placement with run 6, functional view.

====================  ===================  ===================
Figure                Run 6                Run 8
====================  ===================  ===================
WNS, global place     -97.8 ps             +109.0 ps
TNS, global place     -14,395.5 ps         0
Overflow estimate     6.05%                4.75%
Cells                 28,221               28,776
====================  ===================  ===================

The flow check of the global placement failed on the supply::

    [WARNING PSM-0038] Unconnected shape on net VSS at (58.848um, 2.160um) - (67.112um, 2.256um), layer: M4.
    FAIL supply connections: 1
         VSS: PSM-0069

2 Diagnosis
===========

The VSS rails of B1 (x = 58.8 to 67.1 um) reach M5 and M6 straps over the
macro, but the M6 straps end at the macro's edge, and the core's M7 pairs
stand 10.8 um apart. At x = 58 um the macro falls between the VSS straps
at 56.7 and 67.5 um, so its VSS has no path up. At its old place B1 lay
under a VSS strap at 45.9 um by chance.

3 Fix
=====

The macro grid gets M7 straps of its own at a 4.32 um pitch, joined to M8,
so every memory reaches the upper grid wherever it stands. On a floorplan
database built with it in a build folder of its own, ``check_power_grid``
found every shape of VDD and VSS connected::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

4 Detailed placement
====================

With both changes, ``make place`` was then run in a build folder of its
own (``FLOW_DIR=build/flow_pdn``), through detailed placement. The stage
reports, functional view:

====================  ===================  ===================
Figure                Global placement     Detailed placement
====================  ===================  ===================
WNS                   +108.9 ps            +107.2 ps
TNS                   0                    0
Cells                 28,789               28,791
SLVT share            7.3%                 7.3%
====================  ===================  ===================

The flow check and the floorplan check passed every item. The worst
register paths are now the ordering table's ``in_use`` flags to the
directory address pins (+187.6 ps) and the merge loop (+188.6 ps). The
placer's overflow estimate came back to 6.11% with the macro grid's M7
straps, which take M7 tracks over the macros.

5 Not checked
=============

A global route of this floorplan, to see whether the congestion at the
mouth of channel 1 is gone, was not run. No clock tree or hold analysis.
