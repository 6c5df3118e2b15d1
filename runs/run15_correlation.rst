.. ============================================================================
.. run15_correlation.rst
.. Global-route estimate against sign-off's extraction
.. ============================================================================

=====================================================
Run 15: global-route estimate against sign-off
=====================================================

Run 15 builds no layout. It times the routed block of run 11, whose signal
wires run 14 keeps, with three kinds of parasitics at the slow corner (SS)
for setup and at the fast corner (FF) for hold:

- the flow's own estimate at global route (``estimate_parasitics
  -global_routing`` on ``5_1_grt.odb`` of run 11 with the platform's
  ``setRC.tcl``),
- the flow's OpenRCX extraction of run 11 (``6_final.spef``),
- sign-off's extraction of run 14 (``parasitics/SS.spef`` and ``FF.spef``).

Each openroad run loads one corner with sign-off's libraries, reads
``constraints/func.sdc`` after ``set ::clock_tree_built 1``, propagates the
clocks and reads the parasitics before and after the SDC, as sign-off
does. The derates are the SDC's in every view. The sign-off view gives
sign-off's figures exactly (-40.7 ps setup on 64 endpoints at SS, -6.4 ps
hold on 20 endpoints at FF), and the estimate gives +2.2 ps on
``format_way[13]``, against +2.1 ps in the flow's own log of that stage.
The scripts and reports are kept in a work folder outside the
repository.

1 Cause
=======

The paths compared are the merge loop's three worst (P1 to P3), the
pass-through register ``out_data[464]`` (P4), the worst read path of a
memory macro (P5) and three of the 20 hold misses at FF (H1 to H3). Each
path is forced through sign-off's pins in every view, so P1 reads +7.5 ps
in the estimate, where its own worst path to ``format_way[13]`` (through
``place7017``) reads +2.2 ps. The split of the
worst one, P1 (``merge_from_write`` to ``format_way[13]``), is given
below in ps.

==================  ========  ==============  =======  ========
Part of P1 at SS    Estimate  parasitics.tcl  OpenRCX  Sign-off
==================  ========  ==============  =======  ========
Launch clock        381.6     385.3           350.3    350.2
Capture clock       280.2     282.6           257.4    257.3
Cell delays         953.6     966.6           994.1    993.5
Net delays          164.3     169.8           179.9    179.3
Reconvergence       29.6      29.6            27.0     27.0
Slack               +7.5      -11.8           -42.0    -40.7
==================  ========  ==============  =======  ========

Of the 48.2 ps between the estimate and sign-off on P1, cell delays give
39.9 ps and net delays 15.0 ps. The estimate's clock arrives 31 ps later
than sign-off's at launch and 23 ps later at capture, which gives the path
8.5 ps more skew than sign-off and 2.6 ps more reconvergence credit. The
cell delays grow because the larger nets of the loop carry 1 to 16% more
capacitance when routed, and the AND3x1 and NOR2x1 drivers of the loop
then switch more slowly (``_30955_/Y`` drives 18.1 fF in the estimate and
20.9 fF routed).

Over the whole block the estimate's wire capacitance is within 4% of
sign-off's (83,553 fF against 80,404 fF). Short nets are estimated high
(sign-off finds 35% less on the nets under 1 fF) and nets of 10 to 30 fF
low (by 3% in sum and by 22% at the 90th percentile). The merge loop's
critical nets are among those that the estimate under-counts.

The layer values explain part of it. The extracted capacitance of the
routed signal nets was fitted to their length on each layer, read from
the routed database. The comparison with the platform's values is given
below (capacitance in fF/um, share of the routed signal wire).

=====  ======  =========  =========  ==========
Layer  Share   Platform   Routed     Difference
=====  ======  =========  =========  ==========
M2     17.9%   0.1845     0.1675     -9%
M3     27.5%   0.1540     0.1743     +13%
M4     19.8%   0.1894     0.1925     +2%
M5     9.5%    0.1716     0.1751     +2%
M6     23.9%   0.1761     0.1965     +12%
M7     1.4%    0.1470     0.1936     +32%
=====  ======  =========  =========  ==========

The via resistance is the same in the platform and in sign-off (17.2, 11.8,
8.2 and 6.3 ohm a cut), and the fit gives 17.5 ohm a cut. The fitted wire
resistance (30 ohm/um on M2, 31 on M3) is lower than the platform's (46
and 36), and with it the estimate moved away from sign-off (P1 at +12.3
ps), so the platform's resistance stays.

The hold misses come from the clock, not from the data. On H1 to H3 the
data paths agree within 2 ps, and the estimate's skew between the gated
branch (``clkbuf_0_clk``) and the register branch (``clkbuf_0_clk_regs``)
is 7.1 to 10.0 ps smaller than sign-off's. The estimate puts the gated
branch 23 ps and the register branch 14 ps later than sign-off on H1.

