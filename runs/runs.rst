.. ============================================================================
.. runs.rst
.. Implementation runs of the snapshot engine
.. ============================================================================

=======
Runs
=======

Every run below was made with ``make place`` from the working tree on top
of the repository's first commit, with the RTL as it stood at the time
given. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates
and 35 ps setup uncertainty, on the placer's parasitics estimate, in the
functional view (``scan_en`` held at 0), after detailed placement unless
the stage column says otherwise. Hold is not analysed before the clock
tree, and runs before 9 were not routed, so those columns are empty.
Runs 7 and 9 went past placement, and their records say how they were
made and at which stage each figure was read. Overflow is the
global placer's routability estimate, the share of tiles over capacity.
Area is the core area.

The runs are listed below.

===  ============================  ==============  =========  ==========  =====  ========  ======  ==========
Run  State                         Stage reached   WNS (ps)   TNS (ps)    Hold   Overflow  DRC     Area (um2)
===  ============================  ==============  =========  ==========  =====  ========  ======  ==========
1    RTL of 16:48, first scripts   global place    +124.7     0           --     7.6%      --      20,406
2    run 1 with legalization only  detailed place  +79.2      0           --     6.8%      --      20,406
3    RTL of 17:08, banded columns  detailed place  +98.6      0           --     5.1%      --      21,153
4    run 3, comments only          detailed place  +98.6      0           --     5.1%      --      21,153
5    RTL of 17:57                  detailed place  -80.6      -8,414.6    --     6.1%      --      21,168
6    run 5 with setup repair       detailed place  -18.3      -439.8      --     6.1%      --      21,168
7    run 5 copy, clock tree trial  clock tree      +6.7       0           +1.7   --        --      21,168
8    run 6, bitmaps moved, macro   detailed place  +107.2     0           --     6.1%      --      21,168
     grid with M7
9    run 8 bitmaps, stitch and     global route    +2.8       0           +5.0   4.75%     --      21,167
     grid fixes, no macro M7
10   run 8 placement, scripts of   clock tree      +18.3      0           +5.0   --        --      21,167
     run 9
11   run 10 with table clock       routed, signed  -42.0      -746        -6.5   0         0       21,167
     buffers and port delays       off
12   ECO on run 11                 stopped in      --         --          --     --        --      21,167
                                   routing
13   grid ECO on run 11            signed off      -40.7      -641        -6.4   0         1,628   21,167
14   run 13, vias on full straps   signed off      -40.7      -641        -6.4   0         0       21,167
15   run 11 timed three ways       no layout       --         --          --     --        --      21,167
16   RTL of 3257918, second full   routed, signed  +25.9      0           -3.0   0         0       21,167
     pass                          off
17   option B of the merge select  detailed place  +132.6     0           --     --        --      21,963
18   full-scope ECO on run 16      routed, signed  -15.1      -15.2       -51.4  0         --      21,167
                                   off
19   grid ECO on run 16            signed off      +26.6      0           -3.8   0         0       21,167
20   repair-scope ECO on run 16    signed off      +19.0      0           +2.4   0         0       21,167
21   release: make signoff on a    routed, signed  +19.0      0           +2.4   0         0       21,167
     clean checkout                off, PASS
22   run 21 measured by branch     no layout       --         --          --     --        --      21,167
     and class
23   gate copies on the run 21     clock tree      +47.0      0           --     --        --      21,167
     placement, trials a to e
24   subtree balance at global     global route    +45.9      0           +8.0   0         --      21,167
     route, trials f to q
25   leaf balance and hold at      global route    +40.7      0           +3.1   0         --      21,167
     global route, trials r to u
26   make signoff at 15f7ff4,      detailed route  +45.9      0           +8.0   0         --      21,167
     stopped for runs 27 and 28
27   make signoff at ee00fdb on    routed, signed  +8.2       0           +4.0   0         0       21,167
     a clean checkout: FAIL on     off (FAIL)
     clock slew and SE slew
