.. ============================================================================
.. run27_leaf_balance_routed.rst
.. The first routed and signed-off run of the release 1.1 clock tree
.. ============================================================================

=====================================================
Run 27: the leaf-balanced tree, routed and signed off
=====================================================

1 The run
=========

Run 27 is one ``make signoff`` on a fresh clone of commit ee00fdb, with
``build/`` empty and the locked limits beside the clone, at 8 threads,
started at 02:12 and ended at 06:02 (synthesis to global placement 33
minutes, clock tree 2, global route 37, detailed route 84, then the
finish stage, the routed ECO and sign-off in about 75 minutes, and the
project's scripts in 7). It was meant as the
release run of 1.1. It ended::

    SIGNOFF FAIL snapshot_engine (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock passed (3 of 3 items) in the same run. The project's own scripts
passed on the final database: check-withdrawn, check-floorplan, scan-shift
(16 chains, 768 cycles at 10 ns), reset-x (RTL and netlist) and
clock-report in both modes. Release 1.1 was therefore not made; release
1.0 (tag ``v1.0``) stays the signed-off block.

Run 26 (commit 15f7ff4, trial p's flow) ran beside it at first and was
stopped in detailed routing, and run 28 (commit e4cc0b0, the scan chains
of trial u and the ECO change of section 3) was started at 6 threads
after it, as a measurement; it had not ended when this record was
written.

2 The two failures
==================

Clock slew at TT, on 7 of 8,184 register clock pins::

    fail slew/func/TT: 66.763 ps (at most 60), u_command_queue.store[5].data[19]$_DFF_P_/CLK; 7 of 8184 pins over

The worst pins sit behind ICGx2 copies of clock gates that drive five to
eight flip-flops over long wires (``u_command_queue.store[5]`` and
``store[0]``, and ordering-table tag gates). The routed ECO's slow-leaf
step saw 159 leaves over 65 ps at SS, 157 of them driven by gate copies,
and passed them over, since it splits only leaves driven by a buffer::

    eco_clock: u_command_queue.store\[5\].entry_clk is not driven by a buffer, left as it is
    eco_clock: 159 slow leaves, 2 split

Commit e4cc0b0 makes the ECO give such a leaf the next larger gate
(ICGx2 to ICGx4, ICGx4 to ICGx5); the swap keeps the pins (tried on this
database). It has not been run through an ECO and sign-off yet.

Data slew at SS, on 27 scan-enable pins of the ordering table::

    fail slew/func/SS: 27 pins over; worst u_ordering_table.table_entry[52].tag[3]$_DFF_P_/SE 0.3277 ns (at most 0.32)

On the database before the ECO the same pins read 278.2 ps with the
flow's extraction; after it, 327.7 ps with both the flow's and sign-off's
extraction. They hang on ``place6766`` (BUFx10, 107 loads). The ECO
repairs slew first and then setup and hold (19 hold buffers, one cell
changed in Vt), and routes 55 touched nets again; which of these slowed
that net was not traced. A slew repair after the hold repair, or a wider
slew margin for that net, is the candidate fix; neither was tried.

3 Figures against release 1.0
=============================

Sign-off of run 27 (``report.json``), ``make clock-report`` (mode
``func``, extracted), ``make hold-report`` (FF, extracted) and ``make
cost-breakdown`` on its final database, beside release 1.0's (run 21,
run 22).

=========================================  =====================  =====================  ============
Figure                                     Release 1.0 (run 21)   Run 27                 1.1 target
=========================================  =====================  =====================  ============
``clk`` skew, registers and macros, SS     107.1 ps               64.2 ps                60 ps
``clk`` skew, FF                           90.5 ps                53.0 ps                (reported)
Mean ``clk`` arrival, SS / FF              289.2 / 185.7 ps       301.3 / 194.9 ps       +/- 10 ps
``axi_clk`` registers, SS                  273.6 to 294.1 ps      313.7 to 363.6 ps
Port registers from the mean, SS / FF      49.9 ps / --           33.6 / 24.1 ps         30 ps
Setup WNS at SS (func)                     +19.0 ps               +8.2 ps                0
Hold cells on paths under 50 ps of setup   32                     7                      0
Hold at SS / FF                            +18.0 / +2.4 ps        +9.0 / +4.0 ps         FF >= +2.4
Hold-repair cells                          6,254                  3,234 (3,215 at        2,000
                                                                  global route, 19 ECO)
  input port (``dma_in``)                  1,358 (1,192)          1,126 (984)
  scan input                               2,187                  1,040                  500
  memory input                             480                    86
  functional                               2,223                  982
  output port                              6                      0
Cell area                                  5,887.6 um2            5,670.4 um2            5,600 um2
  clock network / registers / hold /       270.1 / 2,985.7 /      354.7 / 2,985.5 /
  other logic                              638.2 / 1,993.6        330.0 / 2,000.1
Power, workload at TT                      69.3 mW                70.81 mW               < 69.3 mW
  macros / clock / registers / hold /      55.2 / 4.09 / 5.44 /   55.22 / 5.74 / 5.45 /
  other                                    0.47 / 4.09            0.28 / 4.12
Clock-pin slew at TT                       56.2 ps                66.8 ps (FAIL)         60 ps
Static drop, VSS                           2.59%                  2.60%                  3%
Placed cells                               36,175                 33,413
=========================================  =====================  =====================  ============

Every interface's port registers lay within their 62.5 ps window (the
widest offset 33.6 ps, ``dma_out`` at SS). The memories' clock pins
arrived 274 to 288 ps at SS, before the registers that launch into them,
as the balance aimed them; their inputs carried 86 hold cells against
480. The ``axi_clk`` registers arrived 40 to 60 ps after ``clk``'s mean:
the AXI4-Lite gate's own tree sits below the balanced ``clk`` tree, and
the balance measured their leaves but could not make them earlier.

Against the global-route estimate of the flow, the extracted tree was
earlier by 17.5 ps on the mean of ``clk`` (318.8 ps there, 301.3 ps
here). The balance read its pins of ``clk`` and ``axi_clk`` from 289.3 to
342.2 ps there (53.0 ps); extracted, the ``clk`` registers span 64.2 ps
and all registers 95.8 ps, the ``axi_clk`` registers being the latest.

The seven hold cells on paths under 50 ps of setup slack (``make
hold-report`` at SS) all sit on the worst setup path of the run,
``axil_araddr[4]`` to ``u_axil_registers.axil_rdata[30]``, at +8.2 ps:
an ``axi_clk`` path, whose hold the flow's two-corner view overstates at
FF (run 24), so that its repair spent that path's setup slack.

4 What this run shows
=====================

- The tree of commit ee00fdb cut the skew of ``clk`` from 107.1 to
  64.2 ps at SS and the hold cells from 6,254 to 3,234, with setup and
  hold met at both corners and both modes, but two electrical items
  failed, and these 1.1 targets were missed: skew (4.2 ps over),
  mean arrival at SS (2.1 ps over the 10 ps), port registers at SS
  (3.6 ps over), hold cells (1,234 over, of them 540 over on scan
  inputs), hold cells on paths under 50 ps of setup (7 against none),
  and neither cost goal was met (area 70 um2 over 5,600, power
  1.5 mW over 69.3, the clock network's 1.6 mW more than release 1.0's).
- The scan cells are the largest class left; trial u (run 25) took them
  to 356 at global route by dealing the chains out by leaf, which run 28
  carries.
- ``dma_in`` kept 984 cells: the balance can only delay a leaf, and the
  pass-through's first-stage gate copies ended at the mean rather than
  15 ps before it.
- The clock network's power rose from 4.09 to 5.74 mW: 806 delay buffers
  of the leaf passes and 650 gates (release 1.0: 160 table gates and 663
  local buffers).

5 Not checked
=============

- ``signoff run --release``, ``make handoff`` and ``make handoff-check``
  were not run, since the run did not pass.
- The commit e4cc0b0 change was not run through a routed ECO and sign-off.
