.. ============================================================================
.. run17_merge_select.rst
.. Two ways to cut the merge-loop select, compared at placement
.. ============================================================================

=====================================================
Runs 16 and 17: the merge-loop select at placement
=====================================================

Sign-off run 14 missed setup by 40.7 ps at SS on the merge loop. Its worst
path starts at ``merge_from_write``, one of three one-hot row selects,
which reached the 512-bit row through a BUFx6f at fanout 24 and a BUFx5 at
fanout 39, 240 ps before the first compare (``runs/route_timing.txt``). Two
RTL changes that keep the loop in one cycle without a stall were placed
side by side:

- A (run 16): one copy of the three select registers for each of the 16
  ways, each driving the 32 bits of its own way. Synthesis merges equal
  registers, so each copy and its always block carry a keep attribute.
- B (run 17): the tag, state and epoch compares, the way choice and the
  newest-entry logic made on each of the three candidate rows, so that the
  selects pick 16-bit results and a few flags, and the 512-bit row is
  selected in parallel for the merge output.

Both pass the testbench with unchanged figures (latency 5, rate 99.99%,
pass-through 2, 80 destages in flight). A random comparison of B against
the old pipeline over 400,000 cycles with resets found no difference, and
a SAT proof of the two was stopped at 600 s without a result.

1 Placement
===========

Global placement of B diverged twice with the flow's settings::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.

once with the stock step bound of 1.05 at iteration 3,710, and once with
1.03, the bound that let A through, at iteration 820. B was then placed
with routability-driven placement off, in the outline derived from its
own area, without A's repair margins, so its figures below are not a like
comparison. Both are the flow's estimate at SS with ideal clocks.

The results are compared below.

=================================  ========================  ====================
Figure                             A (run 16)                B (run 17)
=================================  ========================  ====================
Cells / flip-flops at synthesis    26,465 / 8,184            30,009 / 8,139
Cell area with scan                4,822 um2                 5,240 um2
Starting utilization               51.98% (frozen core)      53.9% in A's core
WNS at detailed placement          +128.5 ps                 +132.6 ps
Worst merge-loop path              +136.1 ps                 +169.9 ps
Its start point                    ``select[3].from_read``   ``merge_tag[25]``
Start register to first gate       79.8 ps                   227 ps
=================================  ========================  ====================

2 Decision
==========

A is kept. B's 34 ps on the merge loop came with routability off, a larger
core and no margins, and it moves the fan-out problem to ``merge_tag``,
which then drives 48 compares through two buffer levels (227 ps). Its
3,544 more cells do not fit the outline frozen with the RTL at the target
utilization. A's remaining start-to-gate delay is one BUFx2 at fanout 14.
B was not taken past placement, and whether its divergence comes from the
three row-wide compare banks was not tested.
