.. ============================================================================
.. run22_clock_measurements.rst
.. Where the skew and hold cells of release 1.0 come from
.. ============================================================================

=====================================================
Run 22: skew and hold cells of release 1.0
=====================================================

Run 22 builds no layout. It reads the signed-off database of release 1.0
(run 21, the repair-scope ECO), sign-off's extraction of it and the flow's
own databases of the same run, with three project scripts:
``make clock-branches`` (``scripts/clock_branches.tcl``), ``make
hold-report`` (``scripts/hold_cells.tcl``) and ``make cost-breakdown``
(``scripts/cost_breakdown.py``). Each openroad session loads one corner,
reads ``constraints/func.sdc`` after ``set ::clock_tree_built 1`` and
propagates the clocks. On sign-off's SPEF the branch script gives
``make clock-report``'s figures exactly (8,130 registers of ``clk``, 233.2
to 340.3 ps at SS, skew 107.1 ps, port registers within 49.9 ps of the
mean).

1 Clock arrival by branch
=========================

A sink belongs to the branch of the nearest marking cell above its clock
pin. The mean arrival by branch is given below in ps, extracted, with the
global-route estimate (``5_1_grt.odb``) and the clock-tree estimate
(``4_cts.odb``, placement parasitics with the clock wire on M5) beside it.

==========================  =====  =====================  =====================
Branch                      Sinks  SS (ext / grt / cts)   FF (ext / grt / cts)
==========================  =====  =====================  =====================
Free registers (delay       1,605  293.8 / 328.5 / 293.0  189.2 / 208.7 / 178.3
chain at the root)
Ordering table gates        3,200  278.8 / 301.4 / 286.1  175.9 / 189.2 / 178.0
and local buffers
Set pipeline row gates      1,536  314.0 / 342.8 / 305.0  211.7 / 228.4 / 195.9
Pass-through stage gates    1,152  291.3 / 327.3 / 318.7  184.3 / 206.1 / 200.6
Command queue gates           280  256.7 / 286.7 / 271.6  156.8 / 175.2 / 164.8
Response queue gates          280  264.9 / 297.4 / 282.3  168.7 / 189.4 / 177.3
Port-register buffers          77  306.5 / 341.8 / 308.5  191.2 / 211.8 / 183.7
Memory clock buffers           12  320.4 / 354.7 / 305.1  213.2 / 233.2 / 189.4
AXI4-Lite gate                 54  285.8 / 307.0 / 295.5  182.1 / 196.4 / 189.5
Skew of ``clk``                    107.1 / 117.3 / 94.5   90.5 / 94.0 / 63.9
==========================  =====  =====================  =====================

Two branches set the skew. The earliest sink is an ordering table flop
(``table_entry[15].slot[1]``, 233.2 ps at SS), 19.2 ps before the earliest
sink of any other branch, and the latest is a free register
(``select[0].from_write``, 340.3 ps). The free registers alone spread
79.9 ps. Their tree was balanced on the placement estimate, on which its
four second-level buffers arrive within 0.1 ps of each other at SS, but
the trunk between them was routed over 127 um for a Steiner length of
about 70 um, and extraction puts the northern pair 15 ps after the
southern one. The three delay buffers at the root (``delaybuf_0_`` to
``delaybuf_2_``, 27.8 to 110.5 ps at SS) exist only to hold the free
registers back to the gated branches.

2 Estimate against extraction
=============================

