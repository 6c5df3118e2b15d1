.. ============================================================================
.. integration.rst
.. Datasheet of the block for the controller's integrator
.. ============================================================================

=====================================
Snapshot engine: integration notes
=====================================

1 Block
=======

``snapshot_engine`` is a hard block of the storage array controller on ASAP7.
It keeps the write-cache directory of one DDR5-6400 channel, orders the
destages of its snapshot epochs, and carries the 576-bit host-DMA write bus
from the DMA engine on the west to the memory controller on the east. The
controller holds two copies, one for each write-cache channel, each with its
own clocks, resets, AXI4-Lite window, interrupt, host channels, back-end
channels and pass-through bus. The block is one flat level with ten SRAM
macros (eight fakeram_256x64 for the directory, two fakeregfile_128x64 for
the epoch bitmaps), built for 800 MHz at the slow corner.

Ports, formats, registers and the outcome of every request are given in
*Snapshot engine: interface specification*, and the floorplan, clocking and
budgets are derived in *Snapshot engine: plan*. The block is signed off as
release 1.1. Figures that depend on the final layout are those of run 32,
the release run of 1.1, each marked with its run, and are kept in the
tables of sections 3.2, 4.1, 6.2, 7 and 9.2. Release 1.1 rebuilt the clock
tree, and section 3.4 gives what moved at the pins against release 1.0
(run 21).

2 Placement in the controller
=============================

2.1 Outline and orientation
---------------------------

The block is a rectangle of 166.968 by 134.460 um (3,092 sites by 498 rows of
the ASAP7 standard cell site), with its core 2.16 um inside the outline on
every side. Its origin must lie on the site grid of the controller's rows.
The block is placed in orientation R0. A mirror about the vertical axis swaps
the pass-through edges, and a mirror about the horizontal axis swaps the
host and back-end edges, which would lengthen the controller's channels.
A rotation by 90 degrees is not allowed, because it would put the M4 pins on
edges along which M4 runs.

2.2 Pin map
-----------

The signal pins are placed by interface as listed below. Each pin is a
0.024 by 0.240 um shape on the edge. Positions count from the south-west
corner of the outline.

=====  =====  ================================================  ====  ============================
Edge   Layer  Interface                                         Pins  Position (um)
=====  =====  ================================================  ====  ============================
North  M5     Host write ``hw_*``                               66    x 8.9 to 37.8
North  M5     Host read ``hr_*``                                66    x 39.8 to 68.6
North  M5     Response ``rsp_*``                                42    x 70.8 to 91.4
North  M5     ``rst_n``, ``dma_rst_n``, ``scan_en``             3     x 94.1 to 97.3
North  M5     AXI4-Lite ``axil_*`` with ``axil_rst_n``          108   x 98.9 to 151.6
North  M5     ``axi_clk_en``, ``clk``                           2     x 154.7 and 157.1
North  M5     ``scan_in[15:0]``                                 16    x 7.2 to 159.7, spread
South  M5     Destage command ``dst_*``                         50    x 70.8 to 105.9
South  M5     Destage completion ``cpl_*``                      66    x 108.2 to 154.7
South  M5     ``scan_out[15:0]``                                16    x 7.2 to 159.7, spread
West   M4     Pass-through in ``dma_in_*``                      577   y 2.3 to 132.2
East   M4     Pass-through out ``dma_out_*``                    577   y 2.3 to 132.2
=====  =====  ================================================  ====  ============================

Bit k of ``dma_in_data`` and of ``dma_out_data`` stand at the same height,
and the valid bits at 67.2 um, so the controller's bus runs straight through
the block on M4. The pass-through pins stand on every fourth or fifth M4
track (0.192 or 0.240 um apart), so the bus must reach the west edge, and
leave the east edge, on M4 at that pitch.

2.3 Keep-outs and routing over the block
----------------------------------------

The abstract blocks every layer from M1 to M9 over the whole outline, so the
controller can neither place cells nor route any net over the block. The
block uses M2 to M7 for signals, and M8 and M9 carry its power grid. The
specification keeps M8 and M9 for power only, so no controller signal could
cross the block above M7 either. No halo is needed outside the outline.

The abstract carries no antenna values, so an antenna check in the
controller would pass a net into the block without seeing the gates that it
reaches. Each input pin must be given an ANTENNAGATEAREA in a run-time copy of
the abstract, or a diode beside it, before the controller is routed.

