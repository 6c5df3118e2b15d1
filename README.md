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

![Placed layout of run 8](doc/figures/placement.png)

## Targets and results

The targets are the specification's. Each figure names the run that made it.
Runs are listed in `runs/runs.rst`, bench figures come from the testbench's
`workload` run, and every figure below was made from the RTL of commit
1fa10c7. Run 8 was placed from the flow files of commit 74543e6 and run 9
from those of commit 305a5ac, except that its database predates the M7
straps over the macros in `flow/snapshot_engine/pdn.tcl`. The timing figures
are the flow's own estimates, not sign-off's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps | 1.25 ns | WNS +107.2 ps after detailed placement; +2.8 ps after repair at global route | runs 8 and 9 |
| Hold at FF, 8 ps | 0 ps | -3.0 ps after the clock tree; +5.0 ps after repair at global route, flow estimate | run 9 |
| Port registers near the mean clock arrival | 5% of the period | hw and hr 66 ps, dma_out 74 ps off the mean against 62.5 ps | run 9, `make clock-report` |
| Lookup latency | at most 7 cycles | 5 | bench |
| Pass-through latency | exactly 2 cycles | 2 in every run | bench |
| Lookup rate (lookups + write-backs per cycle) | at least 99% | 99.99% | bench, sign-off run 9 |
| Destages in flight | ORDER_DEPTH | 80 of 80 | bench |
| Outline | 1.25:1 at 52% starting utilization | 162.65 x 130.14 um, 52.00% | run 8, `make check-floorplan` |
| SLVT share of instances | at most 32% | 7.3% | run 8 |
| Signal layers | M1 to M7 | M2 to M7 by setting; global route used M2 to M7 | runs 8 and 9 |
| Static IR drop | at most 3% | not measured | -- |
| Withdrawn fakeram_256x128 | none | none in the platform copy, netlist or placed database | `make check-withdrawn` |
| Size | about 50,000 cells | 26,525 cells at synthesis with ORDER_DEPTH 80 | `runs/synthesis_sizing.rst` |

## State

The block is not signed off. The first full `signoff` run (run 9, on the
globally routed database streamed to GDS, because detailed routing did not
finish) gave SIGNOFF FAIL. It passed lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, crossings, placement, macros, grid, drc and
goals. Routing and lvs failed on the nets that have no detailed wires, and
structure on unread inputs and constant outputs that the configuration now
lists with their reasons (structure passes on the same database since).
Every timing check, power and ir could not run, because extraction found no
routed net. Each miss stands in `signoff/pending` with its figure.

Closed: the specification and review table, the two protocol models, the RTL
at full size, the testbench (12 runs, lines and branches covered in full, 29
of 30 and 19 of 20 mutants caught), the constraints by mode, synthesis,
floorplan, placement, scan chains (16, flushed by `make scan-shift`), the
clock tree and global route without overflow. RTL freeze is declared at
commit 1fa10c7; later RTL changes need a reason from a report, a review or a
failing test.

Open: detailed routing (the first attempt left 14,686 violations after its
first pass and was stopped, `runs/run09_first_route.rst`), GDS, the static
IR drop, the port-register skew of hw, hr and dma_out, the ECO stage and
hand-off views (scripted, not run), and a sign-off run on a routed
database. The design is about half the planned size with ORDER_DEPTH at
its largest legal value, 80, and no logic has been added to reach a size.
The block is one flat level, so flat timing across a hierarchy does not
apply.

## Use

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs the block off. It also needs Yosys, OpenROAD,
OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout and tclsh, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks on the RTL, the flow through global placement with its checks, the early sign-off and the floorplan check |
| `make place`, `make cts`, `make route` | Synthesis, floorplan, placement, clock tree and routing, each stage redone when its inputs' content changes |
| `make signoff` | Rebuilds the block to GDS and runs `signoff` with the project's own scripts; takes hours, outside CI |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC for the controller's top level |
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