The gap of each view to extraction (estimate minus extraction, mean and
range over the branch's sinks) is given below in ps. All 8,196 sinks
matched by name.

==========================  ==================  ==================  ===================  ==================
Branch                      Global route, SS    Global route, FF    Clock tree, SS       Clock tree, FF
==========================  ==================  ==================  ===================  ==================
Free registers              34.6 [27.1, 41.8]   19.4 [13.8, 25.6]   -0.8 [-57.9, 19.1]   -10.9 [-65.6, 8.8]
Ordering table              22.6 [13.1, 42.4]   13.3 [6.9, 23.0]    7.3 [-46.2, 19.7]    2.0 [-23.9, 9.5]
Set pipeline row gates      28.8 [22.9, 36.3]   16.7 [11.9, 22.6]   -9.0 [-34.1, 19.9]   -15.8 [-40.0, 12.1]
Pass-through stage gates    36.0                21.7                27.4                 16.3
Queue gates                 30.0 to 32.5        18.4 to 20.7        14.9 to 17.3         8.0 to 8.6
Memory clock buffers        34.3                20.0                -15.3                -23.8
All sinks                   28.7 [13.1, 42.4]   16.8 [6.9, 25.6]    6.0 [-57.9, 29.6]    -1.5 [-65.6, 19.1]
==========================  ==================  ==================  ===================  ==================

The global-route estimate is late on every sink, by 23 to 36 ps at SS by
branch and within about 15 ps of the branch's mean on most sinks, so it
follows the routed tree and sees its imbalance (117.3 ps of skew against
107.1). The clock-tree estimate misses the late tail of the free registers
by up to 58 ps and reads 12.6 ps less skew at SS. The port registers of
``clk`` (1,509) have a mean of 294.8 ps at SS extracted, 330.6 ps at global
route and 313.3 ps at the tree, 5.6, 12.6 and 18.1 ps after the mean of all
registers. The clock-tree and global-route gates of the 1.1 targets are set
from these gaps in *Snapshot engine: plan*, section 5.4.

3 Hold gap by class
===================

The hold slack at FF of every endpoint within 20 ps of the limit in
sign-off's view was compared with the global-route estimate of the same
endpoint (``5_1_grt.odb`` against the final database, which differ by the
ECO's 20 hold buffers and its rerouted nets). The gap is the estimate's
slack minus sign-off's, in ps.

=============  =========  ======  ====  ====  =====
Class          Endpoints  Median  P99   Max   Min
=============  =========  ======  ====  ====  =====
Scan input     3,096      0.5     4.2   19.2  -9.2
Memory input   117        3.2     7.6   9.3   -2.9
Input port     84         -5.3    2.5   2.5   -9.3
Output port    0          --      --    --    --
Functional     189        3.0     9.9   11.4  -2.8
=============  =========  ======  ====  ====  =====

The 16 ps margin of 1.0 was set by the largest gap over 3,625 endpoints
(run 15). By class the estimate needs less: 4.2 ps covers 99% of the scan
inputs, 7.6 ps the memory inputs and 9.9 ps the functional endpoints. On
the input ports the estimate is pessimistic (``hw_data[24]`` reads -1.7 ps
against sign-off's +2.4 ps), so those need no margin beyond the SDC's 8 ps
of uncertainty to keep 1.0's hold.

4 Hold cells by class
=====================

The hold-repair cells of the final database (instances named ``hold<N>``)
are counted by class below, with the launch-to-capture clock skew at FF
of the worst hold path through each cell, its worst hold and setup slack,
and how many of them sit on a path with less than 50 ps of setup slack at
SS. A cell is in the first class that fits: its driver through buffers is
an input port, every final load is an output port, every final load is a
scan input (Q to SI), some final load is a macro input, else functional.
"Needed" counts the cells whose path would have less than 8 ps of hold
slack at FF without the cell's own delay.

=============  =====  ===========================  ======  ======  ===========  ========
Class          Cells  Skew at FF, median/p90/max   Hold    Needed  Setup at SS  Under 50
=============  =====  ===========================  ======  ======  ===========  ========
Input port     1,358  7.1 / 12.4 / 50.0            +2.4    1,228   +19.0        1
Output port    6      14.8 / 20.5 / 20.5           +62.0   0       +465.3       0
Scan input     2,187  0.1 / 15.0 / 63.8            +9.1    1,481   +645.6       0
Memory input   480    27.2 / 40.0 / 74.3           +9.7    436     +44.6        1
Functional     2,223  18.3 / 56.0 / 74.3           +9.7    1,455   +19.0        30
=============  =====  ===========================  ======  ======  ===========  ========

Of the input-port cells, 1,192 sit on ``dma_in``, whose stage-1 registers
are clocked 16 ps after the mean (305.7 against 289.2 ps at SS), so the
8 ps of uncertainty and the 16 ps margin asked for about 40 ps on each
input. The scan cells come from the margin more than from skew: their
median skew is 0.1 ps, but a Q to SI path between neighbours has about
20 ps of its own at FF against 24 ps asked for. The functional and memory
cells follow the skew (medians 18.3 and 27.2 ps). The global-route
database already held 6,234 of the cells, and the ECO added the other 20
(17 of them on input ports).

The 32 cells on paths under 50 ps of setup slack at SS are listed below
by path.

==================================================  =====  ========================
Path                                                Cells  Setup slack at SS (ps)
==================================================  =====  ========================
``rsp_ready`` to ``u_response_queue.out_data[6]``   3      +19.0
``rsp_ready`` to other ``out_data`` bits            26     +20.2 to +36.3
``select[6].from_write`` to ``row_merged[41]``      1      +23.6
``table_entry[1].in_use`` to bank 2 ``addr_in[1]``  2      +44.6
==================================================  =====  ========================

5 Area and power by group
=========================

The standard-cell area and the power of the workload run of sign-off run
21 are split by group below. The groups add up exactly to sign-off's
``cell_area_um2``, ``power_mw``, ``clock_power_mw``,
``sequential_power_mw`` and ``macro_power_mw``. Sign-off's cell area
leaves out taps, fillers and decaps, and its power adds the
specification's 28 mW of macro power to the power of the instances.

=====================  ======  =========  ========
Group                  Cells   Area um2   Power mW
=====================  ======  =========  ========
Clock network          1,603   270.1      4.093
Registers              8,184   2,985.7    5.442
Hold cells             6,254   638.2      0.465
Other logic            20,134  1,993.6    4.094
Standard cells         36,175  5,887.6    14.094
Macros                 10      6,179.7    55.224
=====================  ======  =========  ========

The clock network holds 1,108 tree buffers and inverters (182.4 um2), 315
dummy loads (37.0 um2) and 180 gates (50.7 um2). The 663 local buffers
under the table gates draw 0.007 mW in the workload. To reach 5,600 um2
the block must shed 287.6 um2, about half the area of its hold cells.

6 Not checked
=============

- Only the functional mode was measured.
- The hold gap compares two databases that differ by the ECO's changes.
  The estimate's worst input misses (host write skid ``spare_data[38]`` to
  ``[45]``) are endpoints that the ECO repaired.
- SS and FF of sign-off's extraction are the same file, since ASAP7 has
  one rule set.