3 Clocks
========

3.1 Clock inputs
----------------

The block has one clock input. The clocks seen inside are listed below.

========  ======  ==================================================  =======
Clock     Mode    Source                                              Period
========  ======  ==================================================  =======
clk       func    Pin ``clk``, the channel controller's clock at 1:4  1.25 ns
axi_clk   func    ``clk`` gated by ``axi_clk_en`` inside the block    2.50 ns
clk       shift   Pin ``clk``, every clock gate open                  10 ns
========  ======  ==================================================  =======

``axi_clk_en`` must come from the divider that clocks the controller's
AXI4-Lite master. The gate latches it while ``clk`` is low, so it must be high
in the core cycle that ends with the rising edge of ``axi_clk`` and low in the
other. An enable that follows the divided clock instead would make
``axi_clk`` rise a core cycle after the master's clock and use up the
AXI4-Lite budget. The gate output is high for 625 ps of each 2.5 ns.

The block samples ``axil_rst_n`` only at ``axi_clk`` edges, so
``axi_clk_en`` must keep alternating while ``axil_rst_n`` is low, at power-up
too. The master's reset must therefore not stop the divider.

In shift mode ``scan_en`` is 1 and the 16 chains shift at 100 MHz from
``scan_in`` on the north edge to ``scan_out`` on the south edge. ``scan_en``
changes only between shift and capture.

3.2 Insertion delay and skew
----------------------------

The clock figures of the block are listed below. The mean arrival is taken
over the register clock pins, from the ``clk`` edge at the pin.

========================================================  ================  ================  ==============
Figure                                                    SS                FF                Run
========================================================  ================  ================  ==============
Mean ``clk`` arrival at the registers                     299 ps            194 ps            sign-off run 32
Mean ``axi_clk`` arrival at the registers                 336 ps            215 ps            sign-off run 32
Clock skew over the ``clk`` registers and macros          64.4 ps           48.2 ps           run 32, ``make clock-report``
Skew of the ``clk`` port registers from the mean          35.2 ps           25.1 ps           sign-off run 32
Skew of the ``axi_clk`` port registers from the mean      43.1 ps           27.7 ps           sign-off run 32
Largest register clock-pin slew at TT                     52.6 ps                             sign-off run 32
========================================================  ================  ================  ==============

The port register skew is held to 5% of the period (62.5 ps), and every
port register is within it. Every register clock pin is within the 60 ps
slew limit at TT.

3.3 Clock reference of the port budgets
---------------------------------------

Every port budget counts from the mean clock arrival at the block's port
registers, not from the ``clk`` pin. With the run 32 tree, a budget of 560 ps
therefore lets a host input reach its pin up to 299 + 560 = 859 ps after the
``clk`` edge at the pin at SS, and no input may change before the mean arrival
(299 ps at SS, 194 ps at FF). The AXI4-Lite inputs count from the mean
``axi_clk`` arrival (336 ps at SS, 215 ps at FF). The timing model states the same timing as arcs
from the ``clk`` pin, which already hold the insertion delay, so the
controller must time the block with a propagated clock. With an ideal clock
OpenSTA takes the model's clock tree path out of its arcs.

3.4 Changes against release 1.0
-------------------------------

Release 1.1 moved the clock arrivals at the port registers, and with them
the pin windows of section 4.1:

* ``clk``: the mean arrival rose from 289 to 299 ps at SS and from 186 to
  194 ps at FF (+9.4 and +8.3 ps), so every ``clk`` input may arrive about
  10 ps later and must not change before the new mean. The port registers
  lie closer to it (35.2 ps against 49.9 ps at SS).
* ``axi_clk``: the mean arrival at the AXI4-Lite registers rose from 285 to
  336 ps at SS and from 182 to 215 ps at FF. This is an interface change:
  an AXI4-Lite input may arrive up to 1,586 ps after the ``clk`` edge that
  ``axi_clk`` passes (1,535 ps in 1.0), and must not change before 336 ps at
  SS and 215 ps at FF, which is 51 ps (SS) and 33 ps (FF) more hold than
  release 1.0 asked of the controller's AXI4-Lite master.

The timing models of release 1.1 hold these arrivals in their arcs.

4 Interfaces
============

4.1 Budgets
-----------

The outside budgets of the channels are given below. The outside part of a
path runs from the launching register's clock pin in the controller to the
block's pin (inputs), or from the block's pin to the capturing register's
data pin including its setup (outputs). Its hold side is 0 ps in every case.

