.. ============================================================================
.. run29_eco_extraction.rst
.. The routed ECO's slew repair on its own extraction, routed and signed off
.. ============================================================================

============================================================
Runs 29 and 30: slew repaired on the ECO's own extraction
============================================================

1 The runs
==========

Runs 29 and 30 are each one ``make signoff`` on a fresh clone of commit
1f1055d, with ``build/`` empty and the locked limits beside the clone,
run 29 at 8 threads and run 30 at 6. Their sign-off figures are equal
(103 figures of ``report.json``, the simulation time aside), and so are
their failures. Both ended::

    SIGNOFF FAIL snapshot_engine (not signed off): 25 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock passed in the same run. The project's own scripts passed on the
final database: check-withdrawn, check-floorplan (SLVT 5.2% of 32,445
cells, 16 chains), scan-shift and clock-report in both modes.
``make hold-report``, ``make cost-breakdown``, ``signoff run --release``
and ``make handoff`` were not run.

2 What the new ECO step did
===========================

The ECO's extraction found run 28's 48 enable pins over the slew limit,
repaired them with 16 cells, routed 31 nets again, and found none left on
a second extraction::

    eco: eco_route1: 48 slew and 0 capacitance misses on the extracted wires
    eco: round 1: 16 cells added or resized on the extracted wires
    eco: round 1: 31 nets to route again after the slew repair
    eco: eco_route2: 0 slew and 0 capacitance misses on the extracted wires
    eco: round 2: 0 cells added or resized on the extracted wires

Sign-off's electrical check passed (13 of 13), as did clocks (16 of 16)
and slack (36 of 36).

3 The failures
==============

The detailed router ended its last ECO pass with no violation, but
sign-off found 21,694 rows in its routing violations (Min_Area on M2 13,333,
Corner_Spacing on M2 to M7 4,846, and others), 10,694 DRC markers in the
judged rules (V1.M2.EN.2 9,557, M3.S.6 957, M2.S.6 170, V1.S.3 10), and six
wires of the database missing from the GDS. Sign-off's routing check
gives the cause in a note::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO extracts after its last detailed route (``eco_route2``) and
writes the database after that, so the router's patches (minimum-area
and end-of-line fills) are lost. The fix is to keep the database routed
before the last extraction: write it before extracting, and after a round
that changes no cell continue from that copy, in a session of its own.
It was not made or run.

4 Figures
=========

Sign-off of run 29 and ``make clock-report`` (mode ``func``, extracted).
The clock tree and placement are those of run 28 (``run28_eco_gates.rst``),
and the clock figures are equal to its figures.

=========================================  =====================  =====================  ============
Figure                                     Release 1.0 (run 21)   Run 29                 1.1 target
=========================================  =====================  =====================  ============
``clk`` skew, registers and macros, SS     107.1 ps               64.5 ps                60 ps
Mean ``clk`` arrival, SS / FF              289.2 / 185.7 ps       298.6 / 194.1 ps       +/- 10 ps
Port registers from the mean, SS / FF      49.9 ps / --           35.2 / 25.1 ps         30 ps
Setup WNS at SS (func)                     +19.0 ps               +35.3 ps               0
Hold at SS / FF                            +18.0 / +2.4 ps        +12.9 / +2.5 ps        FF >= +2.4
Cell area                                  5,887.6 um2            5,576.8 um2            5,600 um2
Power, workload at TT                      69.3 mW                70.67 mW               < 69.3 mW
  macros / clock / registers / other       55.2 / 4.09 / 5.44 /   55.22 / 5.58 / 5.44 /
                                           4.56                   4.42
Clock-pin slew at TT                       56.2 ps                52.8 ps                60 ps
Static drop, VSS                           2.59%                  2.60%                  3%
Placed cells                               36,175                 32,445
=========================================  =====================  =====================  ============

The hold-repair cells were not counted by class on this database; run 28,
with the same tree and 16 cells fewer, had 2,288.
