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

![Routed layout of run 16](doc/figures/layout.png)

The picture shows the routed block of run 16 by instance kind: directory
and bitmap macros, register columns of the pass-through bus at the west and
east edges, flip-flops and clock gates.

## Targets and results

The targets are the specification's. Each figure names the run that made
it, and runs are listed in `runs/runs.rst`. Run 16 is the second full pass,
built from an empty build folder with the RTL of commit 3257918, and its
stage inputs are those of commit aa180ff. Run 19 is the grid-only ECO on
it, signed off by `make signoff` at commit aa180ff. Bench figures come from
the testbench's `workload` run. Timing figures are sign-off's, with
extracted parasitics, unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps | 1.25 ns | +26.6 ps, worst on the merge loop | sign-off run 19 |
| Hold at SS and FF, 8 ps | 0 ps | +18.4 ps at SS; -3.8 ps at FF on one input-port endpoint | sign-off run 19 |
| AXI4-Lite clock, synchronous | 2.5 ns | met, port skew 8.9 ps | sign-off run 19 |
| Scan shift | 10 ns | setup +1,149 ps at SS; hold as in func | sign-off run 19, mode `shift` |
| Port registers near the mean clock arrival | 5% of the period (62.5 ps) | 47.7 ps | sign-off run 19 |
| Clock-pin slew at TT | 60 ps | 66.3 ps on 13 of 8,184 register clock pins | sign-off run 19 |
| Liberty slew limit | 320 ps | 333.6 ps at SS on 22 pins of one broadcast net | sign-off run 19 |
| Lookup latency | at most 7 cycles | 5 | bench, sign-off run 19 |
| Pass-through latency | exactly 2 cycles | 2 | bench, sign-off run 19 |
| Lookup rate (lookups + write-backs per cycle) | at least 99% | 99.99% | bench, sign-off run 19 |
| Destages in flight | ORDER_DEPTH | 80 of 80 | bench, sign-off run 19 |
| Outline | 1.25:1 at 52% starting utilization | 162.648 x 130.140 um core frozen at 52.00%; this netlist starts at 51.97% | run 19, `make check-floorplan` |
| SLVT share of instances | at most 32% | 4.8% of 36,151 cells | run 19, `make check-floorplan` on the final database |
| Signal layers | M1 to M7 | M2 to M7 | sign-off run 19 |
| Static IR drop | at most 3% (21 mV) | 8.24 mV (1.18%) on VDD, 18.2 mV (2.59%) on VSS | sign-off run 19 |
| Withdrawn fakeram_256x128 | none | none in the platform copy, netlists, databases or GDS | `make check-withdrawn` in run 19 |
| Size | about 27,000 cells at synthesis (50,000 planned, as a ceiling) | 26,455 cells at synthesis, 36,151 placed, ORDER_DEPTH 80 | sign-off run 19 |

## State

The block is not signed off. The last `make signoff` (run 19) ended in
SIGNOFF OPEN, with 25 checks passed and slack, clocks and electrical open.
Setup, the port budgets, routing, DRC (on the 48 windows
that the deck samples), LVS, power and the static IR drop pass. Three small
misses are open, each in `signoff/pending` with its figure and cause: hold
at FF by 3.8 ps on one input-port endpoint (`rsp_ready` to the response
queue's count), the Liberty slew limit on 22 pins of one ordering-table
broadcast net (333.6 ps against 320 ps), and register clock-pin slew at TT on
13 pins of one AXI4-Lite leaf (66.3 ps against 60 ps). The project's own
scripts pass on the final database: check-withdrawn, check-floorplan
(outline, SLVT 4.8%, 16 chains), scan-shift (16 chains flushed), reset-x
(RTL and netlist) and clock-report (insertion 288.5 ps mean at SS, skew
104.2 ps, every interface within its window). `make handoff-check` passes on
the views of run 19, and `make test-handoff-check` shows it failing on a
model written with the driving cells left in.

The block has not been released. Release 1.0 is to come from one `make
signoff` on a clean checkout with an empty build folder. Run 19 was built
from an empty build folder, stage by stage as the flow files were
committed, and every stage's recorded inputs equal those of commit aa180ff,
but it is not that single run, which takes about three hours.

The merge loop, 40.7 ps short in run 14, now passes with 26.6 ps to spare:
each of the 16 ways has its own copy of the row selects (RTL change for run
14's worst path, `runs/run17_merge_select.rst`). The flow's estimate was
fitted to run 11's extraction and the repair margins set from the measured
gap (`runs/run15_correlation.rst`), the late gated branches were pulled up
the clock tree, the memory clock pins got their own buffers, and the scan
chains were reordered by clock leaf, which cut the scan share of hold
buffers from 63% to 41% (`runs/run16_full_pass.rst`).

The routed ECO of full scope now routes clean: its DRT-1231 came from kept
wires that end on a pin inside a window of the router's first pass with
none of that pin's access points, and such nets are routed again. On run
16, though, its clock changes left more hold and setup misses than the
block had without them, so the grid-only ECO is signed off
(`runs/run18_eco.rst`). The three open misses are what the full scope was
meant to repair.

Closed: the specification and review table, the two protocol models, the
RTL at full size, the testbench (12 runs, lines and branches covered in
full, 29 of 30 and 19 of 20 mutants caught, the two survivors shown
equivalent in *Snapshot engine: plan*, section 10.1), the constraints by
mode, synthesis, floorplan, placement, scan chains, the clock tree, routing
without a violation, GDS, DRC, LVS, the static IR drop and the hand-off
views of run 19. RTL freeze was declared at commit 1fa10c7, and the one
later RTL change (commit 3257918) names its report.

## Use

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs the block off. It also needs Yosys, OpenROAD,
OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout and tclsh, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks on the RTL beside the flow through global placement with its checks, the early sign-off and the floorplan check |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco` | Synthesis, floorplan, placement, clock tree, routing and the routed ECO, each stage redone when its inputs' content changes |
| `make signoff` | Rebuilds the block to GDS and its routed ECO (`ECO_SCOPE=repair` by default: grid, clock leaves, slew, setup and hold; `grid` for the grid alone, `full` to move late port registers too), and runs `signoff` on it with the project's own scripts; takes hours, outside CI |
| `make handoff`, `make handoff-check` | The views for the controller's top level (GDS, DEF, LEF abstract, Liberty per corner, netlist, port stub, SPEF, SDC), and the check that reads them as a top level does |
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
| `flow/` | Flow settings and the block's floorplan, power, scan, clock and ECO scripts |
| `scripts/` | Memory set-up script, the project's own checks and the hand-off check |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface specification, integration notes, design review, models |
| `runs/` | Run table, run records and report excerpts |
| `tests/cases/` | Test inputs written by the project |