==================  =======================================  ======  =======  =======  ===========================
Interface           Pins                                     Edge    Clock    Budget   Latest input at pin, SS
==================  =======================================  ======  =======  =======  ===========================
Host write          hw_valid, hw_ready, hw_data[63:0]        north   clk      560 ps   859 ps (run 32)
Host read           hr_valid, hr_ready, hr_data[63:0]        north   clk      560 ps   859 ps (run 32)
Response            rsp_valid, rsp_ready, rsp_data[39:0]     north   clk      560 ps   859 ps (run 32)
Destage command     dst_valid, dst_ready, dst_data[47:0]     south   clk      680 ps   979 ps (run 32)
Destage completion  cpl_valid, cpl_ready, cpl_data[63:0]     south   clk      680 ps   979 ps (run 32)
Pass-through in     dma_in_valid, dma_in_data[575:0]         west    clk      500 ps   799 ps (run 32)
Pass-through out    dma_out_valid, dma_out_data[575:0]       east    clk      500 ps
AXI4-Lite           axil_*                                   north   axi_clk  1.25 ns  1,586 ps (run 32)
Clock enable        axi_clk_en                               north   clk      560 ps   859 ps (run 32)
Scan, func          scan_in, scan_out                        north,  clk      560 ps   859 ps (run 32)
                                                             south
Scan, shift         scan_in, scan_out, scan_en               north,  clk      4 ns
                                                             south
==================  =======================================  ======  =======  =======  ===========================

Inside the block each channel is registered next to its pins. The block's
sign-off assumes a BUFx4_ASAP7_75t_L driving each input and 10 fF on each
output. The last column is the mean arrival of section 3.2 plus the budget,
counted from the ``clk`` edge at the pin (for AXI4-Lite, from the ``clk`` edge
that ``axi_clk`` passes).

4.2 AXI4-Lite paths in the controller
-------------------------------------

The timing model relates the AXI4-Lite arcs to the ``clk`` pin, because a
clock generated inside a block cannot be named in its model. The controller's
AXI4-Lite master runs on the divided clock, whose rising edges are the
``clk`` edges that ``axi_clk`` passes. The controller must therefore give the
paths between its master and the block's ``axil_*`` pins two core cycles for
setup and none extra for hold. The exception holds because the AXI4-Lite
registers see only every other ``clk`` edge, in the phase that section 3.1
fixes.

The two ends of these paths have clocks of different periods, so each
multicycle must move the edges at the block's end, which the model times on
``clk``: the capture end for the block's inputs and the launch end for its
outputs. Without ``-start`` or ``-end``, SDC moves the setup edge at the
capture clock and the hold edge at the launch clock, which here passes an
input path that is too short for hold and an output path that is too slow
for setup, and fails hold on every output. For an instance ``u_sce`` of the
block, the exceptions are:

.. code-block:: tcl

   set axil_inputs [get_pins {u_sce/axil_rst_n u_sce/axil_awvalid
       u_sce/axil_awaddr[*] u_sce/axil_wvalid u_sce/axil_wdata[*]
       u_sce/axil_wstrb[*] u_sce/axil_bready u_sce/axil_arvalid
       u_sce/axil_araddr[*] u_sce/axil_rready}]
   set axil_outputs [get_pins {u_sce/axil_awready u_sce/axil_wready
       u_sce/axil_bvalid u_sce/axil_bresp[*] u_sce/axil_arready
       u_sce/axil_rvalid u_sce/axil_rdata[*] u_sce/axil_rresp[*]
       u_sce/axil_irq}]
   set_multicycle_path 2 -setup -end   -to      $axil_inputs
   set_multicycle_path 1 -hold  -end   -to      $axil_inputs
   set_multicycle_path 2 -setup -start -through $axil_outputs
   set_multicycle_path 1 -hold  -start -through $axil_outputs

Each path then has 2.5 ns for setup, and its hold is checked at its launch
edge. The inputs are named with ``-to``, because OpenSTA merges two
``-through`` exceptions that differ only in ``-start`` and ``-end``.

4.3 Reset inputs
----------------

``rst_n``, ``axil_rst_n`` and ``dma_rst_n`` are asynchronous and active low,
and each is synchronized in two stages in its own clock domain. The block
bounds the path from the pin to the first stage at 1.25 ns and has no hold
check there. The timing model shows each reset as a setup arc to ``clk``
with no hold arc.

