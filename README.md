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

![Placed layout](doc/figures/placement.png)

## Targets and results

The targets are the specification's. Each figure names the run that made it;
runs are listed in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps | 1.25 ns | WNS +98.6 ps after detailed placement | placement run 4 |
| Hold at FF, 8 ps | 0 ps | not yet measured (no clock tree) | -- |
| Lookup latency | at most 7 cycles | 5 | bench `workload` |
| Pass-through latency | exactly 2 cycles | 2 in every run | bench, all runs |
| Lookup rate (lookups + write-backs per cycle) | at least 99% | 100% | bench `workload` |
| Destages in flight | ORDER_DEPTH | 80 of 80 | bench `workload` |
| Outline | 1.25:1 at 52% starting utilization | 162.5 x 130.1 um, 51.96% | placement run 4 |
| SLVT share of instances | at most 32% | 7.5% | placement run 4 |
| Signal layers | M1 to M7 | M2 to M7 by setting, held by `make check-floorplan` | placement run 4 |
| Static IR drop | at most 3% | not yet measured | -- |
| Withdrawn fakeram_256x128 | none | none in the platform copy, netlist or placed database | `make check-withdrawn` |
| Size | about 50,000 cells | 26,391 cells at synthesis (ORDER_DEPTH 80) | synthesis of run 4 |

## State

The block is not signed off. Closed so far: the specification, the protocol
models, the RTL at full size, the testbench and its function checks, the
constraints, and placement at the slow corner. Open: clock tree, routing, GDS,
and the full sign-off run. The design is about half the planned size with
ORDER_DEPTH at its largest legal value, 80, and no logic has been added to
reach a size.

## Use

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs the block off. It also needs Yosys, OpenROAD,
OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout and tclsh, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks on the RTL, the flow through global placement with its checks, the early sign-off and the floorplan check |
| `make place` | Synthesis, floorplan and placement, each stage redone when its inputs' content changes |
| `make model` | The two Murphi models (outside CI) |
| `make check-withdrawn`, `make check-floorplan` | Own checks of the memory change and of the floorplan targets |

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
