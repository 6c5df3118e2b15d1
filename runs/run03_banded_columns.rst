.. ============================================================================
.. run03_banded_columns.rst
.. Third placement, pass-through columns in bands
.. ============================================================================

=============================================
Run 3: pass-through columns in bands
=============================================

Run 3 took the RTL as changed at 17:08 (26,391 cells, 8,139 flops after
synthesis) with the three fixes of run 2: eight bands in each pass-through
column, ``global_connect`` after global placement and after
``repair_design``, and the flow check's handling of path-delay endpoints.

1 Result
========

The core grew with the RTL to 162.5 by 130.1 um (51.96% starting
utilization). The stage reports read as below.

====================  ===================  ===================
Figure                Global placement     Detailed placement
====================  ===================  ===================
WNS                   +102.7 ps            +98.6 ps
TNS                   0                    0
Violating endpoints   0                    0
Cells                 28,378               28,381
SLVT share            7.5%                 7.5%
====================  ===================  ===================

The routability estimate of global placement fell from 6.8% to 5.1% of
tiles over capacity, as fewer pass-through bits run along the edges to a
flop in the middle of the column.

2 Paths for the RTL
===================

The worst endpoints now start at ports, not in the merge loop. Two of
them break the rule that every channel is registered next to its pins::

    slack_ps depth logic  startpoint                        endpoint
        98.6     9     6  dst_ready                         u_intake_arbiter.commands_out[3]$_SDFF_PN0_/D
       140.4     8     6  dst_ready                         u_command_queue.out_data[24]$_SDFFE_PN0P_/D
       144.7     4     1  u_core_reset_sync.reset_n_out...  dst_data[0]
       149.0     4     1  u_core_reset_sync.reset_n_out...  dst_valid

``dst_ready`` passes six logic cells before the first register, after its
680 ps outside budget, and ``dst_data`` and ``dst_valid`` are gated by the
core reset after their registers. Both meet timing here, but they take the
margin that the plan keeps for the clock tree and the port registers'
skew.

3 Not checked
=============

No clock tree, routing or hold analysis. The flow checks and the floorplan
check of this run were repeated on run 4, which differs from run 3 only in
comments and one unused setting.