5 Resets and sequencing
=======================

5.1 Reset groups
----------------

Each reset is driven together with the units across its interfaces. The
core reset ``rst_n`` goes with the back-end engine, the pass-through reset
``dma_rst_n`` with the DMA engine and the memory controller, and
``axil_rst_n`` with the firmware's AXI4-Lite master. The master's reset must
not stop the divider that drives ``axi_clk_en``, which keeps alternating while
``axil_rst_n`` is low, at power-up too (section 3.1). Each reset is held low
for at least two cycles of its clock, ``axi_clk`` for ``axil_rst_n`` and
``clk`` for the others. The pass-through has no ready, so it is reset with its
source and sink and never with the engine.
After a core reset the outstanding responses and destage commands are lost,
and the host side must issue those requests again. The effect of each reset
alone is given in section 3.2 of the interface specification.

5.2 After a core reset
----------------------

A core reset disables destaging, and completions are dropped until it is
enabled again. Firmware must then take these steps in order:

1. Wait until STATUS.initializing is 0 (the sweep takes about 256 cycles).
2. Wait until the back end has finished or cancelled every destage command
   sent before the reset.
3. Write 1 to DESTAGE_ENABLE.

A completion of an earlier command that arrived after step 3 could match a
new destage of the same slot and epoch and mark the slot clean before its
data was written. The engine answers host lookups again as soon as the sweep
ends, but the DMA engine must write no slot until step 2 is done, because the
directory is empty after the reset and a new allocation can name a slot that
the back end is still reading.

5.3 DMA engine ordering rules
-----------------------------

The engine cannot see the data transfers, so the DMA engine must keep the
two rules below and report to firmware how many responses it has finished,
copies included.

* All accesses to one slot are made in response order. A copy counts as an
  access to both its source and its destination slot. A copy therefore waits
  for an earlier write to its source, and a read of a slot finishes before a
  later allocation of that slot is written.
* The copy asked for by a response with status copied is made before the DMA
  engine acts on any later response. A source slot that a later completion
  frees is then not reused while it is being copied.

5.4 Fence and seal
------------------

A fence is requested by a write to FENCE. Only one fence may wait at a time,
and a FENCE write while STATUS.fence_pending is set is refused with SLVERR.
Firmware waits for cause ``fenced`` or for STATUS.fence_pending to clear
before it writes FENCE again. A frozen epoch e is sealed as follows:

1. Read FENCE_RESPONSESe.
2. Wait until the DMA engine has finished that many responses. The counts are
   32-bit and wrap, so they are compared modulo 2^32.
3. Write e to SEAL.

A SEAL write refused because the fence has not yet passed the write stage is
repeated. Epochs may be sealed in any order and are destaged oldest first.

6 Power
=======

6.1 Supply pins
---------------

The block has one supply and one ground, both pins of the abstract. They are
listed below.

====  ======  =======================================================================
Pin   Use     Shapes
====  ======  =======================================================================
VDD   power   29 vertical M9 straps of 1.6 um at a pitch of 5.4 um, over the core
              height, and 11 horizontal M8 straps of 1.6 um at a pitch of 10.8 um
VSS   ground  The same, offset from VDD
====  ======  =======================================================================

The M9 straps are the supply pins of the routed database. The M8 straps
join the pins in the abstract only, so that a controller grid may also land
on them. The M8 straps end 3.9 to 8.8 um inside the outline and cannot be
reached from the side.

6.2 Feed points and static drop
-------------------------------

The static IR drop of the block was judged with the supply fed only at
points on its M9 straps under bump pads, never at every strap. The pads of
each rail stand on a 50 um grid, the two rails' grids are offset by 25 um in
both directions, and each 16 um pad covers a strap of each rail. ``make
bump-sources`` prints the feed points for the final database. The figures are
given below.

====  ===========  ===========  ===================  ==============================  ==============
Rail  Feed points  Bump pitch   Drop of the block    Left of 3% (21 mV) for the      Run
                                                     controller's grid and bumps
====  ===========  ===========  ===================  ==============================  ==============
VDD   56           50 um        8.26 mV (1.18%)      12.7 mV (1.82%)                 sign-off run 32
VSS   56           50 um        18.2 mV (2.60%)      2.8 mV (0.40%)                  sign-off run 32
====  ===========  ===========  ===================  ==============================  ==============

