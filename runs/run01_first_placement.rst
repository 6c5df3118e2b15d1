.. ============================================================================
.. run01_first_placement.rst
.. First placement of the snapshot engine
.. ============================================================================

=====================================
Run 1: first placement (failed)
=====================================

The first run took the RTL at ORDER_DEPTH 64 through synthesis, floorplan,
scan swap, stitching and global placement with ``make place``. It stopped in
detailed placement.

1 Result
========

Synthesis gave 24,486 cells with 7,447 flops. The floorplan sized the core
to 159.8 by 127.7 um at 52.05% starting utilization. Global placement
finished, and the stage report (``timing_3_3_place_gp.rpt``) read as below.

====================  ==================  =================
Figure                Flow view           Functional view
====================  ==================  =================
WNS                   -17.2 ps            +124.7 ps
TNS                   -2,346.8 ps         0
Violating endpoints   237                 0
====================  ==================  =================

Detailed placement then failed::

    [WARNING DPL-0008] Region placement check failed (171).
     u_passthrough.out_data\[169\]$_DFF_P_
     ...
    [ERROR DPL-0033] detailed placement checks failed.

2 Diagnosis
===========

Legalization itself kept every pass-through flop in its column (its own
check printed ``Found 0 cells in wrong regions``). The improvement pass that
follows (``improve_placement``) swaps cells for wire length without regard
to placement regions, and moved 171 of the 1,154 pass-through flops out of
P1 and P2.

Every violating endpoint of the flow view was an SE pin, reached from
``scan_en`` through a six-deep buffer tree. The flow SDC gave ``scan_en``
the 560 ps budget of a functional input. In sign-off the pin is held at 0
in ``func`` and has 4 ns of 10 ns in ``shift``, so these paths are not real.
The functional view, with ``scan_en`` held at 0 as in sign-off, had no
violation. Its worst path ran from ``dst_ready`` through five logic cells
to ``u_command_queue.out_data[*]``, an input that is not registered next to
its pin.

3 Fix
=====

``ENABLE_DPO = 0`` in the placement settings keeps detailed placement to
legalization. In the flow's SDC, ``scan_en`` now counts from the clock edge
(budget 0), while ``func.sdc`` and ``shift.sdc`` keep their budgets. Both
went into run 2.

4 Not checked
=============

No CTS, routing or hold analysis was run. The routability estimate of
global placement reported 7.6% of tiles over capacity, which was not
investigated in this run.