28   make signoff at e4cc0b0,      routed, signed  +35.3      0           +2.2   0         0       21,167
     6 threads: FAIL on ENA slew   off (FAIL)
29   make signoff at 1f1055d on    routed, signed  +35.3      0           +2.5   0         10,694  21,167
     a clean checkout, 8 threads:  off (FAIL)
     FAIL on patches lost by the
     ECO's extraction
30   run 29 at 6 threads           routed, signed  +35.3      0           +2.5   0         10,694  21,167
                                   off (FAIL)
31   make signoff at 46de45b, 8    routed, signed  +35.3      0           +2.4   0         0       21,167
     threads, ECO sessions apart   off, PASS
32   release 1.1: make signoff at  routed, signed  +35.3      0           +2.4   0         0       21,167
     46de45b on a clean checkout,  off, PASS
     6 threads
33   run 32's flow with input      routed, signed  +35.1      0           +4.4   0         0       21,167
     leaves aimed 5 ps early       off, PASS
     (not committed), 6 threads
34   make signoff at tag v1.0 on   routed, signed  +19.0      0           +2.4   0         0       21,167
     a clean checkout, 8 threads   off, PASS
===  ============================  ==============  =========  ==========  =====  ========  ======  ==========

From run 11 on, the slack, hold and DRC columns are sign-off's figures
(extracted parasitics, every mode and corner; DRC counts the markers
outside the rules that stock blocks break too), and overflow is global
route's. Run 15 times run 11 again and builds nothing. Runs 16 and 18 to
20 were made by ``make place``, ``make global-route``, ``make route``,
``make eco`` and ``make signoff`` from an empty build folder, and runs 16,
18 and 20 were signed off without ``--record`` in folders of their own.
Run 20 failed only on the pending rows of run 19's misses, which it had
cleared (``run20_repair_eco.rst``). Run 21 is one ``make signoff`` on a
clean checkout with an empty build folder, recorded with ``--record``,
whose every stage reproduced runs 16 and 20; it gave SIGNOFF PASS and is
release 1.0 (``release_1_0.rst``). Run 22 measures run 21 and builds
nothing. Runs 23 and 24 are trials of the 1.1 clock tree on run 21's
placement, each stage in a build folder of its own, and their figures are
the flow's own at the last stage reached. Runs 29 and 30 run the same
commit from clean checkouts, at 8 and 6 threads; at 6 threads every stage
before the routed ECO repeats run 28, so run 30's ECO is the new ECO on
run 28's database. Run 32 is one ``make signoff`` on a clean checkout with an
empty build folder and the locked limits beside it, recorded with
``--record``; it gave SIGNOFF PASS and is release 1.1
(``release_1_1.rst``). Run 31 built the same commit at 8 threads, from a
clone fast-forwarded to it before the ECO, with the same figures. Run 33
is release 1.1's flow with one uncommitted line changed, the aim of the
input leaves, in a clone of commit 83be088 without the locked limits
beside it. Run 34 is one ``make signoff`` on a clean clone of the tag
``v1.0`` with an empty build folder, at 8 threads like run 21; its
recorded figures equal run 21's (``runs/signoff.csv`` was rewritten with
the same content), so release 1.0 still rebuilds from its tag. Runs 33
and 34 ran side by side, at 6 and 8 threads. Run 17 is
the flow's estimate at placement, in an outline of its own. The DRC of
run 18 was not reached, because that sign-off was stopped once its timing
was read.

Run 1 stopped in detailed placement, and its figure is from global
placement. Run 4 repeated run 3 with every figure equal. The records of
the runs that decided something are in this folder:

- ``run01_first_placement.rst``: regions broken by the placement improver,
  the flow's ``scan_en`` budget.
- ``run02_regions_and_scan_enable.rst``: pass-through flops bunched in the
  middle of their columns, supply pins of repair buffers left open.
