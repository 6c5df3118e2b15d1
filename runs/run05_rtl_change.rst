.. ============================================================================
.. run05_rtl_change.rst
.. Placement after an AXI4-Lite register change, merge loop missed
.. ============================================================================

=================================================
Run 5: merge loop missed after an RTL change
=================================================

Run 5 rebuilt the flow from synthesis because ``axil_registers.v`` changed
(26,525 cells, 8,139 flops). Nothing in the set pipeline or the flow
scripts changed, yet the merge loop moved from +188 ps in run 4 to a miss.

1 Result
========

====================  ===================  ===================
Figure                Global placement     Detailed placement
====================  ===================  ===================
WNS, functional       -97.8 ps             -80.6 ps
TNS, functional       -14,395.5 ps         -8,414.6 ps
Violating endpoints   378                  218
Cells                 28,221               28,851
====================  ===================  ===================

The worst path after detailed placement::

    u_set_pipeline.merge_from_read$_SDFF_PN0_/QN (SDFHx4)    108.5
    place4009/Y (BUFx10, fanout 31)                          207.9
    wire4786/Y (BUFx24, fanout 89)                           305.0
    _27601_/Y (OA222x2_SL) ... _29114_/Y (AOI22x1_SL)        935.8
    place2409/Y, _30593_/Y (AO21x2, fanout 26), place2388/Y  1214.9
    u_set_pipeline.row_merged[456]$_DFF_P_/D                 1272.0
    data required 1191.4, slack -80.6

2 Diagnosis
===========

The cells of this path lie at x = 52 um (the select flop, in channel 1),
83 um (spine), 56 and 41 um (channel 1), 85 um (spine) and 111 to 123 um
(channel 2), so the path crosses the directory field four times. The
select register drives the row multiplexers of all eight banks through a
fanout of 42 and buffers with fanouts of 31 and 89, and the way choice is
broadcast back with fanouts of 26 and 31. About 400 ps of the 1,272 ps go
into these two broadcasts. The placement of this loop is not stable: a
change elsewhere in the netlist moved it by 270 ps. The flow had no setup
repair between the placer and the clock tree, only ``repair_design``.

3 Fix
=====

``repair_timing -setup`` now runs after ``repair_design`` and before
legalization (``place_repair.tcl``). The RTL can shorten the loop itself:
one copy of each merge select register per directory column, and the way
choice registered toward each channel, would take the two broadcasts off
the loop.

4 Not checked
=============

No clock tree, routing or hold analysis.
