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

![Routed layout of release 1.1 (run 32)](doc/figures/layout.png)

The picture shows the released block (run 32) by instance kind: directory
and bitmap macros, register columns of the pass-through bus at the west and
east edges, flip-flops and clock gates.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its block was built and signed off by one
`make signoff` (run 21) on a clean checkout with an empty build folder,
started at commit e870daf; while it routed, the checkout was moved to
commit 5b39682, which removes the pending list and adds run records and
changes no flow input, and sign-off ran there. The verdict is SIGNOFF
PASS (27 checks passed), and `signoff run signoff/snapshot_engine.toml
--release` on the same database gave SIGNOFF PASS (29 passed, the lock and
the record among them). The project's own scripts passed on it, and the
hand-off views were built from it (`runs/release_1_0.rst`). Run 34 rebuilt
it from the tag `v1.0` on a clean checkout, with an empty build folder and
8 threads: SIGNOFF PASS (27 passed), and the figures it recorded equal run
21's.

## Release 1.1

Release 1.1 is tagged `v1.1`. It rebuilds the clock tree so that hold
repair has little left to do; the specification's targets, the locked
limits, the frozen outline, the RTL and the locked testbench are those of
1.0. Its block was built and signed off by one `make signoff` (run 32) on
a clean checkout of commit 46de45b with an empty build folder and the
locked limits beside it, at 6 threads: SIGNOFF PASS (28 checks passed,
the lock among them), and `signoff run signoff/snapshot_engine.toml -D
variant=repair --release` on the same database, at commit b700960, gave
SIGNOFF PASS (29 passed, the lock and the record among them). Run 31, the same commit at
8 threads, gave the same figures. The project's own scripts passed on the
database, and the hand-off views were built from it and passed `make
handoff-check` (`runs/release_1_1.rst`).

What changed, all in the flow (*Snapshot engine: plan*, section 5.4):
every clock gate but the AXI4-Lite one is copied by location among its
flip-flops, so that no tree hangs below a gate, and the root delay chain
and the local group buffers are gone; the tree is balanced at global route
on the routed estimate, by subtrees and then leaf by leaf with delay
buffers, with the memories' and the input ports' leaves aimed early; hold
is repaired once, after the balance, with a margin set by class from the
measured gap; the scan chains are dealt out by clock leaf; the routed ECO
gives slow gate copies the next larger size and repairs slew on its own
extraction, in sessions that never write an extracted database
(`runs/run23_clock_trials.rst`, `runs/run25_leaf_balance.rst`,
`runs/run28_eco_gates.rst`, `runs/run29_eco_extraction.rst`).

| Figure | Release 1.0 (run 21, commit 5b39682) | Release 1.1 (run 32, commit 46de45b) | 1.1 target |
|---|---|---|---|
| `clk` skew at SS / FF (`make clock-report`) | 107.1 / 90.5 ps | 64.4 / 48.2 ps | 60 ps at SS: missed |
| Mean `clk` arrival at SS / FF | 289.2 / 185.7 ps | 298.6 / 194.0 ps | within 10 ps: met |
| Port registers of `clk` from the mean, SS / FF | 49.9 ps / -- | 35.2 / 25.1 ps | 30 ps: missed at SS |
| Hold at FF, input-port class (`make hold-report`) | +2.4 ps | +6.9 ps | at least +2.4 ps: met |
| Worst hold at SS / FF (sign-off) | +18.0 / +2.4 ps | +12.9 / +2.4 ps | -- |
| Hold-repair cells | 6,254 | 2,288 | 2,000: missed |
| of them on scan inputs / memory inputs / input ports / functional | 2,187 / 480 / 1,358 / 2,223 | 360 / 64 / 863 / 1,001 | scan 500: met |
| Hold cells on paths under 50 ps of setup at SS | 32 | 0 | none: met |
| Cell area (`cell_area_um2`) | 5,887.6 um2 | 5,576.8 um2 | 5,600 um2 (goal): met |
| of it clock network / registers / hold cells / other logic (`make cost-breakdown`) | 270.1 / 2,985.7 / 638.2 / 1,993.6 | 348.9 / 2,985.6 / 233.5 / 2,008.8 | -- |
| Power (`power_mw`, workload at TT) | 69.3 mW | 70.67 mW | below 69.3 mW (goal): missed |
| of it clock network / registers / hold cells / other logic / macros | 4.09 / 5.44 / 0.47 / 4.09 / 55.22 | 5.58 / 5.44 / 0.21 / 4.21 / 55.22 | -- |
| Setup WNS at SS, func / shift | +19.0 / +1,149 ps | +35.3 / +1,140 ps | met |
| Clock-pin slew at TT / Liberty slew at SS | 56.2 / 295.2 ps | 52.6 / 302.1 ps | 60 / 320 ps (limits) |
| Static drop VDD / VSS | 1.18% / 2.59% | 1.18% / 2.60% | 3% (limit) |
| Placed cells / SLVT share | 36,175 / 4.8% | 32,445 / 5.2% | 32% (limit) |
| Bench: lookup latency, pass-through, rate, destages in flight | 5, 2, 99.99%, 80 | 5, 2, 99.99%, 80 | as 1.0 |

