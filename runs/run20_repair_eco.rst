.. ============================================================================
.. run20_repair_eco.rst
.. The repair-scope ECO on run 16
.. ============================================================================

=====================================
Run 20: the repair-scope ECO on run 16
=====================================

Run 20 is ``make eco ECO_SCOPE=repair`` at commit e870daf on the routed
block of run 16 (the build folder of runs 16 to 19), followed by
``signoff run`` with ``-D variant=repair`` in a folder of its own, without
``--record``, while the pending list still held the three misses of run 19.

1 What run 19 left open, and why
================================

Sign-off run 19 (the grid ECO alone) missed three items, each read from its
report and the routed database:

- Hold at FF, -3.8 ps on ``rsp_ready`` to ``u_response_queue.count[1]``.
  The flow's estimate had the path met at its 16 ps margin, and the routed
  block was never repaired again.
- Liberty slew, 333.6 ps at SS on the 22 D pins of tag bit 19 in the
  ordering table's entries, one broadcast net. Repair before routing had
  kept it under the limit with a 20% margin on the estimate.
- Clock-pin slew at TT, 66.3 ps on 13 pins of one AXI4-Lite leaf. The
  leaf's buffer ``clkbuf_2_1_0_axi_clk`` (BUFx12f) stood at y = 55.35 um
  while all its 19 registers lie between y = 18.09 and 41.31 um, so the leaf
  wire ran 14 to 37 um before its first register.

Run 18 had shown that the full-scope ECO repairs these but loses more than
it gains, through 17 port registers that ``eco_clock.tcl`` moved onto a
branch net: they answered its 45 ps threshold, which lies inside the
62.5 ps window, and the leaf below that branch then took 112.9 ps at FF.

2 The repair scope
==================

``ECO_SCOPE = repair`` (the default of ``make signoff`` from commit e870daf)
runs the full scope without the port-register moves. A split leaf's
buffer now also moves to the centre of the half that it keeps, so that
neither half is driven from outside its registers. The ECO's log::

    worst slack max 25.9
    worst slack min -3.6
    eco_clock: 0 late port registers moved up the tree
    eco_clock: 2 slow leaves, 2 split
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco: 36149 cells held in place
    eco: 0 kept nets reach a pin outside its access windows
    eco: 48 nets to route again

Both slow leaves were on ``axi_clk``: ``clknet_2_1_0_axi_clk`` (19
registers, now 9 on the moved buffer and 10 on ``eco_clock_buffer_0``) and
a leaf at the north edge whose half went to ``eco_clock_buffer_1``
(5 registers). Hold repair started from -5.6 ps on an AXI4-Lite scan input,
which the split leaves had made earlier, and ended at +5.3 ps on its own
estimate. The detailed router's passes left 405, 96, 90 and 0 violations,
58 minutes at 8 threads, most of it in the first pass over the whole die.

3 Sign-off
==========

Sign-off judged every check; the three checks that failed did so only on
the pending rows of run 19's misses, under which nothing failed any more::

    fail pending/hold/*: nothing fails under the pending row snapshot_engine:slack:hold/*: remove the row
    fail pending/slew/*: nothing fails under the pending row snapshot_engine:clocks:slew/*: remove the row
    fail pending/slew/*: nothing fails under the pending row snapshot_engine:electrical:slew/*: remove the row
    SIGNOFF FAIL snapshot_engine (not signed off): 26 passed; failed: slack, clocks, electrical

The rows were removed, and ``signoff/pending`` with them.

=========================  =====================  =====================
Figure                     Run 19 (grid)          Run 20 (repair)
=========================  =====================  =====================
Setup at SS                +26.6 ps               +19.0 ps, rsp_ready to
                                                  the response queue
Hold at SS                 +18.4 ps               +18.0 ps
Hold at FF                 -3.8 ps, 1 endpoint    +2.4 ps, hw_data[24] to
                                                  the host write skid
Liberty slew, SS           333.6 ps, 22 pins      295.2 ps, none over
Clock-pin slew, TT         66.3 ps, 13 pins       56.2 ps, none over
Port registers from mean   47.7 ps (clk)          49.9 ps (clk), 11.5 ps
                           8.9 ps (axi_clk)       (axi_clk)
Static drop VDD / VSS      1.18% / 2.59%          1.18% / 2.59%
Placed cells               36,151                 36,175
Wire                       416,145 um             416,224 um
=========================  =====================  =====================

Setup lost 7.6 ps: the worst path is now ``rsp_ready`` into the response
queue through the hold buffer on that input, 19.0 ps inside the limit. The
``axi_clk`` port registers spread 2.6 ps more, the split halves being
earlier than the rest of that tree, and stay far inside their window.

4 Memory-input hold buffers
===========================

Run 16's record counted 480 hold buffers on memory inputs against 132 on
run 11, and left the cause open. The clock reports of the two trees
(``make clock-report`` at FF, macro section, on the databases of runs 14
and 19, which carry the trees of runs 11 and 16) give it: on run 11 the
macros were clocked 48 ps before to 26 ps after the mean of the registers
that drive them, eight of twelve clock pins within 8 ps of it or before;
on run 16, after the memory clock pins got buffers of their own, nine of
the twelve are clocked 11 to 38 ps after their drivers. Each such input needs that
much more delay to meet the macro's hold time, and the hold margin rose
from 5 to 16 ps on every input as well. The buffers were not traced one by
one.
