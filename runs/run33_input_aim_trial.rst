.. ============================================================================
.. run33_input_aim_trial.rst
.. Input-port leaves aimed 5 ps early instead of 15: routed and signed off
.. ============================================================================

===========================================================
Run 33: input-port leaves aimed 5 ps before the target
===========================================================

1 The run
=========

The skew and the port spread of release 1.1 (run 32) are set at their
early end by the port registers of the input and scan interfaces. The
leaf balance aims those leaves ``input_early_ps`` before the target, 15 ps
in release 1.1 (*Snapshot engine: plan*, clock section), so that the inputs
keep their hold. Run 33 asks what the two missed targets gain, and what the
hold repair pays, when that aim is 5 ps.

Run 33 is one ``make signoff NUM_CORES=6 SIGNOFF_ARGS=`` on a fresh clone
of commit 83be088 (release 1.1), with ``build/`` empty and one line
changed outside the repository: ``set input_early_ps 5.0`` in place of
``15.0`` in ``flow/snapshot_engine/leaf_balance.tcl``. That change is not
committed. The locked limits were not beside the clone, and the run
recorded nothing. It ran at 6 threads, like run 32, from 21:08 to 01:12,
sharing the machine with run 34 (8 threads). Afterwards, ``make
hold-report`` and ``make cost-breakdown`` ran on its database, and so did
``scripts/clock_report.tcl`` again with three decimals; the last was a
copy in a temporary folder that differs only in its number format.

Sign-off::

    SIGNOFF PASS snapshot_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own scripts run by ``make signoff`` passed: check-withdrawn,
check-floorplan (16 chains), scan-shift, reset-x and clock-report.
``make hold-report`` and ``make cost-breakdown`` passed. ``signoff run
--release``, ``make handoff`` and ``make handoff-check`` were not run.

2 At global route
=================

These are the leaf balance's own figures, on the flow's estimate. Every
stage before the balance is the same as in run 32.

==========================================  ==============  ==============
Figure (flow estimate, SS)                  Run 32          Run 33
==========================================  ==============  ==============
Earliest sink after the balance             279.7 ps        292.0 ps
Skew over ``clk`` and ``axi_clk`` sinks     70.3 ps         56.6 ps
Mean sink arrival                           320.9 ps        320.6 ps
Hold buffers inserted at global route       2,271           2,356
==========================================  ==============  ==============

In the routed ECO, 2 kept nets, both to scan-enable pins in the ordering table,
reached a pin outside its access windows, and 418 nets were routed again;
run 32 had 0 and 427. The ECO's extraction found 56 slew misses and
cleared them in one round.

3 Signed off
============

Run 32 figures are from ``runs/release_1_1.rst``. Run 33 figures are from
its sign-off report (``report.json``), ``make clock-report`` (``func``),
``make hold-report`` (FF) and ``make cost-breakdown``.

==========================================  =====================  =====================  ==============
Figure                                      Run 32 (release 1.1)   Run 33                 1.1 target
==========================================  =====================  =====================  ==============
``clk`` skew at SS / FF                     64.4 / 48.2 ps         59.98 / 47.6 ps        60 ps at SS
Mean ``clk`` arrival at SS / FF             298.6 / 194.0 ps       298.1 / 193.6 ps       within 10 ps
Port registers of ``clk`` from the mean,    35.2 / 25.1 ps         30.04 / 18.9 ps        30 ps
SS / FF
Mean ``axi_clk`` arrival at SS / FF         335.8 / 214.9 ps       344.8 / 220.1 ps       --
Hold at FF, input-port class                +6.9 ps                +6.7 ps                at least +2.4
Worst hold at SS / FF                       +12.9 / +2.4 ps        +10.2 / +4.4 ps        --
Hold-repair cells                           2,288                  2,364                  2,000
  scan / memory / input / functional        360 / 64 / 863 /       356 / 34 / 963 /       scan 500
                                            1,001                  1,011
  of the input cells on ``dma_in``          737                    835                    --
Cell area (``cell_area_um2``)               5,576.8 um2            5,583.4 um2            5,600 (goal)
Power (``power_mw``)                        70.67 mW               70.66 mW               below 69.3
  clock network / hold cells                5.58 / 0.21 mW         5.55 / 0.23 mW         --
Setup WNS at SS, func / shift               +35.3 / +1,140 ps      +35.1 / +1,137 ps      --
Clock-pin slew at TT                        52.6 ps                53.6 ps                60 (limit)
Static drop, VSS                            2.60%                  2.60%                  3% (limit)
Placed cells                                32,445                 32,507                 --
Router and DRC violations                   0 and 0                0 and 0                --
==========================================  =====================  =====================  ==============

Sign-off's own figures agree with the clock report: ``clock_skew_ns``
0.059981 and ``port_skew_ns`` 0.030042. At SS the early end of the skew
and of the port spread is now one ``hw`` register at 268.0 ps. Before, it
was the input and scan registers at 263.4 ps. The late end is at 328.0 ps
(run 32: 327.8 ps). Which leaf sets it was not read.

4 Judgement
===========

Run 33 meets the skew target by 0.02 ps and misses the port spread by
0.04 ps. It pays for this with 76 more hold-repair cells, 98 of them on
``dma_in``, and it moves the ``axi_clk`` mean 9 ps further from release
1.0. Power and area barely change. The input aim is therefore a trade
between the two clock figures and the input-port hold cells, and at 5 ps
both clock figures sit on their bounds. This run does not make that trade
for a release. The pending rows of release 1.1 stand with run 32's
figures, and this record gives the trade for the next tree change to weigh.

5 Not checked
=============

- Run 33 was not compared with the locked limits, and nothing was recorded
  or handed off from it.
- The three-decimal clock figures come from a copy of the project's
  clock report in a temporary folder, changed only in its number format.
  Its one-decimal figures (60.0 and 30.0 ps) come from ``make
  clock-report``.