- ``run03_banded_columns.rst``: pass-through bands, port paths for the RTL.
- ``run05_rtl_change.rst``: the merge loop missed after a change elsewhere.
- ``run06_setup_repair.rst``: setup repair ahead of legalization, and a
  global route that found the congestion beside bitmap B1.
- ``run07_clock_tree.rst``: the AXI gate's branch, hold buffers and the
  ordering table's trees, on a copy of the run 5 placement.
- ``run08_bitmap_position.rst``: bitmaps off the mouth of channel 1, and
  the macro grid's own M7 straps.
- ``run09_first_route.rst``: global route, detailed route and the first
  sign-off run.
- ``run10_clock_balance.rst``: clock slew in the ordering table, port
  registers near the mean, the first clean detailed route (run 11) and its
  sign-off.
- ``run12_eco.rst``: the routed ECO, DRT-1231, and the grid ECO that
  brought the static drop within the limit (runs 13 and 14).
- ``run15_correlation.rst``: the global-route estimate against sign-off's
  extraction, the fitted layer capacitance and the repair margins.
- ``run16_full_pass.rst``: the second full pass, the gate balance, the
  scan reorder and the hold buffers by kind.
- ``run17_merge_select.rst``: the two ways to cut the merge-loop select,
  compared at placement.
- ``run18_eco.rst``: the cause of DRT-1231, the routed ECO of full scope on
  run 16 and the grid ECO that was signed off (runs 18 and 19).
- ``run20_repair_eco.rst``: the repair-scope ECO on run 16, which cleared
  run 19's three misses, and the cause of the memory-input hold buffers.
- ``release_1_0.rst``: the release run, its verdicts, figures, own
  scripts and hand-off views (run 21).
- ``run22_clock_measurements.rst``: where the skew and the hold cells of
  release 1.0 come from, and the gap of the flow's estimates by branch and
  by class.
- ``run23_clock_trials.rst``: the copied clock gates and the balance at
  global route of release 1.1, judged at the tree and at global route
  (runs 23 and 24).
- ``run25_leaf_balance.rst``: the balance at the leaves, hold repaired at
  global route alone, the port reference read again after the balance and
  the scan chains dealt out by leaf (run 25); run 26 repeated trial p's
  flow in a full run on a clean checkout and was stopped in its first
  detailed-routing passes, once runs 27 and 28 had started, to give them
  its cores.
- ``run27_leaf_balance_routed.rst``: the first routed and signed-off run
  of the leaf-balanced tree, meant as the release run of 1.1, which
  failed on clock slew at TT and on the slew of 27 scan-enable pins, with
  its figures against release 1.0 (run 27); run 28 carries the scan
  chains of trial u and the ECO's larger gates, and had not ended when
  the record was written.
- ``run28_eco_gates.rst``: the scan chains dealt out by leaf and the
  ECO's larger gates, routed and signed off, which failed on the slew of
  48 gate enables after the ECO, with its figures against release 1.0 and
  run 27 (run 28).
- ``run29_eco_extraction.rst``: the ECO's slew repair on its own
  extraction, which cleared the slew of run 28 and lost the router's
  patches to the extraction, failing routing, DRC and LVS (runs 29 and
  30).
- ``release_1_1.rst``: the ECO's extraction rounds in sessions of their
  own, the release run of 1.1, its verdicts, figures against release 1.0,
  own scripts, hand-off views, missed targets and interface change (runs
  31 and 32).
- ``run33_input_aim_trial.rst``: the input-port leaves aimed 5 ps early
  instead of 15, routed and signed off: skew 59.98 ps and port spread
  30.04 ps at SS, for 76 more hold-repair cells; not adopted (run 33).

``placement_timing.txt`` holds an excerpt of the stage report of run 6;
``route_timing.txt`` and ``route_congestion.txt`` hold those of run 32.
