.. ============================================================================
.. release_1_1.rst
.. Release 1.1 of the snapshot engine
.. ============================================================================

=======================
Release 1.1 (run 32)
=======================

1 The runs
==========

Run 32 is one ``make signoff`` on a fresh clone of commit 46de45b, with
``build/`` empty and the locked limits beside the clone, at 6 threads,
started at 16:24 and ended at 18:32 without a failure. It built every
stage from nothing (synthesis, floorplan, placement, clock tree, global and
detailed routing, the finish stage and the routed ECO of repair scope),
then ran ``signoff run signoff/snapshot_engine.toml -D variant=repair
--record``, which compared the lock in the same run, and the project's own
scripts.

Run 31 is the same build at 8 threads. It was cloned at commit c5bb964
and fast-forwarded to 46de45b while it routed; that commit changes only
the ECO's scripts and its Makefile recipe, which make reads when it
starts, so ``make signoff`` was stopped as the finish stage ended (the
ECO had been running for under a second) and started again, and it then
built the ECO and signed off at 46de45b. No stage before the ECO was built
twice. Runs 31 and 32 give the same sign-off figures (103 figures of ``report.json``, the simulation time aside, and ``runs/signoff.csv`` as each wrote it), and the
same ECO changes to the cell.

Commit 46de45b is the fix of runs 29 and 30, where the ECO wrote its
database after an extraction, which drops the detailed router's patches.
``eco.tcl`` now ends by writing the routed database, and each round of
slew repair on the extracted wires is two sessions of its own: one
extracts (``eco_extract.tcl``) and writes no database, the other reads the
routed database with those parasitics (``eco_slew.tcl``), repairs, routes
the changed nets and writes the next round's database, or, with nothing
left, places the fill and writes the ECO's result. Run 32's ECO::

    eco_clock: 0 late port registers moved up the tree
    eco_clock: 160 slow leaves, 3 split, 157 gates made larger
    eco_grid: VDD 5 M8 and 14 M9 straps added
    eco_grid: VSS 5 M8 and 14 M9 straps added
    eco_grid: 632 vias added
    [INFO RSZ-0038] Inserted 9 buffers in 10 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 17 hold buffers.
    eco: 32240 cells held in place
    eco: 0 kept nets reach a pin outside its access windows
    eco: 427 nets to route again
    eco: eco_route1: 48 slew and 0 capacitance misses on the extracted wires
    eco: round 1: 16 cells added or resized on the extracted wires
    eco: round 1: 31 nets to route again after the slew repair
    eco: eco_route2: 0 slew and 0 capacitance misses on the extracted wires
    eco: the result is eco_route2

Before the runs, the two sessions were tried on a small routed block of
the installed flow with a tightened transition limit: 70 misses, 10 cells,
13 nets routed again and no miss in the second round, and the DEF of the
result kept its 508 patch rectangles, where a copy written after an
extraction had none.

2 Verdicts
==========

``make signoff`` of run 32::

    SIGNOFF PASS snapshot_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/snapshot_engine.toml -D variant=repair --release``,
on the same database in a folder of its own, with the clone fast-forwarded
to commit b700960 (run 32's commit with this record, the recorded figures,
the integration notes and the pending list, none of them a flow input)::

    SIGNOFF PASS snapshot_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It passed the lock (3 of 3 items) and the record (21 of 21 figures within
2% of ``runs/signoff.csv`` as run 32 wrote it). The rows of
``signoff/pending`` carry names that are no sign-off configuration's, so
sign-off passes them by: they list the project's own missed targets
(section 5), and no check of sign-off is open. CI (``.ci/run`` on a fresh
clone with an empty home folder, 8 threads) passed at b700960 in 9 min 24 s,
beside the release run.

3 Figures
=========

Release 1.0 from sign-off of run 21 and ``runs/run22_clock_measurements.rst``;
release 1.1 from sign-off of run 32 and ``make clock-report``, ``make
hold-report`` and ``make cost-breakdown`` on its database and sign-off's
parasitics. Skew and insertion are over the register and macro clock pins
of ``clk`` in mode ``func``.

==========================================  =====================  =====================  =====================
Figure                                      Release 1.0 (run 21)   Release 1.1 (run 32)   1.1 target
==========================================  =====================  =====================  =====================
``clk`` skew at SS / FF                     107.1 / 90.5 ps        64.4 / 48.2 ps         60 ps at SS: missed
Mean ``clk`` arrival at SS / FF             289.2 / 185.7 ps       298.6 / 194.0 ps       within 10 ps: met
Port registers of ``clk`` from the mean,    49.9 ps / --           35.2 / 25.1 ps         30 ps: missed at SS
SS / FF
Mean ``axi_clk`` arrival at SS / FF         285 / 182 ps           335.8 / 214.9 ps       (interface change)
Hold at FF, input-port class                +2.4 ps                +6.9 ps                at least +2.4 ps: met
Worst hold at SS / FF                       +18.0 / +2.4 ps        +12.9 / +2.4 ps        --
Hold-repair cells                           6,254                  2,288                  2,000: missed
  on scan inputs                            2,187                  360                    500: met
  on memory inputs / input ports /          480 / 1,358 / 2,223    64 / 863 / 1,001       --
  functional
Hold cells on paths under 50 ps of setup    32                     0                      none: met
at SS
Cell area (``cell_area_um2``)               5,887.6 um2            5,576.8 um2            5,600 um2 (goal): met
  clock network / registers / hold cells /  270.1 / 2,985.7 /      348.9 / 2,985.6 /
  other logic                               638.2 / 1,993.6        233.5 / 2,008.8
