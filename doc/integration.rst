.. ============================================================================
.. integration.rst
.. Duties of the chip integrator and firmware
.. ============================================================================

=====================================
Snapshot engine: integration notes
=====================================

1 Placement in the controller
=============================

The storage array controller holds two snapshot engines, one for each
DDR5-6400 write-cache channel. The two are independent copies of
``snapshot_engine``, each with separate clocks, resets, AXI4-Lite window,
interrupt, host channels, back-end channels and pass-through bus. Ports,
formats and registers are given in *Snapshot engine: interface
specification*, and the floorplan and budgets in *Snapshot engine: plan*.

2 Clocks and resets
===================

``clk`` is the clock of the channel controller at a ratio of 1:4 (800 MHz).
The AXI4-Lite clock is made inside the block by gating ``clk`` with
``axi_clk_en``. The controller clock unit must drive ``axi_clk_en`` from the
same divider that clocks the AXI4-Lite master, high in the core cycle that
ends with a rising edge of the master clock. Because the enable is latched
while ``clk`` is low, an enable that followed the divided clock would delay
``axi_clk`` by one core cycle against the master and use up the AXI4-Lite
budget.

Each reset is driven together with the units across its interfaces. The core
reset ``rst_n`` goes with the back-end engine, the pass-through reset
``dma_rst_n`` with the DMA engine and the memory controller, and the
AXI4-Lite reset ``axil_rst_n`` with the AXI4-Lite master of the firmware.
The pass-through has no ready signal, so it is reset with its source and
sink and not with the engine. After a core reset the outstanding responses
and destage commands are lost, and the host side must issue those requests
again.

3 DMA engine
============

The engine cannot see the data transfers. The DMA engine must keep the two
rules below and report to firmware how many responses it has finished,
copies included.

* All accesses to one slot are performed in response order. A copy counts as
  an access to both its source and its destination slot. A copy therefore
  waits for an earlier write to its source, and a read of a slot finishes
  before a later allocation of that slot is written.
* The copy asked for by a response with status copied is made before the DMA
  engine acts on any later response. A source slot that a later completion frees is then not
  reused while it is being copied.

4 Firmware
==========

4.1 Fence and seal
------------------

A fence is requested by a write to FENCE. Only one fence may wait at a time,
and a FENCE write while STATUS.fence_pending is set is refused with SLVERR.
Firmware waits for cause ``fenced`` or for STATUS.fence_pending to clear
before it writes FENCE again.

A frozen epoch e is sealed as follows:

1. Read FENCE_RESPONSESe.
2. Wait until the DMA engine has finished that many responses. The counts are
   32-bit and wrap, so they are compared modulo 2^32.
3. Write e to SEAL.

A SEAL write refused because the fence has not yet passed the write stage is
repeated. Epochs may be sealed in any order and are destaged oldest first.

4.2 After a core reset
----------------------

Destaging is disabled by a core reset, and completions are dropped until it
is enabled. After a core reset firmware must:

1. Wait until STATUS.initializing is 0.
2. Wait until the back end has finished or cancelled all destage commands
   sent before the reset.
3. Write 1 to DESTAGE_ENABLE.

An earlier completion that arrived after step 3 could match a new destage of
the same slot and epoch and mark the slot clean before its data was written.

The engine answers host lookups again as soon as initialization ends, but the
DMA engine must write no slot until step 2 is done. The directory is empty
after the reset, so a new allocation can name a slot that the back end is
still reading for a command sent before the reset.

5 Physical integration
======================

5.1 Pins and routing
--------------------

The pins of the block are placed by interface as listed below.

=====  ================================================================
Edge   Interfaces
=====  ================================================================
North  Host write and read, response, AXI4-Lite, ``clk``, resets,
       ``axi_clk_en``, ``scan_en``, ``scan_in``
South  Destage command and completion, ``scan_out``
West   Pass-through input ``dma_in``
East   Pass-through output ``dma_out``
=====  ================================================================

Each bit of the pass-through bus has its west and east pins at the same
height, spread over the whole edge, so that the bus of the top level runs
straight through the block from the DMA engine on the west to the memory
controller on the east. The block uses M2 to M7 for signals and M8 and M9 for
power, and its supply pins are on M9. The top level must hold the port
budgets of *Snapshot engine: plan*, section 8, counted from the mean clock
arrival at the port registers.

5.2 Power and IR drop
---------------------

The static IR drop of the block is judged within 3% of the supply, with feed
points on its M9 straps at the bump pitch stated in *Snapshot engine: plan*,
section 7. The block is one flat level and holds the 3% alone. A hierarchy
above it must divide its budget between its levels, because their drops
add, and a supply that feeds the M9 straps less densely than that pitch must
be judged again.

6 Hand-off
==========

The views below are built by make from the routed database and are not kept
in the repository.

====================  ==============================================================
View                  Content
====================  ==============================================================
GDS                   Routed layout of the block
LEF                   Abstract with pins, obstructions and supply pins on M9
Liberty               Timing model for each corner, each written in a separate
                      session, from an SDC without input driving cells
Netlist               Final Verilog netlist
SPEF                  Extracted parasitics for each corner
SDC                   Constraints of modes ``func`` and ``shift``
Memory set-up script  ``scripts/memory_setup.tcl``
====================  ==============================================================

A Liberty model written with several corners loaded would carry the slow
clock-to-output times into the fast view, and an input driving cell would be
counted into every arc. The drivers of the block inputs are those of the
top-level netlist. The top level is built against the platform copy made by
the memory set-up script, so that no instance of the withdrawn fakeram_256x128
enters it.