The other causes were measured as follows:

- Corners loaded together, libraries and SDC mode: +2.2 ps with one
  corner in the functional view against +2.1 ps in the flow's own log,
  so 0.1 ps at most.
- SPEF per corner: sign-off's SS, FF and TT files of run 14 are equal
  byte for byte (one rule set for ASAP7). The ECO read sign-off's files
  with ``-corner`` for each, and its worst slack before repair was
  -42.0 ps against sign-off's -40.7 ps.
- The flow's OpenRCX extraction of run 11 gives -42.0 ps at SS and
  -6.5 ps at FF, 1.3 and 0.1 ps from sign-off's extraction of run 14,
  which has the added straps.
- The routed ECO's +11.7 ps is not a parasitics figure. Its log shows
  EST-0027 ("no estimated parasitics. Using wire load models") before
  each repair, so every net that the ECO changed was timed without wire.

2 Slew
======

At SS the estimate puts the 16 pins that sign-off finds over the 320 ps
limit at 251 to 319 ps. Routed, their slew is 1.07 to 1.35 times the
estimate (1.35 at ``u_passthrough.out_data[464]$_DFF_P_/D``). The five
nets that hold the worst of them carry 1.05 to 1.34 times the estimate's
load. With ``parasitics.tcl`` the ratios fall to 1.21 and 1.20.

3 Fix
=====

``flow/snapshot_engine/parasitics.tcl`` keeps the platform's resistance,
vias and wire estimates and sets each layer's capacitance to the routed
value above. On the same database it moves P1 from +7.5 to -11.8 ps and
closes 40% of the setup gap, and changes hold by less than 2 ps. The
placement estimates are not changed. With the routed block's average wire
(42 ohm/um and 0.179 fF/um on the clock) in place of the M5 clock
estimate, the placement view read 820 hold misses at FF against
sign-off's 20.

The gap between the estimate and sign-off, endpoint by endpoint, is
given below in ps. The rows of hold misses leave out one of sign-off's 20,
which misses by less than 0.01 ps.

======================  =====  ======  =====  =====  ==============
Endpoints               Count  Median  P99    Max    Layer values
======================  =====  ======  =====  =====  ==============
Setup misses, SS        64     37.3    48.5   50.7   platform
Setup within 50 ps, SS  433    32.7    46.4   50.7   platform
Hold misses, FF         19     8.3     11.7   11.7   platform
Hold within 20 ps, FF   3,625  0.7     10.3   13.9   platform
Setup misses, SS        64     18.9    29.6   32.2   parasitics.tcl
Setup within 50 ps, SS  433    15.3    28.2   32.2   parasitics.tcl
Hold misses, FF         19     9.0     14.7   15.2   parasitics.tcl
Hold within 20 ps, FF   3,625  0.6     11.1   15.8   parasitics.tcl
======================  =====  ======  =====  =====  ==============

The margins below are derived from the largest gap with ``parasitics.tcl``.

==================  =====  ====================================================
Variable            Value  Set by
==================  =====  ====================================================
SETUP_SLACK_MARGIN  35 ps  largest setup gap, 32.2 ps
HOLD_SLACK_MARGIN   16 ps  largest hold gap within 20 ps of the limit, 15.8 ps
SLEW_MARGIN         20%    routed slew up to 1.21 times the estimate (17.5%)
CAP_MARGIN          20%    routed net load up to 1.20 times the estimate (16.4%)
==================  =====  ====================================================

Without ``parasitics.tcl`` the same figures give 55 ps, 15 ps, 30% and
30%. The ECO should repair to the same setup and hold margins and give the
nets that it changes an estimate before it repairs.

4 Not checked
=============

- No flow run was made with the new file or margins, so their effect on
  area, on repair time and on the merge loop after routing is not known.
  With ``parasitics.tcl`` the repaired block of run 11 reads -14.1 ps on
  the merge loop, so a 35 ps margin asks for about 49 ps more than the
  repair at global route found in run 11.
- One of sign-off's 64 setup misses is a clock-gating check
  (``u_command_queue.store[5].u_gate.u_cell/ENA`` from ``dst_ready``,
  -8.0 ps), which the flow's libraries leave untimed. It was not followed
  up.
- The estimate was judged on one routed block. The layer values come from
  the 11,918 signal nets of 5 um and more whose names matched between the
  DEF and the SPEF.
- The per-layer use of global routing was not measured, only its total
  (516,571 um against 444,548 um routed).
- The placement estimate on the routed database puts P1 at +264.9 ps,
  far from every other view, so SETUP_SLACK_MARGIN does not bring the
  repair after placement and after the tree to sign-off's target.
- The ECO's estimate for changed nets was not tried.