The drops of the controller's grid and of the block add, so the 3% of the
specification is shared between the levels. The block's share is its own
drop as measured, and the rest is left to the controller. A controller that
feeds the M9 straps less densely than the 50 um pitch must have the block's
drop judged again. The block's power with the testbench's workload activity
is 70.7 mW, of which the ten macros take 55.2 mW (sign-off run 32; 69.3 mW
in release 1.0, run 21, the clock network of 1.1 taking 1.5 mW more).

7 Memory change
===============

The memory release withdraws the 256x128 macro, fakeram_256x128, on which the
directory was first planned in four macros. The directory is held instead in
eight fakeram_256x64 banks, all read and written together. Bank k holds ways
2k and 2k+1 of every set at the address of the set, so one read of the eight
banks returns the whole 512-bit set as the four wide macros did, and two
stacked banks take the footprint of one withdrawn macro. Latency and rate are
unchanged, as the testbench's workload shows below.

=====================  ===========================  ============  ===============
Figure                 Meaning                      Measured      Run
=====================  ===========================  ============  ===============
lookup_latency_cycles  Host lookup, at most 7       5 cycles      sign-off run 32
lookup_rate_pct        Lookups and write-backs      99.99%        sign-off run 32
                       per cycle, at least 99%
passthrough_cycles     Pass-through, exactly 2      2 cycles      sign-off run 32
destages_in_flight     At least ORDER_DEPTH (80)    80            sign-off run 32
=====================  ===========================  ============  ===============

The memory set-up script ``scripts/memory_setup.tcl`` makes a run-time copy of
the ASAP7 platform without the withdrawn shape. It deletes every file whose
name holds fakeram_256x128 (its LEF, Liberty and Verilog model), drops every
line that names it from the platform's plain-text settings, and then fails if
any file of the copy still names it. ``make platform`` runs it. The
controller must build against a copy made the same way. The build holds
every product to it with ``scripts/check_withdrawn.tcl``: ``make platform``
checks the platform copy, ``make check-withdrawn`` the copy, the synthesized
and final netlists, the placed and final databases and the GDS, and ``make
handoff`` the hand-off views. ``make test-check-withdrawn`` shows the check
failing on a netlist that names the withdrawn macro.

8 Hand-off views
================

The views below are written into ``build/handoff`` from the final database
(after the ECO) and are not kept in the repository. The memory set-up script
is handed off as it stands in the repository.

==============================  ==================  ==========================================================
File                            Written by          Content
==============================  ==================  ==========================================================
snapshot_engine.gds             ``make handoff``    Routed layout, streamed by the flow with the platform's
                                                    layer map
snapshot_engine.def             ``make handoff``    Routed design, written from the final database
snapshot_engine.lef             ``make handoff``    Abstract: outline, signal pins, M8 and M9 supply pins,
                                                    every layer obstructed over the outline
snapshot_engine.v               ``make handoff``    Gate-level netlist of the final database
snapshot_engine_stub.v          ``make handoff``    Port list alone, generated from the database
snapshot_engine_slow.lib        ``make handoff``    Timing model at SS, 0.63 V, 100 C
snapshot_engine_fast.lib        ``make handoff``    Timing model at FF
snapshot_engine_SS.spef         ``make handoff``    Parasitics for the slow corner, sign-off's extraction when
                                                    present, else the flow's
snapshot_engine_FF.spef         ``make handoff``    Parasitics for the fast corner, likewise
snapshot_engine_func.sdc        ``make handoff``    Sign-off constraints of mode ``func``, reference pins
                                                    resolved
snapshot_engine_shift.sdc       ``make handoff``    Sign-off constraints of mode ``shift``
scripts/memory_setup.tcl        (source file)       Memory set-up script, run by ``make platform``
==============================  ==================  ==========================================================

The kit has one extraction model, so the SS and FF parasitics are equal.
Each timing model is written in a session that loads its corner alone,
because with both loaded the fast model took the slow clock-to-output. It is
written without the input driving cells, which the model would count into
every arc through the ``clk`` pin, and with ``clk`` reaching the AXI4-Lite
registers through the gate (section 4.2). The models carry no derate and no
port budget. Each arc is the block's own timing with its extracted
parasitics. The 10 fF output load of the block's constraints stays in the
model, whose clock-to-output therefore holds that load, and the controller's
load on an output adds to it. This makes the model slower than the block by
the delay of 10 fF at each output (section 9.2). Written without that load,
the model came out up to 21.6 ps faster than the block on some AXI4-Lite
outputs at SS (run 14), which would hide setup misses in the controller.
Every model holds one clock-to-output table,
the late one, which OpenSTA also uses for hold. The controller must not take
hold at the receivers of the block's outputs from the model, because the
block's early clock-to-output is up to 304 ps below it at SS (section 9.2).
It can use the 0 ps hold budget of section 4.1, or time those paths flat
with ``snapshot_engine.v`` and the SPEF of the corner read with ``-path`` on
the instance.

