.. ============================================================================
.. run25_leaf_balance.rst
.. Leaf balance and hold repair at global route, trials r to t3
.. ============================================================================

=====================================================
Run 25: leaf balance and hold at global route
=====================================================

Run 25 follows the next steps of runs 23 and 24 on the same placed
database of release 1.0 (run 21). Each trial is ``make global-route`` at
4 threads in a build folder of its own, beside a full run at 8 threads;
trials t to t3 stop after the balance and read only its figures. Skew
here is the spread of all register and macro clock pins of ``clk`` and
``axi_clk`` at SS on the global-route estimate, as ``leaf_balance.tcl``
prints it, and the hold cells are counted by ``make hold-report`` at FF
on the global-route estimate of the trial's database.

1 Trials
========

=====  ===============================================  =========  ======  ===============================
Trial  Change against trial p                           Skew (ps)  Mean    Outcome
                                                                   (ps)
=====  ===============================================  =========  ======  ===============================
r      tree stage repairs hold but not from the         87.9       313.3   3,896 hold cells (2,341 at the
       inputs; each leaf over 10 ps early gets                             tree), hold +8.0 ps, setup
       delay buffers, one pass                                             +37.5 ps
s      r with setup alone at the tree stage, hold at    89.3       313.0   3,172 hold cells, -56.1 ps of
       global route alone                                                  hold left (RSZ-0064), setup
                                                                           +27.7 ps
t      s, three leaf passes (add and take out)          66.5       314.2   balance only
t2     t, 25 ps a buffer, memories 20 ps early,         69.7       317.1   balance only; 86 leaves over
       registers split off mixed leaf buffers                              328 ps
t3     t2, split with a copy of the leaf buffer and     57.3       313.6   balance only
       only leaves over 25 ps early
u      commit ee00fdb (t3 at a target of 322 ps, the    70.3       320.9   2,271 hold cells, hold +3.1 ps,
       SDC read again) with the scan chains dealt                          setup +40.7 ps
       out again by leaf
=====  ===============================================  =========  ======  ===============================

Trial p, for reference, read 84.5 ps after its one round of subtree
edits, with 3,756 hold cells.

2 What the trials found
=======================

The one-pass leaf edit of trials r and s left the skew where it was,
because the subtree round ahead of it had counted 20 ps a delay buffer
and the leaves measured 25.3 ps a buffer afterwards (t3, median of the
changed leaves), so the subtrees that it delayed by two buffers ended up
to 25 ps late; and 40 of the early leaves are leaf buffers that also
drive clock gates, which the edit passed over. Three passes that add
buffers to early leaves and take them out of late ones (trial t) reached
66.5 ps. Moving the registers of those mixed leaves onto a new BUFx4
(trial t2) added 30 to 40 ps to them, and 86 leaves ended over 328 ps; a
copy of the leaf buffer itself, and only for leaves more than 25 ps early
(trial t3), reached 57.3 ps, from 281.3 to 338.6 ps. The tails of t3 are
48 ordering-table gate leaves at 328 to 333 ps, which no edit of the
balance can make earlier, and one register leaf (``clkbuf_leaf_91``) at
337.9 ps; at the early end, the pass-through's first-stage gate copies at
291 to 292 ps, 11 ps before their aim, less than half a buffer. The
target moves 4 ps up, to 322 ps, to centre the passes' window on those
table gates.

The hold cells of trials r and s by class were as follows.

=============  =======  =======  =======  =======  ====================  ====================
Class          Trial p  Trial r  Trial s  Trial u  Skew at FF in s,      Skew at FF in u,
                                                   median/p90/max (ps)   median/p90/max (ps)
=============  =======  =======  =======  =======  ====================  ====================
Input port     1,273    1,197    679      863      -4.2 / 6.7 / 7.7      -0.4 / 16.4 / 17.1
Output port    0        0        0        0        --                    --
Scan input     983      1,139    1,007    356      2.3 / 14.7 / 51.3     2.9 / 15.5 / 38.3
Memory input   445      446      464      64       17.0 / 33.0 / 55.6    3.4 / 6.4 / 7.3
Functional     1,055    1,114    1,022    988      15.6 / 35.1 / 52.9    -1.4 / 32.1 / 38.4
All            3,756    3,896    3,172    2,271
=============  =======  =======  =======  =======  ====================  ====================

