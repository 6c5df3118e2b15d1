.. ============================================================================
.. run23_clock_trials.rst
.. Clock tree trials of release 1.1 at the tree and at global route
.. ============================================================================

=====================================================
Runs 23 and 24: clock tree trials
=====================================================

Runs 23 and 24 build the clock tree of *Snapshot engine: plan*, section
5.4, on the placed database of release 1.0 (run 21), which the flow
rebuilds byte for byte from the same netlist, and judge it at the clock
tree and at global route. Each trial is ``make cts`` or ``make
global-route`` at 8 threads in a build folder of its own. No trial went
on to detailed routing, because none met the global-route gate on skew.
Skew here is the spread of the mean arrival of the clock leaves (register
and macro clock pins on one net) at SS, on the estimate named.

1 Gate copies at the tree (run 23)
==================================

The first trials copied the ordering table's gates alone and left the
other 19 gates with trees below them. The tree builder puts every clock
gate into a tree of its own apart from the registers, four to a leaf
buffer by default. The results were as follows.

=====  ===========================  =======  ===========  =====  ===============================
Trial  Gates                        Sinks    Gate tree    Delay  Notes
                                    of gate  depth        bufs.
                                    tree
=====  ===========================  =======  ===========  =====  ===============================
a      table copied at 16 um        1,153    5            4      1,133 table gates, too many
b      table copied at 40 um        460      4 to 5       4      row gates 90 to 119 ps late
c      b, gate clusters 20 in 50um  460      2 to 3       5      row gates 75 to 81 ps late,
                                                                 pass-through stage 2 129 ps
d      every gate copied            650      4            2      skew 51.1 ps, mean 279.0 ps
e      d, gate clusters 10 in 30um  650      4            1      skew 68.7 ps with the macros
=====  ===========================  =======  ===========  =====  ===============================

Trials b and c kept ``clock_balance.tcl``, which moved the row gates up the
tree in whole levels: up one level the pass-through's second stage was
still 113.7 ps late, and one level further it was 99.0 ps early. Copying
every gate removed the subtrees and with them that problem. Trial d read
51.1 ps of skew at the tree, against 94.5 ps for release 1.0 in the same
view, with every branch mean of ``clk`` within 276 to 295 ps, and the port registers
within 20.1 ps of the mean. Its global route read 112.3 ps, because one
leaf buffer of the gate tree drove 20 copies of the row gates. Trial e
clusters ten gates to a leaf buffer.

2 Balance at global route (run 24)
==================================

On the global-route estimate trial e read 108.4 ps before any balance.
The leaves were compared with the clock-tree estimate leaf by leaf. The
global-route estimate is later by 23.8 ps on average, with a standard
deviation of 7.7 ps, except below one buffer of the register tree::

    level 4  clkbuf_2_3_0_clk_regs   +57.1 ps (22 leaves)
    level 5  clkbuf_3_6_0_clk_regs   +59.7 ps
    level 5  clkbuf_3_7_0_clk_regs   +54.9 ps
    others at level 4 and 5          +11.5 to +33.2 ps

That is the branch whose trunk run 22 found routed over 127 um for a
Steiner length of about 70 um, and the register tree is the same one in
both releases. The balance of ``leaf_balance.tcl`` was then tried in
these forms.

=====  ==================================================  ===================  ====================
Trial  Balance                                             Skew on the          Outcome
                                                           estimate (ps)
=====  ==================================================  ===================  ====================
f      leaves, target the moving mean, 4 rounds            112.3 to 89.1        390 delay buffers,
                                                                                repair refused
g      subtrees, moving mean, 3 rounds, all nets routed    108.4 to 129.8       stopped
h      subtrees, fixed target, 2 rounds, all nets routed   108.4, 82.8, 129.1   repair refused
i      h with one round, changed nets routed               108.4 to 82.8        78 delay buffers,
                                                                                hold repair stalled
j      i with two rounds and the AXI4-Lite leaves          108.4, 82.8, 90.0    stopped
k      i, late subtrees under a copy of their driver       --                   GRT-0116
l      k with the copy halfway to the subtree              108.4 to 72.2        78 delay buffers,
                                                                                25 copies, 2,931
                                                                                hold cells, -64.8
                                                                                ps of hold left
m      l with two rounds                                   108.4, 72.2, 154.1   stopped
n      l, one root buffer first, target 318 ps             112.4 to 70.7        36 delay buffers,
                                                                                1 copy
o      n, hold repair keeping 10 ps of setup slack         108.4 to 70.7        -63.5 ps of hold
                                                                                left
p      o, hold repaired at the tree stage as in 1.0        118.1 to 84.5        3,614 hold buffers
                                                                                at the tree, 142 at
                                                                                global route
q      o, no hold repair from clk into axi_clk in the      112.4 to 70.7        3,213 hold cells,
       flow                                                                     -9.4 ps of hold,
                                                                                setup +6.4 ps
=====  ==================================================  ===================  ====================

Three faults of the tools were found on the way. Edits made in the
database leave their nets marked stale in the estimator, which the
global-route estimate does not clear, and the next repair then stops::

    repair_design -verbose -cap_margin 20 -slew_margin 20
    [ERROR EST-0104] inconsistent parasitics state

A placement estimate ahead of the global-route one clears them (trial i on).
``insert_buffer`` with ``-net`` on a single load stopped the stage with
signal 8, so the balance edits the database directly. Routing every net
again after the edits moved other nets enough that a second round undid
the first.

