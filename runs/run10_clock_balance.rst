.. ============================================================================
.. run10_clock_balance.rst
.. Clock slew in the ordering table and port registers near the mean
.. ============================================================================

=====================================================================
Runs 10 and 11: ordering table clock buffers and port register timing
=====================================================================

Both runs start from the placed database of run 8 (bitmaps under directory
columns 0 and 1, macro grid with its own M7 straps), built by ``make place``
from the flow files of commit 74543e6, which are unchanged up to placement
since. Run 10 took it through ``make cts`` and into global route with the
scripts of run 9. Run 11 is ``make global-route route`` with the scripts of
commit 593d0fb.

1 Run 10: what the clock tree left
==================================

The clock tree of run 10 was read on ``4_cts.odb`` with placement
parasitics, by ``make clock-report`` and by short scripts in the build
folder that list latency by clock gate and clock-pin slew at the typical
corner.

The ordering table's 160 entry gates drive their flops directly, as set in
run 7 to keep their trees out of the table's centre. Each gate's 14 or 26
flops lie up to 60 um from it, and at the typical corner 3,201 register
clock pins had a slew above the 60 ps that sign-off allows, up to 197 ps::

    197.1 u_ordering_table.table_entry[23].tag[5]$_DFF_P_/CLK
    196.9 u_ordering_table.table_entry[23].tag[12]$_DFF_P_/CLK
    over 60: 3201

Every other register clock pin stood at 62 ps or less with the platform's
clock wire estimate (51 ohm/um), and at 47 ps or less with the M5 estimate
that the flow gives the tree (a trial of the tree builder alone on the
placed database, at the typical corner). Smaller clusters for the tree
builder (size 10, diameter 35 um, or diameter 35 alone) left one pin at 65
and 75 ps, so the tree settings stay.

The tree builder balances the clock gates' inputs against the free
registers, so the gated 512- and 576-bit row registers arrive 30 to 75 ps
after the mean and the free registers before it. Counted by their paths to
the ports, as sign-off counts them, the port registers of the queues and of
the request skid buffers stood up to 72 ps before the mean at the slow
corner, against a window of 62.5 ps::

    interface clock     count      min     mean      max     skew   offset   window  result
    rsp       clk          55    303.3    331.6    354.9     51.6     72.3     62.5  FAIL
    dst       clk          55    303.6    317.2    352.7     49.2     72.1     62.5  FAIL

Hold repair at global route stood at -41.7 ps on a scan path for over 20
minutes, since that step bars the HB delay cells again. Run 10 was stopped
there.

2 Changes for run 11
====================

- ``post_cts.tcl`` splits each ordering table gate's flops into groups of at
  most ten within 30 um (half perimeter) and puts a BUFx4 at the centre of
  each group, driven by the gate: 739 buffers.
- ``post_cts.tcl`` then measures every register on a port path against the
  mean clock arrival at both corners, with the platform's clock wire
  estimate, and puts a BUFx2 ahead of the clock pins of those more than
  42 ps before it, a buffer per leaf net and round. Four rounds inserted 34
  buffers::

      post_cts: round 1, port registers up to 77.3 ps before the mean (u_command_queue.count\[0\]$_SDFF_PN0_ slow), 20 leaf nets to delay
      post_cts: round 2, port registers up to 55.4 ps before the mean (u_response_queue.out_data\[13\]$_SDFFE_PN0P_ slow), 11 leaf nets to delay
      post_cts: round 3, port registers up to 50.5 ps before the mean (u_response_queue.out_data\[13\]$_SDFFE_PN0P_ fast), 3 leaf nets to delay
      post_cts: round 4, port registers up to 41.0 ps before the mean (u_response_queue.out_data\[27\]$_SDFFE_PN0P_ fast), 0 leaf nets to delay

- ``global_route.tcl`` names every barred xp cell except the HB delay
  cells, so that hold repair at global route may use them.