``dma_in`` carried 1,080 cells in trial r and 576, one a bit, in trial s.
The report times the input ports from the register that the SDC's
``at_mean_arrival`` chooses on the database it reads, and there the
capture registers of the pass-through's first stage sat 13.4 ps after
the inputs' launch in r (median) and 4.2 ps before it in s. A port
register with no logic before it needs about 20 ps before the launch to
go without a cell at the 8 ps margin, so the balance's 15 ps aim for
those leaves was not reached in either trial.

The flow did not time the ports from the same register. Its global-route
stage reads the tree stage's SDC, whose budgets name the register chosen
at the mean before the balance, ``u_ordering_table.table_entry[65].tag[23]``.
On trial s's database, in a session with both corners and the placement
estimate, that register arrives 313.2 ps at SS and 202.4 ps at FF, 10.0
and 6.6 ps after the mean of 303.2 and 195.8 ps: the flow timed the input
ports' hold 6.6 ps too well at FF and their setup 10 ps too badly at SS,
and the outputs the other way. The stage now reads the SDC again after
the balance, so that its reference is chosen from the balanced tree as
sign-off's is from the extracted one. (The message of commit ee00fdb
gives the 13.4 and 4.2 ps above as the flow's view against sign-off's;
they are both the report's view, of two different trees.)

A scan input path of trial s with one hold cell, as the flow's timer
gives it at FF::

    launch  u_ordering_table.table_entry[52].tag[6]   clock 180.6 ps
    capture u_ordering_table.table_entry[24].tag[6]   clock 218.3 ps
    hold9299 (HB4xp67) 36.5 ps, slack +28.9 ps (-7.6 ps without it)

The two table entries lie on leaves 37.7 ps apart at FF, where the
balance, which measures at SS, had put them 25 ps apart: the delay
buffers of the leaf passes give 17 ps a buffer at FF for 25 at SS. The
remaining scan cells follow such leaf changes in the chains (1,925 of
them after the reorder).

Trial s left -56.1 ps of hold at global route, on the AXI4-Lite paths of
run 24: with both corners loaded, ``report_clock_latency`` gives
``axi_clk`` a source latency of 150.1 ps early and 274.8 ps late, and
the hold check at FF takes the 274.8 ps, the slow corner's arrival at the
gate. 100 of trial p's 3,756 hold cells and 90 of release 1.0's 6,254
feed the 54 AXI4-Lite registers.

Trial u deals the scan chains out again after the tree: every chain
keeps its length, its ports and ends near its old ones, and the inner
flops of all 16 chains are dealt out by leaf, the leaves ranked by the x
of their centre, so that a leaf is cut only where a chain fills up (13
leaves). The links that change leaf fell from 1,925 to 787, and the scan
cells from 1,007 (trial s) to 356. The memories' leaves, aimed 20 ps
early from commit ee00fdb on, took the memory-input cells from 464 to 64.
The pass-through's first stage still carried 737 cells on ``dma_in``: its
leaves, gate copies, ended at the mean (median -0.4 ps), not 15 ps before
it, since the balance can delay a leaf but not advance it. ``make
scan-shift`` on trial u's tree database flushed all 16 chains (511 and
512 flops, 768 cycles at 10 ns). The balance itself read 70.3 ps in u
against 57.3 ps in t3 with the same code: the tree stage's setup repair
placed differently with the new chains, and the global-route estimate of
the tree moved with it (121.9 ps before the balance, against 108.4 ps).

3 Chosen for the full runs
==========================

Commit ee00fdb takes trial t3's balance with its target at 322 ps, the
hold repair of trial s (setup alone at the tree stage, hold at global
route after the balance) and the SDC read again after the balance. The
AXI4-Lite paths left short by the flow's view go to the routed ECO, which
times them with sign-off's extraction and both corners loaded. Commit
e3de96e adds trial u's scan chains.

4 Not checked
=============

- Trials t to t3 stop after the balance, so their hold cells and their
  setup after repair were not counted. Commit ee00fdb was first run whole
  in the full run that follows; trial u is e3de96e at global route.
- The hold cells were counted at FF only, on the global-route estimate.
- The 322 ps target was not tried in a trial of its own.
