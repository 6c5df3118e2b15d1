.. ============================================================================
.. run02_regions_and_scan_enable.rst
.. Second placement, detailed placement kept to legalization
.. ============================================================================

==================================================
Run 2: detailed placement kept to legalization
==================================================

Run 2 took the same RTL as run 1 with the two fixes of that run: no
``improve_placement`` after legalization, and ``scan_en`` counted from the
clock edge in the flow's SDC. It reached detailed placement.

1 Result
========

The stage reports read as below, at the slow corner with OCV and
uncertainty.

====================  ===================  ===================
Figure                Global placement     Detailed placement
====================  ===================  ===================
WNS                   +77.7 ps             +79.2 ps
TNS                   0                    0
Violating endpoints   0                    0
Cells                 27,012               27,018
SLVT share            6.7%                 6.7%
====================  ===================  ===================

The flow view and the functional view now agree. The worst paths are the
merge loop of the set pipeline, 16 to 18 cells deep with 12 logic cells::

    slack_ps depth logic  endpoint
        79.2    16    12  u_set_pipeline.format_source[5]$_DFF_P_/D
        83.3    18    12  u_set_pipeline.row_merged[315]$_DFF_P_/D
        83.7    16    12  u_set_pipeline.format_way[5]$_DFF_P_/D
        84.5    17    11  u_set_pipeline.format_writeback$_SDFF_PN0_/D

The floorplan check passed every item, and failed as it must on a copy of
the database with bank 0 turned to R90::

    FAIL orientation: 1
         u_directory.bank\[0\].u_sram.u_macro is R90, expected MY

2 Diagnosis
===========

Two faults showed in the layout and the flow checks. The pass-through
flops stayed inside their columns but gathered in the middle 60% of the
height, while their pins are spread over the whole edge, so more bits than
planned would cross the directory band. The flow check of the placed
database found 7,762 supply pins open: the buffers that timing-driven
placement and ``repair_design`` add come after the grid's
``global_connect``. It also listed the three reset synchronizer inputs as
unconstrained endpoints, although each is timed by its ``set_max_delay``
(slack +1,112 ps and more), because ``check_setup`` counts a path from an
unclocked pin as unconstrained.

3 Fix
=====

Each pass-through column is cut into eight bands over the core height, and
each bit goes to the band at the height of its pins. ``global_connect``
runs again after global placement and after ``repair_design``. The flow
check accepts an endpoint that ``check_setup`` lists only when a path-delay
bound reaches it. All three went into run 3.

4 Not checked
=============

No clock tree, routing or hold analysis. Overflow at global placement was
6.8% of tiles in the placer's estimate, not checked by a global route.