``make handoff`` can be pointed at another flow results folder with
``HANDOFF_SOURCE`` (and ``HANDOFF_SPEF_DIR``, ``HANDOFF_DIR``), which it then
takes as it stands without rebuilding the block.

9 Hand-off check
================

9.1 What it does
----------------

``make handoff-check`` reads the views in ``build/handoff`` and the final
database, and fails on any fault. It runs outside CI. It reads and checks
the following:

* The abstract, with the ASAP7 technology and standard cell LEF, in
  OpenROAD (``scripts/handoff_abstract.tcl``). The macro must be of class
  BLOCK with an outline of whole sites, every signal pin must lie on the edge
  and layer of section 2.2, each pass-through bit must have its two pins at
  one height, and VDD and VSS must have shapes on both M8 and M9. The block is
  placed in a test die with rows, 20 um inside. It must lie on the site grid
  and inside the core, which the check tests itself because
  ``check_placement`` passes a block off the grid, and ``check_placement``
  must pass. Obstructions are reported by layer.
* Each timing model, linked in OpenSTA through a wrapper generated from the
  stub (``scripts/handoff_ports.tcl``). Every model pin must be a port of
  the stub and every stub port a pin of the model.
* The port timing of the model against that of the final database with the
  corner's parasitics, in OpenROAD, at SS and at FF. Both are timed from the
  ``clk`` edge at the pin with no outside delay, driver or derate, with
  sign-off's clock uncertainty, ``scan_en`` held at 0 and no hold check on the
  resets. Each input's setup and hold time and each output's late
  clock-to-output must agree within 1 ps, and a port timed in one but not
  the other fails (``scripts/handoff_check.tcl``).

The tolerance follows from the way the model is made. Both sides are timed
by the same delay calculator on the same netlist, parasitics and cell
libraries, with a zero input slew, so the model's setup and hold values are
the layout's own margins printed to five decimals. The model's
clock-to-output holds the 10 fF load, so it is compared with no outside load
on the model and 10 fF on the layout. Rounding alone then parts them, and 1
ps leaves room for it. A driving cell left in the model moves every
clock-to-output by the delay of the driver on ``clk`` (18.8 to 19.3 ps at
SS, run 14), and the setup and hold times by the difference between the
drivers of the data and clock pins (up to 23.5 ps at SS, run 14).

The check does not read the GDS, the DEF, the netlist or the SDC views. It
does not compare the early clock-to-output (section 8), the shift mode, the
derates or the budgets, and it does not check antennas across the edge.
Sign-off does not judge a block's model against its layout either.

9.2 Results
-----------

The results on the views of the run 32 database are listed below. The port
times that neither side has are those of the unread input bits, the two
constant response bits, ``scan_en`` and the hold side of the resets.

==============================================================  ==================  ==================  ======
Figure                                                          SS                  FF                  Run
==============================================================  ==================  ==================  ======
Port times compared                                             2,205               2,205               run 32
Port times in neither the model nor the layout                  245                 245                 run 32
Largest difference of setup, hold and late clock-to-output      0.01 ps             0.01 ps             run 32
Delay of the 10 fF held in the model's clock-to-output          up to 27.4 ps       up to 12.6 ps       run 32
Early clock-to-output of the layout below the model's           up to 247 ps        up to 159 ps        run 32
==============================================================  ==================  ==================  ======

``make test-handoff-check`` writes the slow model again with the driving
cells left in (``tests/cases/handoff_driver.tcl``) beside the other views,
and requires the check to fail on the slow clock-to-output. On the run 14
database it failed on all 726 timed outputs, 741 setup and 732 hold times at
SS, and on nothing at FF, whose model was the good one. Views written from
the same database before the model took ``clk`` through the AXI4-Lite gate
fail the check with no arc at the 74 timed AXI4-Lite ports, ``axil_rst_n``
among them, and with supply pins on M9 alone.
