.. ============================================================================
.. run12_eco.rst
.. Routed ECO on run 11: grid, clock leaves, slew, setup and hold
.. ============================================================================

===================================
Runs 12 to 14: ECO on run 11
===================================

Run 12 is ``make eco`` on the routed block of run 11. It reads sign-off's
SS and FF parasitics of run 11 and changes the block in this order:

- ``eco_clock.tcl`` moves the port registers that arrive more than 45 ps
  after the mean clock arrival one level up their tree (11 registers, the
  two late scan-chain ends among them), and splits every clock leaf with a
  register clock pin slower than 65 ps at the slow corner (6 leaves).
- ``eco_grid.tcl`` adds a second pair of M8 straps halfway between the
  existing ones and a second pair of M9 straps between those, with the
  grid's own M7 to M8 and M8 to M9 vias copied to every new crossing (12 M8
  and 28 M9 straps, 736 vias).
- ``repair_design`` (6 slew violations, 6 buffers), setup repair with a
  10 ps margin (18 cells resized, two pin swaps, +11.7 ps on the flow's
  view) and hold repair with the 5 ps margin (519 buffers).
- The cells that repair left alone are locked while the new ones are
  legalized, and the nets whose pins changed (1,126) lose their wires and
  are routed again.

1 Detailed route and DRT-1231
=============================

The first attempt stopped 16 minutes into detailed routing::

    [ERROR DRT-1231] Pin u_ordering_table.table_entry\[34\].tag\[16\]$_DFF_P_/SE does not have access point

The second attempt, with a site kept clear on each side of every new or
moved cell, stopped on the same pin. That flop was not touched by any
repair. A third attempt, which routes the scan enable branch that reaches
it (net7449, 57 pins) again as a whole, was stopped by hand in its first
pass when the grid needed the fix below, so whether it gets past that pin
is not known. The full scope stays in the scripts as ``ECO_SCOPE = full``
and is not signed off.

2 Grid alone
============

The same ECO with ``ECO_SCOPE = grid`` (flow variant ``grid``) changes the
grid alone and routes nothing, so no signal wire moves. Its first version
took the static drop from 21.0 to 8.5 mV on VDD and from 36.2 to 16.6 mV
on VSS, but the new M8 straps beside the macro grid's short M8 pieces near
y = 37 and 127 um got via copies too close to those pieces' own vias::

    fail rule/V7.S.1-2-3: 315 of 'Min. spacing between V7 : 45nm' at (15.63, 126.67) ...
    fail rule/V8.S.1-2: 1311 of 'Min. spacing between V8 : 57.nm' at (18.33, 127.22) ...

In run 13 (commit cc31d9a) every new strap was kept clear of every
existing shape of its layer, which left out one M8 strap of each rail (10
M8 and 28 M9 straps, 694 vias). The same markers stayed, with two M8
feature-length markers at the ends of the piece near y = 127 um: the
copied vias, not the straps, had landed on those pieces. The drop was
8.5 mV on VDD and 18.2 mV on VSS.

In run 14 the vias land on M8 and M9 only where a full-length strap runs
(632 vias). It was made by ``make eco`` with the scripts of commit
d5d6eeb and signed off by ``make signoff``.

3 Run 14: sign-off
==================

``make signoff`` on run 14 ended in SIGNOFF OPEN, with the static drop
within the limit and the deck clean on its 48 sampled windows::

    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  slack        31 of 36 items passed
    OPEN  electrical   9 of 13 items passed
    OPEN  clocks       13 of 16 items passed
    SIGNOFF OPEN snapshot_engine (not signed off): 25 passed; open: slack, clocks, electrical

The drop before and after the grid ECO is given below.

====  ================  ================
Rail  Run 11            Run 14
====  ================  ================
VDD   21.0 mV (2.99%)   8.5 mV (1.22%)
VSS   36.2 mV (5.17%)   18.3 mV (2.61%)
====  ================  ================

No signal wire changed, so the timing misses of run 11 stand, each in
``signoff/pending``: setup -40.7 ps on the merge loop (64 endpoints), hold
-6.4 ps at FF (20 endpoints), Liberty slew on 16 pins at SS, clock-pin
slew up to 88 ps at TT on 20 pins, and the two late scan-chain ends
(71.0 ps). The hand-off views were written from run 14 by ``make
handoff``. The routed ECO of full scope was not run again.

4 Cause of DRT-1231
===================

The cause was found later on a copy of run 11 and is described with the
ECO of run 16 in ``runs/run18_eco.rst``. Padding and the rerouted scan
enable branch above did not address it, and both were taken out of
``eco.tcl``.
