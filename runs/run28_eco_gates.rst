.. ============================================================================
.. run28_eco_gates.rst
.. The leaf-balanced tree with the scan chains dealt out by leaf and the
.. routed ECO's larger gates, routed and signed off
.. ============================================================================

=====================================================================
Run 28: scan chains by leaf and larger gates in the ECO, signed off
=====================================================================

1 The run
=========

Run 28 is one ``make signoff`` on a fresh clone of commit e4cc0b0, with
``build/`` empty and the locked limits beside the clone, at 6 threads. It
carries the flow of run 27 with the scan chains dealt out by clock leaf
(trial u of run 25) and the routed ECO's step that gives a slow leaf
driven by a gate copy the next larger gate. It ended::

    SIGNOFF FAIL snapshot_engine (not signed off): 27 passed; failed: electrical

The clock check passed, at TT too: the seven clock pins of run 27 over
60 ps were cleared by the larger gates. The project's own scripts
(check-withdrawn, check-floorplan, scan-shift, reset-x and clock-report)
were run on its final database; clock-report passed.

The figures below were read off the run's ``report.json`` and the
project's reports while its build folder existed. The machine that held
the folder was replaced before this record was written, so its logs and
database are gone, and nothing more can be read off them.

2 The failure
=============

Data slew at SS, in both modes::

    fail slew/func/SS: 48 pins over; worst u_ordering_table.table_entry[30].u_tag_gate.u_cell_copy3/ENA 0.4176 ns (at most 0.32)

The pins are enables of the ordering table's clock-gate copies. The ECO's
new step swapped slow leaves' gates from ICGx2 to ICGx4, whose ENA pin
loads its net more. Such a net, ``table_entry[30].fill_here``, is driven
by a NOR2x1 and reaches four ENA pins over about 65 um and an OA21 input.
The ECO's slew repair ran before the routes were redone and saw 10 slew
misses, since it estimates a net whose pins changed from its wire load
(EST-0027); the nets routed again came out slower than that estimate.

Commit 1f1055d makes the ECO extract its own routed block, as the finish
stage does, repair slew and capacitance again on those parasitics and
route the nets of the changed cells again, up to three rounds. It had not
run through an ECO when this record was written.

3 Figures against release 1.0 and run 27
========================================

Sign-off of run 28, and ``make clock-report`` (mode ``func``, extracted),
``make hold-report`` (FF, extracted) and ``make cost-breakdown`` on its
final database.

=========================================  =====================  =====================  =====================  ============
Figure                                     Release 1.0 (run 21)   Run 27                 Run 28                 1.1 target
=========================================  =====================  =====================  =====================  ============
``clk`` skew, registers and macros, SS     107.1 ps               64.2 ps                64.5 ps                60 ps
``clk`` skew, FF                           90.5 ps                53.0 ps                48.2 ps                (reported)
Mean ``clk`` arrival, SS / FF              289.2 / 185.7 ps       301.3 / 194.9 ps       298.6 / 194.1 ps       +/- 10 ps
``axi_clk`` registers, SS                  273.6 to 294.1 ps      313.7 to 363.6 ps      292.9 to 350.4 ps
Port registers from the mean, SS / FF      49.9 ps / --           33.6 / 24.1 ps         35.2 / 25.1 ps         30 ps
Setup WNS at SS (func)                     +19.0 ps               +8.2 ps                +35.3 ps               0
Hold cells on paths under 50 ps of setup   32                     7                      0                      0
Worst hold slack                           +2.4 ps                +4.0 ps                +2.2 ps                0
Hold at FF, input-port class               +2.4 ps                --                     +6.0 ps                >= +2.4
Hold-repair cells                          6,254                  3,234                  2,288                  2,000
  input port                               1,358                  1,126                  863
  scan input                               2,187                  1,040                  360                    500
  memory input                             480                    86                     64
  functional                               2,223                  982                    1,001
  output port                              6                      0                      0
Cell area                                  5,887.6 um2            5,670.4 um2            5,575.8 um2            5,600 um2
Power, workload at TT                      69.3 mW                70.81 mW               70.67 mW               < 69.3 mW
  macros / clock / registers / hold /      55.2 / 4.09 / 5.44 /   55.22 / 5.74 / 5.45 /  55.22 / 5.58 / 5.44 /
  other                                    0.47 / 4.09            0.28 / 4.12            0.21 / 4.21
Placed cells                               36,175                 33,413                 32,429
=========================================  =====================  =====================  =====================  ============

The input-port class of run 28 is ``dma_in`` 737, ``hw`` 41, ``hr`` 47,
``scan_in`` 18, ``cpl`` 14 and ``axil`` 2. The worst hold slack of the
run (+2.2 ps) is below release 1.0's +2.4 ps; the hold of the input-port
class at FF, which the 1.1 target names, is +6.0 ps (``dma_in``). The
area groups of ``make cost-breakdown`` were: clock network 348.9 um2
(clock buffers 131.9, their dummy loads 24.3, gates 192.7), registers
2,985.6, hold cells 233.5, other logic 2,007.8.

Port registers by interface, offset from the mean at SS: ``hw`` 34.6 ps,
``hr`` 35.2, ``cpl`` 13.9, ``rsp`` 20.9, ``dst`` 26.7, ``dma_in`` 20.7,
``dma_out`` 33.9, ``scan`` 34.7; at FF the widest was 25.1 ps
(``dma_out``). Every one lies within the 62.5 ps window of the clock check,
and four interfaces lie over the 30 ps target at SS. The memories' clock
pins arrived 269.5 to 283.7 ps at SS, inside the registers' span.

4 What this run shows
=====================

- Dealing the scan chains out by leaf took the scan-input hold cells from
  1,040 (run 27) to 360, within the 500 of the target, and the hold cells
  from 3,234 to 2,288; the input-port class (863, ``dma_in`` 737) is now
  the largest after the functional one.
- The larger gates cleared clock slew at TT, and their ENA load failed
  data slew at SS: the ECO has to see the routed wires of the nets it
  changes, which commit 1f1055d gives it.
- Area met its goal (5,575.8 um2); power did not (70.67 mW, the clock
  network 1.5 mW over release 1.0's).
- Skew (4.5 ps over) and port spread at SS (5.2 ps over) moved little
  from run 27; the port spread is set by the ``hw``, ``hr``,
  ``dma_out`` and scan port registers.

5 Not checked
=============

- ``signoff run --release``, ``make handoff`` and ``make handoff-check``
  were not run, since the run did not pass.
- The ECO of commit 1f1055d was not tried on this database before the
  database was lost.