- ``make clock-report`` counts the port registers of an interface by their
  paths to its ports instead of by name.

3 Run 11: clock tree and global route
=====================================

Repair after the tree (placement parasitics, ``make cts`` log)::

    [INFO RSZ-0046] Found 4813 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5403 hold buffers.
    worst slack max 6.1
    worst slack min 4.6

``make clock-report`` on ``4_cts.odb`` passed at both corners, with
insertion 284 to 486 ps at the slow corner and 196 to 370 ps at the fast
one::

    interface clock     count      min     mean      max     skew   offset   window  result
    hw        clk          96    348.9    357.5    375.3     26.4     33.1     62.5  PASS
    hr        clk          96    341.5    356.3    375.3     33.8     40.6     62.5  PASS
    cpl       clk          32    347.0    349.0    362.6     15.6     35.1     62.5  PASS
    rsp       clk          55    340.3    357.1    371.8     31.5     41.7     62.5  PASS
    dst       clk          55    349.8    360.8    368.6     18.8     32.2     62.5  PASS
    dma_in    clk         577    362.0    410.5    418.2     56.3     36.2     62.5  PASS
    dma_out   clk         577    350.8    405.1    411.8     61.0     31.2     62.5  PASS
    axil      axi_clk      54    333.4    339.8    345.6     12.2      6.4    125.0  PASS

The largest register clock-pin slew at the typical corner fell to 62 ps
with the platform's clock wire estimate, none in the ordering table.

Global route ended without overflow after five extra passes, with M6 used
to 36.6% (``runs/route_congestion.txt``). Repair on its parasitics took
setup from -49.5 ps (31 endpoints in the set pipeline's format stage) to
+2.1 ps, and hold to +3.7 ps with 14 buffers, in 12 minutes for the stage
against 24 in run 9.

4 Run 11: detailed route
========================

``make route`` with eight threads routed the block without a violation in
79.5 minutes (run 9 had stopped its second pass). The first pass left
14,185 violations, mostly end-of-line keep-out, shorts and re-checks on M2,
and the later passes cleared them::

    pass                 violations   minutes
    0                        14,185      22.8
    1 (optimization)          1,888      27.0
    2 (optimization)          1,174      14.9
    3 (optimization)             26       6.7
    4 (guide tiles)               6       1.1
    5 (guide tiles)               6       0.3
    6 (stubborn tiles)            0       2.4

The routed wire length is 445,803 um with 428,225 vias; M7 carries
5,570 um.

5 Run 11: sign-off
==================

``make signoff`` on the routed block of run 11 (commit 593d0fb) ended in
SIGNOFF FAIL. The drc, routing and lvs checks passed on their items, and
every timing check could run. The misses are listed below.

===================  ==================================================================
Check                Miss
===================  ==================================================================
slack                setup -42.0 ps at SS on the merge loop (merge_from_write to
                     format_way[13]), 71 endpoints, -0.746 ns in all; hold -6.5 ps at FF
                     on 19 endpoints, -0.8 ps at SS on 2
electrical           Liberty slew over 320 ps on 18 pins at SS and 12 at FF
clocks               register clock-pin slew up to 88 ps at the typical corner on 20 pins
                     of the axil counters and the format stage; two scan-chain ends in
                     the write-row stage 71 ps after the mean clock arrival at SS
ir                   VSS 36.2 mV (5.2%) at the west edge, VDD 21.0 mV (2.99%)
===================  ==================================================================

The write-row registers on the port paths are the first and last flops of
scan chains: scan_in and scan_out have budgets in the functional mode too,
and the port-register search in ``post_cts.tcl`` had left the scan ports
out. The VSS bumps nearest the west edge stand 49 um from it, so the
current of the west strip ran about 40 um along M8 pairs 21.6 um apart.
The project's own checks passed, with an SLVT share of 6.2% of 36,562
cells on the final database.
