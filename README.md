<!-- ======================================================================= -->
<!-- README.md                                                               -->
<!-- Snapshot engine block repository                                        -->
<!-- ======================================================================= -->

# Kokopo-SCE snapshot engine

`snapshot_engine` is the write-cache snapshot consistency engine of one
DDR5-6400 channel of a storage array controller. It keeps the directory of
4,096 cache slots (256 sets of 16 ways in eight fakeram_256x64 macros read
together), decides copy-on-write against destages in flight in an ordering
table of ORDER_DEPTH entries, keeps four snapshot epochs in two
fakeregfile_128x64 bitmaps, destages the oldest sealed epoch to the back end,
and carries a 576-bit host-DMA bus from west to east through two register
stages. It is closed on ASAP7 at 800 MHz as one flat block.

![Routed layout of run 11](doc/figures/layout.png)

The picture shows the routed block of run 11 by instance kind: directory
and bitmap macros, register columns of the pass-through bus at the west and
east edges, flip-flops, clock gates and other logic.

## Targets and results

The targets are the specification's. Each figure names the run that made
it. Runs are listed in `runs/runs.rst`, bench figures come from the
testbench's `workload` run, and every figure below was made from the RTL of
commit 1fa10c7. Runs 10 and 11 were built with the flow files of commit
593d0fb on the placement of run 8 (commit 74543e6), and run 14 is the grid
ECO of commit d5d6eeb on run 11. Timing figures are sign-off's, with
extracted parasitics, unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps | 1.25 ns | -40.7 ps on the merge loop, 64 endpoints (+2.1 ps on the flow's estimate at global route) | sign-off run 14 |
| Hold at SS and FF, 8 ps | 0 ps | -6.4 ps at FF on 20 endpoints, -0.5 ps at SS on one | sign-off run 14 |
| AXI4-Lite clock, synchronous | 2.5 ns | met, port skew 7.3 ps | sign-off run 14 |
| Scan shift | 10 ns | setup met; hold as in func | sign-off run 14, mode `shift` |
| Port registers near the mean clock arrival | 5% of the period | two scan-chain ends 71.0 ps after the mean against 62.5 ps; every other port register within | sign-off run 14 |
| Clock-pin slew at TT | 60 ps | 88 ps on 20 of 8,139 register clock pins | sign-off run 14 |
| Lookup latency | at most 7 cycles | 5 | bench, sign-off run 14 |
| Pass-through latency | exactly 2 cycles | 2 | bench, sign-off run 14 |
| Lookup rate (lookups + write-backs per cycle) | at least 99% | 99.99% | bench, sign-off run 14 |
| Destages in flight | ORDER_DEPTH | 80 of 80 | bench |
| Outline | 1.25:1 at 52% starting utilization | 162.65 x 130.14 um core, 52.00% | run 8, `make check-floorplan` |
| SLVT share of instances | at most 32% | 6.2% of 36,562 cells | run 14, `make check-floorplan` on the final database |
| Signal layers | M1 to M7 | M2 to M7 | sign-off run 14 |
| Static IR drop | at most 3% (21 mV) | 8.5 mV (1.22%) on VDD, 18.3 mV (2.61%) on VSS | sign-off run 14 |
| Withdrawn fakeram_256x128 | none | none in the platform copy, netlists, databases or GDS | `make check-withdrawn` in run 14 |
| Size | about 50,000 cells | 26,515 cells at synthesis and 24,869 in sign-off's count, with ORDER_DEPTH 80 | sign-off run 14 |

## State

The block is not signed off. The last `make signoff` (run 14) ended in
SIGNOFF OPEN: every check passed except slack, electrical and clocks,
whose misses are all listed in `signoff/pending`. Setup misses by 40.7 ps
on the merge loop and hold by 6.4 ps at FF, 16 routed nets exceed the
Liberty slew limit at SS, 20 register clock pins have up to 88 ps of slew
at TT against 60 ps, and two scan-chain ends in the write-row stage
arrive 71.0 ps after the mean clock arrival against 62.5 ps. Routing, DRC
(on the 48 windows that the deck samples), LVS, power and the static IR
drop pass. The project's own checks pass except the clock report, which
finds the same two scan-chain ends.

Closed: the specification and review table, the two protocol models, the
RTL at full size, the testbench (12 runs, lines and branches covered in
full, 29 of 30 and 19 of 20 mutants caught), the constraints by mode,
synthesis, floorplan, placement, scan chains (16, flushed by `make
scan-shift` on the final netlist), the clock tree, routing without a
violation (run 11), GDS, DRC, LVS and the static IR drop (run 14). RTL freeze is declared at
commit 1fa10c7; later RTL changes need a reason from a report, a review or
a failing test.

Open: the timing misses above. The routed ECO that addresses them
(`make eco ECO_SCOPE=full`: clock leaves split, late port registers moved
up their tree, slew, setup and hold repair; +11.7 ps setup and hold met on
its own view) stopped twice in detailed routing with DRT-1231 on the scan
enable pin of a flop that it had not touched, and a third attempt was
stopped for time (`runs/run12_eco.rst`). The hand-off views of run 14
(`make handoff`: GDS, LEF abstract, Liberty for each corner written in a
session of its own, netlist, SPEF, SDC) are written but have not been read
by a top level. The design is about half the planned size with ORDER_DEPTH
at its largest legal value, 80, and no logic has been added to reach a
size. The block is one flat level, so flat timing across a hierarchy does
not apply. Every miss stands in `signoff/pending` with its figure and
cause.

## Use

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs the block off. It also needs Yosys, OpenROAD,
OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout and tclsh, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks on the RTL, the flow through global placement with its checks, the early sign-off and the floorplan check |
| `make place`, `make cts`, `make route`, `make eco` | Synthesis, floorplan, placement, clock tree, routing and the routed ECO, each stage redone when its inputs' content changes |
| `make signoff` | Rebuilds the block to GDS and its routed ECO (`ECO_SCOPE=grid` by default), and runs `signoff` on it with the project's own scripts; takes hours, outside CI |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC for the controller's top level |
| `make bump-sources` | Prints the sign-off configuration's supply feed points for the M9 straps of the final database |
| `make model` | The two Murphi models (outside CI) |
| `make check-withdrawn`, `make check-floorplan`, `make scan-shift`, `make reset-x`, `make clock-report` | The project's own checks: memory change, floorplan targets, scan chains, four-state reset, clock skew and insertion |

## Contents

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `sim/` | Behavioural models of the two SRAM macros |
| `tb/` | Reference model and self-checking testbench |
| `model/` | Murphi models of the messages and the set pipeline |
| `constraints/` | SDC of the flow and of the sign-off modes `func` and `shift` |
| `flow/` | Flow settings and the block's floorplan, power, scan and clock scripts |
| `scripts/` | Memory set-up script and the project's own checks |
| `signoff/` | Sign-off configuration and locked limits |
| `doc/` | Plan, interface specification, integration notes, design review, models |
| `runs/` | Run table and run records |
| `tests/cases/` | Test inputs written by the project |
