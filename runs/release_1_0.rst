.. ============================================================================
.. release_1_0.rst
.. Release 1.0 of the snapshot engine
.. ============================================================================

=======================
Release 1.0 (run 21)
=======================

1 The run
=========

Run 21 is one ``make signoff`` on a fresh clone of the repository, with
``build/`` a link to an empty folder, started at 10:30 at commit e870daf
with 8 threads. It built every stage from nothing (synthesis, floorplan,
placement, clock tree, global and detailed routing, the finish stage and
the routed ECO of repair scope), then ran ``signoff run
signoff/snapshot_engine.toml -D variant=repair --record`` and the project's
own scripts, and ended at 14:43 without a failure.

At 12:15, with the run in detailed routing, the clone was fast-forwarded to
commit 5b39682, which removes ``signoff/pending`` and adds run 20's record.
Run 20 had shown that nothing failed under the pending rows any more, and
sign-off fails a row with nothing under it. Neither file is an input of any
flow stage, and no stage was built twice; sign-off ran at 5b39682.

Every stage reproduced runs 16 and 20. The synthesized netlist and the
floorplan, placement and clock-tree databases are equal byte for byte to
those of run 16; the global-route database holds the same cells, places and
connections; the detailed router's passes left the same violation counts
(15,593, 2,505, 1,779, 49, 8, 8 and 0) and 416,144 um of wire; and the
routed ECO made the same changes as run 20, with a final DEF equal to run
20's line for line, dates aside::

    eco_clock: 0 late port registers moved up the tree
    eco_clock: 2 slow leaves, 2 split
    eco_grid: VDD 5 M8 and 14 M9 straps added
    eco_grid: VSS 5 M8 and 14 M9 straps added
    eco_grid: 632 vias added
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco: 36149 cells held in place
    eco: 48 nets to route again

2 Verdicts
==========

``make signoff``::

    SIGNOFF PASS snapshot_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock had nothing to compare there, because the clone's folder had no
locked limits beside it; ``record`` wrote the figures to
``runs/signoff.csv`` instead of comparing them. For the release run below,
the locked limits were linked beside the clone, ``signoff lock`` gave LOCK
PASS, and the release run compared the lock.

``signoff run signoff/snapshot_engine.toml -D variant=repair --release``,
on the same database in a folder of its own::

    SIGNOFF PASS snapshot_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It passed the lock (2 of 2 items) and the record (21 of 21 figures within
2% of ``runs/signoff.csv`` as run 21 wrote it).

3 Figures
=========

All from sign-off of run 21 unless the row says otherwise.

==========================================  ===========================================
Figure                                      Run 21
==========================================  ===========================================
Setup WNS at SS, mode func                  +19.0 ps (``rsp_ready`` to the response
                                            queue), TNS 0
Setup at SS, mode shift                     +1,149 ps
Hold at SS                                  +18.0 ps, both modes
Hold at FF                                  +2.4 ps (``hw_data[24]`` to the host write
                                            skid buffer), both modes
Clock-pin slew at TT                        56.2 ps (limit 60)
Liberty slew                                295.2 ps at SS (limit 320)
Port registers from the mean arrival        49.9 ps for ``clk`` (limit 62.5),
                                            11.5 ps for ``axi_clk``
Clock insertion, mean (``make               289.2 ps at SS, 185.7 ps at FF
clock-report``, both modes)
Clock skew over all registers (same)        107.1 ps at SS, 90.5 ps at FF
Static drop                                 8.24 mV (1.18%) VDD, 18.2 mV (2.59%) VSS
Power, workload at TT                       69.3 mW, 55.2 mW of it in the macros
Cells                                       26,455 at synthesis, 36,175 placed,
                                            8,184 flip-flops
Hold buffers                                6,254 (6,234 from global route, 20 from
                                            the ECO), counted by name in the final
                                            database
SLVT share (``make check-floorplan``)       4.8% of 36,175 cells
Die and core                                166.968 x 134.460 um (22,450.5 um2),
                                            core 162.648 x 130.140 um
Wire                                        416,224 um on M2 to M7
Router and DRC violations                   0 and 0 (DRC on 48 of 238 windows)
==========================================  ===========================================

The excerpts of this run are in ``route_timing.txt`` (worst setup and
hold path of mode func at SS and FF, clock and slew items) and
``route_congestion.txt`` (global route), both written by ``make
run-excerpts``.

4 The project's own scripts
===========================

``make signoff`` ran them on the final database after sign-off, and each
passed:

- check-withdrawn: no fakeram_256x128 in the platform copy, the
  synthesized and final netlists, the placed and final databases or the
  GDS.
- check-floorplan: frozen outline, aspect 1.250, starting utilization
  51.97% (52.00% at the freeze), keep-outs, pin sides, macro orientation
  and spacing, signals up to M7, SLVT 4.8%, 16 scan chains of 511 and 512
  flops.
- scan-shift: 16 chains flushed, 768 cycles at 10 ns.
- reset-x: 16 control outputs defined after reset over 1,020 cycles, on
  the RTL and on the final netlist.
- clock-report: modes func and shift at the slow and the fast corner,
  every register on the tree, every interface's port registers within its
  window.

5 Hand-off
==========

``make handoff`` wrote the views from the final database, with sign-off's
parasitics of each corner, into ``build/handoff/``: ``snapshot_engine.gds``,
``.def``, ``.lef``, ``.v``, ``_stub.v``, ``_slow.lib``, ``_fast.lib``,
``_SS.spef``, ``_FF.spef``, ``_func.sdc`` and ``_shift.sdc``, and
check-withdrawn passed on them. ``make handoff-check`` passed: the abstract
placed in a test die with ``check_placement`` clean, and at each corner
2,205 port times compared with the layout's within 0.01 ps. ``make
test-handoff-check`` wrote the slow model again with the driving cells left
in and the check failed it, as it must: 740 setup, 734 hold and 726
clock-to-output times at SS beyond the 1 ps tolerance (up to 29.7 ps), and
none at FF.