Power (``power_mw``, workload at TT)        69.3 mW                70.67 mW               below 69.3 mW (goal):
                                                                                          missed
  clock network / registers / hold cells /  4.09 / 5.44 / 0.47 /   5.58 / 5.44 / 0.21 /
  other logic / macros                      4.09 / 55.22           4.21 / 55.22
Setup WNS at SS, func                       +19.0 ps               +35.3 ps               met
Setup at SS, shift                          +1,149 ps              +1,140 ps              met
Clock-pin slew at TT                        56.2 ps                52.6 ps                60 ps (limit)
Liberty slew at SS                          295.2 ps               302.1 ps               320 ps (limit)
Static drop, VDD / VSS                      1.18% / 2.59%          1.18% / 2.60%          3% (limit)
Placed cells                                36,175                 32,445                 --
SLVT share (``make check-floorplan``)       4.8%                   5.2%                   32% (limit)
Wire                                        416,224 um             425,711 um             --
Router and DRC violations                   0 and 0                0 and 0                --
==========================================  =====================  =====================  =====================

The hold of the input-port class is the worst hold slack at FF of the
paths through that class's hold cells (``make hold-report``), as the
release 1.0 figure of the design review's finding H1 was read; by port
group it is ``dma_in`` +6.9 ps (737 cells), ``scan_in`` +7.9, ``hw``
+12.4, ``hr`` +16.4, ``cpl`` +24.4 and ``axil`` +52.4 ps. The worst hold of
the block at FF, +2.4 ps, lies between two ordering-table registers
(``table_entry[50].tag[6]`` to ``table_entry[28].tag[6]``).

Port registers of ``clk`` by interface, offset from the mean at SS:
``hw`` 34.6 ps, ``hr`` 35.2, ``cpl`` 13.9, ``rsp`` 20.9, ``dst`` 26.7,
``dma_in`` 20.7, ``dma_out`` 33.9, ``scan`` 34.7; at FF the widest is
``dma_out`` at 25.1 ps, then ``scan`` 23.9 and ``dma_in`` 19.2. The
memories' clock pins arrive 269.5 to 283.7 ps at SS, inside the
registers' span.

The excerpts of this run are in ``route_timing.txt`` (worst setup and
hold path of mode func at SS and FF, clock and slew items) and
``route_congestion.txt`` (global route), both written by ``make
run-excerpts``.

4 The project's own scripts and the hand-off
============================================

``make signoff`` ran them on the final database after sign-off, and each
passed: check-withdrawn; check-floorplan (frozen outline, starting
utilization at the freeze, keep-outs, pin sides, macros, signals up to
M7, SLVT 5.2% of 32,445 cells, 16 scan chains of 511 and 512 flops);
scan-shift (16 chains flushed, 768 cycles at 10 ns); reset-x (RTL and
final netlist); clock-report in both modes at both corners. After it,
``make hold-report`` and ``make cost-breakdown`` passed (the groups add
up to sign-off's figures exactly).

``make handoff`` wrote the views from the final database with sign-off's
parasitics of each corner, and check-withdrawn passed on its 7 files.
``make handoff-check`` passed: at each corner 2,205 port times compared,
the largest difference of setup, hold and late clock-to-output 0.01 ps.
The 10 fF held in the model's clock-to-output adds up to 27.4 ps at SS and
12.6 ps at FF, and the layout's early clock-to-output lies up to 246.9 ps
(SS) and 159.3 ps (FF) below the model's.

5 Targets missed
================

Four of the 1.1 targets were missed, each by three runs with different
trees or repairs (runs 27, 28 and 32, and for the tree also the trials of
runs 23 to 25), and each stands in ``signoff/pending`` with its best
figure and cause. None is a limit of the specification.

- Skew 64.4 ps at SS against 60 (run 27: 64.2, run 28: 64.5). The early
  end is set by the port registers of the input and scan interfaces
  (263.4 ps), whose leaves are aimed 15 ps before the mean so that the
  inputs keep their hold (design review H1); the late end by gated leaves
  at 327.8 ps.
- Port registers within 35.2 ps of the mean at SS against 30 (25.1 ps at
  FF). The same early leaves set it: ``hr`` 35.2, ``hw`` 34.6, ``scan``
  34.7 and ``dma_out`` 33.9 ps.
- 2,288 hold-repair cells against 2,000. The scan inputs are within their
  500 (360); the input ports take 863, of them 737 on ``dma_in``, whose
  registers capture the bus from its pins with little hold left by the
  port budget.
- Power 70.67 mW against below 69.3. The hold cells fell from 0.47 to
  0.21 mW, but the clock network rose from 4.09 to 5.58 mW: 650 gate copies
  and the leaf delay buffers of the balance.

6 Interface change
==================

The mean arrival of ``clk`` at the port registers moved by +9.4 ps at SS
and +8.3 ps at FF, within the 10 ps of the target, and the pin windows of
the integration notes move with it (host inputs up to 859 ps after the
``clk`` edge, none changing before 299 ps at SS, 194 ps at FF). The mean
arrival of ``axi_clk`` moved from 285 to 335.8 ps at SS and from 182 to
214.9 ps at FF: the AXI4-Lite registers now sit at the end of the gate
branch's balanced leaves. That is a change of the AXI4-Lite interface: its
inputs may arrive up to 1,586 ps after the ``clk`` edge at SS, and must
not change before 336 ps at SS and 215 ps at FF. The integration notes
state it.

7 Not checked
=============

- The hold of the input ports at FF is read through the input-port hold
  cells (``make hold-report``), not over every path from an input port.
- Run 32's figures were compared with run 31's by sign-off figure and by
  the ECO's log lines; the databases were not compared byte for byte.
- The DRC deck ran on 48 of the die's 238 windows, as sign-off does for a
  die of this size.