Open, each in `signoff/pending` under a name of the project's own (so
sign-off passes it by) with its best figure and cause, after three runs
with different trees or repairs missed it: the skew (64.4 ps against 60)
and the port spread at SS (35.2 ps against 30), both set at the early end
by the input and scan port registers, whose leaves are aimed 15 ps before
the mean so that the inputs keep their hold; the hold-cell count (2,288
against 2,000, 737 of them on `dma_in`); and power (70.67 mW against 69.3,
the clock network 1.5 mW above 1.0's). None is a limit of the
specification. Run 33 aimed the input leaves 5 ps early instead of 15.
That gave 59.98 ps of skew and a 30.04 ps port spread at SS, at the cost
of 76 more hold-repair cells and the `axi_clk` mean 9 ps later. It is
recorded in `runs/run33_input_aim_trial.rst` and was not adopted.

Interface change: the mean `clk` arrival moved by +9.4 ps at SS (within
the target), so the host inputs' latest arrival is now 859 ps after the
`clk` edge. The mean `axi_clk` arrival at the AXI4-Lite registers moved
from 285 to 335.8 ps at SS and from 182 to 214.9 ps at FF, beyond 10 ps:
AXI4-Lite inputs may now arrive up to 1,586 ps after the `clk` edge at SS
and must not change before 336 ps (SS) and 215 ps (FF).
`doc/integration.rst` gives the 1.1 figures.

## Targets and results of release 1.0

The targets are the specification's. Each figure names the run that made
it, and runs are listed in `runs/runs.rst`. Run 21 is the release run
described above, at commit 5b39682: the flow to GDS and its routed ECO
(repair scope) from an empty build folder. Bench figures come from the
testbench's `workload` run in that sign-off. Timing figures are
sign-off's, with extracted parasitics, unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps | 1.25 ns | +19.0 ps, worst on `rsp_ready` into the response queue | sign-off run 21 |
| Hold at SS and FF, 8 ps | 0 ps | +18.0 ps at SS, +2.4 ps at FF | sign-off run 21 |
| AXI4-Lite clock, synchronous | 2.5 ns | met, port skew 11.5 ps | sign-off run 21 |
| Scan shift | 10 ns | setup +1,149 ps at SS; hold as in func | sign-off run 21, mode `shift` |
| Port registers near the mean clock arrival | 5% of the period (62.5 ps) | 49.9 ps | sign-off run 21 |
| Clock-pin slew at TT | 60 ps | 56.2 ps | sign-off run 21 |
| Liberty slew limit | 320 ps | 295.2 ps at SS | sign-off run 21 |
| Lookup latency | at most 7 cycles | 5 | bench, sign-off run 21 |
| Pass-through latency | exactly 2 cycles | 2 | bench, sign-off run 21 |
| Lookup rate (lookups + write-backs per cycle) | at least 99% | 99.99% | bench, sign-off run 21 |
| Destages in flight | ORDER_DEPTH | 80 of 80 | bench, sign-off run 21 |
| Outline | 1.25:1 at 52% starting utilization | 162.648 x 130.140 um core frozen at 52.00%; this netlist starts at 51.97% | run 21, `make check-floorplan` |
| SLVT share of instances | at most 32% | 4.8% of 36,175 cells | run 21, `make check-floorplan` on the final database |
| Signal layers | M1 to M7 | M2 to M7 | sign-off run 21 |
| Static IR drop | at most 3% (21 mV) | 8.24 mV (1.18%) on VDD, 18.2 mV (2.59%) on VSS | sign-off run 21 |
| Withdrawn fakeram_256x128 | none | none in the platform copy, netlists, databases or GDS | `make check-withdrawn` in run 21 |
| Size | about 27,000 cells at synthesis (50,000 planned, as a ceiling) | 26,455 cells at synthesis, 36,175 placed, ORDER_DEPTH 80 | sign-off run 21 |

## State of release 1.0

The block is signed off: `make signoff` of run 21 gave SIGNOFF PASS with
27 checks passed and none open; lock, frozen, antenna, rebuilt, levels,
faults and record had nothing to judge there (the clone sat where the
locked limits were not reachable, and the record was being written), and
the `--release` run compared the lock. `signoff/pending` was removed for 1.0. The
project's own scripts pass on the released database: check-withdrawn,
check-floorplan (outline, starting utilization 51.97%, SLVT 4.8%, 16
chains), scan-shift (16 chains flushed at 10 ns), reset-x (RTL and
netlist) and clock-report in both modes (insertion 289.2 ps mean at SS,
skew 107.1 ps, every interface within its window). `make handoff-check`
passes on the views of run 21 (2,205 port times per corner within
0.01 ps). Nothing that the specification asks of the block is open.

Weaknesses that stay, none of them a miss: the hold slack at FF is 2.4 ps
(on `hw_data[24]` into the host write skid buffer) and the port registers
of `clk` spread 49.9 ps against 62.5 ps, so a controller that adds skew at
the block's inputs has little hold left there; the static drop on VSS is
2.59% of the 3%, leaving 0.41% to the controller's grid; the DRC deck ran
on 48 sampled windows of the die, as sign-off does for a die of this
size.

The path to it: the merge loop, 40.7 ps short in run 14, passes since each
of the 16 ways has its own copy of the row selects (RTL change for run 14's
worst path, `runs/run17_merge_select.rst`). The flow's estimate was fitted
to run 11's extraction and the repair margins set from the measured gap
(`runs/run15_correlation.rst`), the late gated branches were pulled up the
clock tree, the memory clock pins got their own buffers, and the scan
chains were reordered by clock leaf, which cut the scan share of hold
buffers from 63% to 41% (`runs/run16_full_pass.rst`). The routed ECO's
DRT-1231 came from kept wires that end on a pin inside a window of the
router's first pass with none of that pin's access points; such nets are
routed again (`runs/run18_eco.rst`). The ECO's repair scope, without the
port-register moves that had made run 18 worse, cleared the last three
misses of run 19: one hold endpoint at FF, the slew of one ordering-table
broadcast net, and the clock slew of two AXI4-Lite leaves
(`runs/run20_repair_eco.rst`).

Closed: the specification and review table, the two protocol models, the
RTL at full size, the testbench (12 runs, lines and branches covered in
full, 29 of 30 and 19 of 20 mutants caught, the two survivors shown
equivalent in *Snapshot engine: plan*, section 10.1), the constraints by
mode, synthesis, floorplan, placement, scan chains, the clock tree, routing
without a violation, GDS, DRC, LVS, the static IR drop, timing closure and
the hand-off views of run 21. RTL freeze was declared at commit 1fa10c7,
and the one later RTL change (commit 3257918) names its report.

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
| `make run-excerpts RUN_LABEL=...` | Writes the committed timing and congestion excerpts in `runs/` from the last sign-off and global route |
| `make bump-sources` | Prints the sign-off configuration's supply feed points for the M9 straps of the final database |
| `make model` | The two Murphi models (outside CI) |
| `make check-withdrawn`, `make check-floorplan`, `make scan-shift`, `make reset-x`, `make clock-report` | The project's own checks: memory change, floorplan targets, scan chains, four-state reset, clock skew and insertion |
| `make clock-branches`, `make hold-report`, `make cost-breakdown` | Clock arrival by tree branch, hold-repair cells by class with their skew and setup slack, and area and power by group; outside CI, each with a `test-` target that must fail on a bad input |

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
| `signoff/` | Sign-off configuration, locked limits and the pending list (the project's own missed 1.1 targets; no sign-off check is open) |
| `doc/` | Plan, interface specification, integration notes, design review, models |
| `runs/` | Run table, run records and report excerpts |
| `tests/cases/` | Test inputs written by the project |