Moving a late subtree one level up took out 60 to 70 ps on the gate tree,
not the 25 to 30 ps expected, so the leaves of the response queue went
from 70 ps late to 35 ps early in trial j. A copy of the driving buffer
for the late subtree alone takes out only the shared load, and trial l
reached 72.2 ps, the best of the trials, with leaves from 265.5 to
337.7 ps. Most of them lie within 275 to 315 ps, and the tails are the
response queue's gate copies and the row gates' copies at 326 to 337 ps,
and two register leaves at 266 to 267 ps. A copy shared by all late tops
of one net reached only 87.1 ps, and every second round made the skew
worse (trials h, j and m), because each edit changes the load of the net
above it and moves the leaves beside it. The tree after the balance
arrives 297 to 302 ps on the estimate, 16 to 21 ps under the gate of
318 ps, and one root buffer did not raise it, since the balance then
delayed fewer leaves.

Hold repair in trial l found 2,706 endpoints short and ended with 2,931
hold cells in the database and -64.8 ps left (RSZ-0064) on the AXI4-Lite
scan inputs of the next paragraph. The stage's closing message reads
"Inserted 17 hold buffers", which counts only its last pass, so the
cells were counted in the database. Trial o kept 10 ps of setup slack in
its hold repair rather than the 45 ps margin of setup repair, and ended
the same way: 2,561 endpoints short, the total brought from -48.6 ns to
-0.46 ns, and -63.5 ps left on the same endpoints. Its database was
replaced by trial p's before its cells were counted. Trial p repairs hold at the tree stage again, as
release 1.0 did, and at global route after the balance. The tree stage
found 2,637 endpoints short and inserted 3,614 hold buffers (release 1.0:
4,208 and 5,069), and global route 117 and 142 more, which ended at +45.9
ps of setup and +8.0 ps of hold on the flow's view. Its 3,756 hold cells
are 40% fewer than release 1.0's 6,234 at the same stage, but more than
trial l's 2,931 and nearly twice the 1,950 of the gate, and the hold
buffers of the tree stage left the balance 84.5 ps instead of 72.2 ps.
Trial p is the only trial whose hold met the flow's margin, so the
flow holds its form.

Trial q tested the cause: with the flow's hold checks from ``clk`` into
``axi_clk`` set aside for its repair alone (sign-off still times them),
hold repair at global route alone ended at -9.4 ps on one endpoint with
3,213 cells, but took setup from +47.0 to +6.4 ps on the flow's view,
since it kept only 10 ps of setup slack. Its cells by class were 1,256 on
input ports (1,143 on ``dma_in``), 898 on scan inputs, 387 on memory
inputs and 672 functional. ``dma_in`` kept its cells there too, because
the balance aims input leaves 10 ps before its target of 318 ps while the
tree ends at a mean of 302 ps, so they stay after the mean.

The hold cells of trial p are counted by class below (``make
hold-report`` on its global-route database, at FF on the global-route
estimate) beside those of release 1.0 at the end (run 22).

=============  ============  =======  ==========================
Class          Release 1.0   Trial p  Skew at FF, median/p90/max
=============  ============  =======  ==========================
Input port     1,358         1,273    11.5 / 15.2 / 16.7
Output port    6             0        --
Scan input     2,187         983      2.2 / 16.2 / 55.4
Memory input   480           445      14.3 / 25.8 / 31.2
Functional     2,223         1,055    15.7 / 38.1 / 56.3
All            6,254         3,756
=============  ============  =======  ==========================

The scan and functional cells fell by more than half, with the narrower
tree and the 8 ps margin. The input ports did not: 1,153 of their cells
are still on ``dma_in``, because the tree stage repaired hold before the
balance aimed those leaves 10 ps early, and those paths now have 26.1 ps
of hold slack at worst. The early aim must act before the first hold
repair.

Hold repair in trial i found 2,583 endpoints short at its 8 ps margin,
against 4,208 at the tree stage of release 1.0, and brought the total
from -41.1 ns to -3.6 ns with 1,044 buffers, but its worst endpoint did
not move past -157 ps and the trial was stopped::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS    |    TNS     | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -197.205 | -41126.664 | u_axil_registers.axil_rdata[16]$_SDFFCE_PN0P_/SI
         1740 |       2 |    1044 |            0 |    +1.7% | -157.095 |  -3570.760 | u_axil_registers.axil_rdata[16]$_SDFFCE_PN0P_/SI

In a session with the fast corner alone the same path misses by 28.2 ps,
launched by a register of ``clk`` 167.0 ps after the edge and captured
by an AXI4-Lite register at 216.6 ps. With both corners loaded, as the
flow has them, the generated ``axi_clk`` takes the slow corner's latency
up to its gate at the fast corner too, so the flow sees 129 ps of hold
that sign-off does not. The flow of release 1.0 had the same view.

3 Next steps
============

- Give the flow a view of ``axi_clk`` that holds at both corners, such as
  ``clk`` passed through the AXI4-Lite gate with the two-cycle relations
  of the generated clock written as flow-only exceptions, so that hold
  repair neither chases the 129 ps that sign-off does not see nor skips
  the AXI4-Lite launches.
- Aim the input-port leaves early against the mean that the tree reaches,
  not the balance's target, and before the first hold repair, so that the
  pass-through's inputs are not repaired for a clock that the balance
  then moves (trials p and q).
- Balance the tree in finer steps than a buffer level or a delay buffer
  of 20 ps, for example by resizing leaf drivers, and only where the
  edit leaves the nets above unchanged.
- Route the first trial that meets the global-route gates, and measure
  the gap of the new tree against extraction, since run 22's gaps belong
  to the tree of release 1.0.

4 Not checked
=============

- No trial was routed, extracted or signed off, so no figure here is
  sign-off's. The gaps of run 22 were measured on the tree of release 1.0.
- The hold cells were counted on the global-route estimate of trial p
  alone, at FF only.
- The AXI4-Lite registers were left out of the balance until trial j, and
  the flow's view of ``axi_clk`` at FF was not corrected.
