.. ============================================================================
.. plan.rst
.. Specification of the engine, floorplan and clocking
.. ============================================================================

=======================
Snapshot engine: plan
=======================

1 Design
========

The snapshot engine keeps the directory of one write-cache channel of the
storage array controller and orders its destages by snapshot epoch. The
controller holds two engines, one for each DDR5-6400 write-cache channel, and
each runs on the clock of its channel controller at a ratio of 1:4 (800 MHz).
The block ``snapshot_engine`` is closed on ASAP7 as one flat level of about
27,000 standard cells at synthesis and ten SRAM macros. The requirements
estimated about 50,000 cells, and the first synthesis gave 26,515 at the
largest legal ORDER_DEPTH, so the planned size is corrected to the measured
one (section 9). The planned 50,000 cells stand in the limits as a ceiling.

The cache holds 4,096 slots of 256 KiB, and the directory holds one entry per
slot in 256 sets of 16 ways, in eight fakeram_256x64 macros read together.
Each host write or read makes one lookup of a set. Firmware fences snapshots
over AXI4-Lite, and up to four epochs are open at once. A scanner destages the
dirty slots of the oldest frozen epoch once firmware has sealed it, using
bitmaps in two fakeregfile_128x64 macros. A host write to a slot that is
dirty in a frozen epoch is copied on write to a new slot. A 576-bit host-DMA
write bus crosses the block from west to east through two register stages
and has no other connection to the engine.

Ports, formats, registers and the outcome of each request are given in
*Snapshot engine: interface specification* and are not repeated here.

2 Function
==========

2.1 Lookups and epochs
----------------------

The low eight bits of a block number select the set and the upper 26 bits are
the tag. Bank k holds ways 2k and 2k+1 of every set at the address of the set,
so one read of the eight banks returns the set as a 512-bit row. The intake
issues at most one lookup per cycle from five sources: host write, host read,
completion, fence and destage. A lookup compares tag and epoch, chooses a way
and merges the changed entry into the row, which is then written back. An
entry that becomes dirty sets its slot bit in the bitmap of the current
epoch. The outcomes are given in section 5.2 of the interface specification.

Epochs are numbered modulo 4. A fence passes the merge stage in order with the
lookups around it. Writes issued before it dirty the old epoch and writes
issued after it the new one. At merge the current epoch is frozen and the host
response count is recorded for it. The count is taken at merge and so includes
responses still in the pipeline or the response queue. Because the engine
cannot see when the DMA engine has finished with a slot, firmware seals a
frozen epoch only after the DMA engine has finished that many responses,
copies included. A seal is accepted once the fence has passed the write stage.

2.2 Destage and copy-on-write
-----------------------------

The scanner works only on the oldest frozen epoch, once that epoch is sealed
and destaging is enabled. A seal of a later epoch is taken but does not start
it. The scanner reads the bitmap one 64-bit word at a time and requests a
destage lookup for each set bit. The destage lookup reads the entry for its
tag, sends a command to the back end, fills an ordering table entry with
slot, epoch and tag, and clears the slot bit. It does not write the
directory, and bits of a frozen epoch are only cleared.

A completion is matched in the ordering table by slot and epoch when it
issues. A matched completion makes the entry clean, or free when another entry
of the set holds the same tag, and releases the table entry. The epoch retires
once the scanner has read all 64 words, its lookups have passed the write
stage and the table holds none of its entries.

An entry that is dirty in a frozen epoch is being destaged or waits for it. A
host write to its block copies on write into a free or clean way of the same
set, and the response gives the new slot and the source slot. The destage
goes on from the source slot, whose entry keeps the frozen epoch. The DMA
engine makes the copy before it acts on any later response, so that a source
slot freed by a later completion is not reused during the copy (*Snapshot
engine: integration notes*, section 5.3).

2.3 Special cases
-----------------

The special cases are handled as listed below. None of them stalls a source
other than the one concerned.

================================  ===================================================================
Case                              Handling
================================  ===================================================================
Full set                          A write with neither a free nor a clean way is answered set full
Full ordering table               The destage source takes part only while a table entry is free
Full response or command queue    Host or destage lookups wait for a queue entry
Four epochs open                  The fence waits in the intake, and a second FENCE write is refused
Stale or duplicate completion     No table entry holds its slot and epoch, and the intake drops it
                                  without a lookup
Core reset                        Engine and tables cleared, memories swept, destaging disabled
AXI4-Lite or pass-through reset   Only the slave or the two valid stages are cleared
================================  ===================================================================

3 Units and pipeline
====================

3.1 Units
---------

Each module is kept in one Verilog file. The units are listed below.

======================  ==================================================================
Module                  Function
======================  ==================================================================
``skid_buffer``         Two-entry input buffer with registered ready for hw, hr and cpl
``intake_arbiter``      Round robin over the sources, credits, write-back issue slot
``directory``           Eight ``directory_sram`` banks, address and write registers, sweep
``set_pipeline``        Read row, bypass, compare, way choice, copy-on-write, row merge
``epoch_control``       Current and frozen epochs, fence, seal, retirement, destage enable
``epoch_bitmap``        Two ``bitmap_sram`` wrappers, bits set and cleared by write mask
``destage_scanner``     Walks the oldest sealed epoch and requests destage lookups
``ordering_table``      ORDER_DEPTH entries of slot, epoch and tag, matched at issue
``response_queue``      Response FIFO behind rsp
``command_queue``       Destage command FIFO behind dst
``axil_registers``      AXI4-Lite slave on axi_clk, counters and status on clk
``passthrough``         Two register stages of the DMA bus, data loaded with valid beats
``clock_gate``          Wrapper of ICGx1_ASAP7_75t_L
``reset_synchronizer``  Two-stage synchronizer of an asynchronous reset
``directory_sram``      Wrapper of fakeram_256x64 (``bitmap_sram`` of fakeregfile_128x64)
======================  ==================================================================

3.2 Intake and credits
----------------------

A destage is a separate lookup, because the scanner knows only the slot of a
dirty entry and the command needs its tag. The five sources are arbitrated in
a fixed round-robin order to avoid starving any of them. Each limit is checked
and its credit taken when a lookup issues. A host lookup takes a response
queue entry, a destage lookup a command queue entry and an ordering table
entry, and one fence at most is in flight between issue and merge, counted
against the four open epochs. A limit that was checked at issue but updated at
merge would let two lookups a cycle apart take the same last credit. The table
entry of a completion supplies its tag at issue, so that the merge stage
compares a registered tag for all kinds of lookup.

3.3 Lookup pipeline
-------------------

The lookup pipeline is given below. Cycle 0 is the clock edge of the request
handshake.

=====  =======  =======================================================================
Cycle  Stage    Work
=====  =======  =======================================================================
1      issue    Arbitration and credits, set index to the eight macros
2      read     Macro read, row registered, bypass selects from registered set compares
3      merge    Bypass, compare, way choice, copy-on-write decision, row merge
4      format   Response and command fields, write-back and bitmap write registered
5      write    Write-back into the eight macros, response register drives rsp
=====  =======  =======================================================================

This gives the lookup latency of section 5.1 of the interface specification
and leaves two cycles spare against the limit of section 10. The spare cycles
may be spent on pipelining outside the merge loop where placed timing calls
for it, but a stage added between read and write-back widens the bypass by one
row.

3.4 Merge loop and bypass
-------------------------

The merge stage is a loop. Its input is the read row or a bypassed row, and
its output is the write-back row register, which is also the bypass source of
the next lookup. A lookup takes its row from the newest write-back of its set
that had not reached the macros when it read them. With the cycles above,
these are the write-backs of lookups issued one, two and three cycles earlier.
When the later lookup merges, the first two rows are in the write-back row
register and the write register. The third has left the write register by then
and is forwarded at the read stage into the read row. The merge stage chooses
among three rows with selects computed a cycle ahead, and a lookup to a set
that is still being updated needs no stall. The three one-hot selects are
registered once for each of the 16 ways, and each copy drives the 32 bits of
its own way only. A single set of select registers drove the 512-bit row
through two buffer levels, 240 ps before the first compare (sign-off run 14).

The loop runs through sixteen 26-bit tag compares, the epoch ages of the 16
ways, the newest-entry and way priorities and the row merge. It holds no
adder and no content-addressed match.

3.5 Write-back slot and rate
----------------------------

Because a single-port macro cannot read and write in one cycle and every
lookup reads all eight banks, a write-back takes an issue slot. The merge
stage registers its write-back decision at the end of cycle 3, and the intake
issues nothing in cycle 5 of that lookup, when the write register drives the
macros. Host writes that change an entry and completions that act make a
write-back. Reads, destage lookups, fences and writes that hit an entry dirty
in the current epoch make none. The sustained rate is therefore one lookup per
cycle less one cycle per write-back, with no other stall while sources are
ready.

4 Memories
==========

The macros are listed below with the areas of their abstracts.

==================  =====  =============  =======  ===============================================
Macro               Count  Size (um)      Area     Role
==================  =====  =============  =======  ===============================================
fakeram_256x64      8      16.72 x 42.00  702 um2  Directory banks 0 to 7, single port
fakeregfile_128x64  2      8.36 x 33.60   281 um2  Epoch bitmaps, a read and a masked write port
==================  =====  =============  =======  ===============================================

The ten macros take 8 x 702 + 2 x 281 = 6,180 um2. Bitmap macro m holds epochs
2m and 2m+1 at address {epoch[0], word[5:0]}, and bit b of word w is slot
64w+b. Because a lookup drives at most one bitmap write, the write port needs
no arbitration, and the scanner has the read port to itself.

The directory was first planned in four fakeram_256x128 macros of 16.72 by
84 um, a shape that the new memory release withdraws. Two stacked 256x64 banks
take the same footprint and deliver the same 128 bits of a set. The directory
therefore keeps its read width, latency and rate. The memory set-up script
``scripts/memory_setup.tcl`` makes a run-time copy of the ASAP7 platform under
``build/platform/asap7`` without the LEF, Liberty and Verilog of the withdrawn
shape and without references to it in the platform configuration. The flow
reads only that copy.

The kit model of fakeram_256x64 ORs write data into the stored word, and that
of fakeregfile_128x64 has the ports of a single-port RAM. The project keeps
models of both in ``sim/``.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has one clock root. The AXI4-Lite clock ``axi_clk`` is ``clk``
gated on alternate cycles by ``u_axi_clock_gate``, whose enable is the input
``axi_clk_en``. This keeps one clock tree, one scan clock and no asynchronous
crossing inside the block. The clocks are listed below with their SDC names.

========  =====  =====================================================  =======
SDC name  Mode   Source                                                 Period
========  =====  =====================================================  =======
clk       func   Port ``clk``                                           1.25 ns
axi_clk   func   Output of the AXI clock gate, edges 1, 2 and 5 of clk  2.50 ns
clk       shift  Port ``clk``, all clock gates open                     10 ns
========  =====  =====================================================  =======

The gate output is high for 625 ps of 2.5 ns, and a clock generated by
division would assume a duty cycle of 50%. ``axi_clk`` is therefore defined by
edges. Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes.
Cells and nets carry 5% OCV derates early and late, and the SRAM macros, which
have a typical view only, carry 10%.

The gate latches its enable while ``clk`` is low, so ``axi_clk_en`` must be
high in the core cycle that ends with a rising edge of ``axi_clk``. An enable
that followed the divided clock would make ``axi_clk`` rise a core cycle late
and use up the AXI4-Lite budget. Counters, sticky status and interrupt causes
are kept on ``clk``, so that no one-cycle event is missed in either phase,
and an action written over AXI4-Lite reaches ``clk`` as one core-cycle pulse.
The SRAM clock pins hang on the register tree, not on a macro tree, and
no clock gate has a tree below it (section 5.4).

5.2 Resets
----------

The core reset ``rst_n``, the AXI4-Lite reset ``axil_rst_n`` and the
pass-through reset ``dma_rst_n`` are asynchronous active-low inputs. Each is
synchronized in two stages in its clock domain (``u_core_reset_sync``,
``u_axil_reset_sync``, ``u_dma_reset_sync``), and the logic behind it is
reset synchronously, because ASAP7 scan flip-flops have no asynchronous
reset. The pass-through data registers have no reset. The pass-through reset
is kept apart from the core reset, so that a core reset drops no DMA beat.
Section 3.2 of the interface specification gives the effect of each reset.

5.3 Modes and scan
------------------

In mode ``func`` the input ``scan_en`` is 0. In ``shift`` it is 1, all clock
gates are open through their test enables and the chains shift at 100 MHz.
Scan uses SDFH flip-flops in 16 chains, stitched by location after placement,
and no chain ends on the first stage of a reset synchronizer. After the
clock tree the chains are dealt out again by clock leaf, each keeping its
length and its ports, so that neighbours in a chain share a leaf wherever
they can (787 changes of leaf against 1,925, run 25). Scan ports are
constrained in both modes. The kit platform bars the SDF and ICG cells and
maps flip-flops to DFFHQx4, which has no scan twin. The flow lifts the bar,
keeps DFFHQx4 out and swaps the flip-flops to SDFH by script.

The sign-off modes hold ``scan_en`` by case analysis, but the flow's SDC
leaves it free. OpenSTA passes no edge through an ASAP7 clock gate whose test
enable is held at 1, so with ``scan_en`` held the flow would leave the gated
registers untimed in shift and repair none of their hold paths, which
sign-off then times.

5.4 Clock tree
--------------

The clock port feeds two trees that the tree builder makes from one root:
a register tree, whose sinks are the free flip-flops, and a gate tree,
whose sinks are the clock gates. Every gate except the AXI4-Lite gate is
copied by location. Its flip-flops are split into groups of at most 20
within 40 um (half perimeter), and each group is driven directly by a copy
of the gate placed at its centre, so that no tree hangs below a gate. A
group of more than eight flip-flops gets an ICGx4, a smaller one an ICGx2.
The copies share the gate's enable and test enable, so the function is
unchanged. The AXI4-Lite gate keeps a small tree of its own, because
``axi_clk`` is defined at its output. The memories' clock pins are taken
off the clock net before the tree is built, since the tree builder would
give them a tree of their own well ahead of the registers, and each is
hung on a copy of the nearest leaf buffer afterwards. The gates are listed
below with their count after copying on the placement of release 1.0.

==========================  ============  ============  ==========================
Gate                        Flip-flops    Gates after   Spread of the flip-flops
==========================  ============  ============  ==========================
Ordering table, key         80 x 14       80            about 12 by 6 um
Ordering table, tag         80 x 26       360           about 100 um (half perim.)
Set pipeline rows           3 x 512       101           the directory field
Pass-through stages         2 x 576       64            west and east columns
Command queue entries       7 x 40        30            south strip
Response queue entries      7 x 40        14            north strip
==========================  ============  ============  ==========================

A tag entry's flip-flops are spread because the placer follows the
bit-sliced read logic of the table. Trees built below such gates put all
their buffers at the table's centre and overflowed global routing there
(run 7), and release 1.0 drove them through 663 local buffers instead.
Copies need no buffer below the gate, and their clock pins are balanced
against the free registers by the tree builder like any sink. With a span
of 16 um the table took 1,133 gates, with 40 um 440. The gate tree is
clustered ten gates to a leaf buffer within 30 um, because clusters of 20
overloaded the leaf that fed the row gates' copies.

The tree builder balances on the placement estimate, which missed the
routed detours of the register tree's trunk by up to 58 ps in release 1.0.
After global routing the tree is therefore measured on the routed estimate
and corrected (``leaf_balance.tcl``). Root buffers first raise the whole
tree towards a target of 322 ps, 4 ps above the gate's mean of 318 ps so
that the correction's window takes in the ordering table's latest gate
leaves, which nothing in it can make earlier. One round from the top down
follows: a subtree whose every leaf is more than 20 ps late gets a copy of
the buffer that drives it, and one whose every leaf is more than 15 ps
early gets delay buffers ahead of it, each counted as 25 ps. Then three
passes at the leaves put delay buffers ahead of each leaf more than 8 ps
early and take them out of leaves more than 8 ps late, counting each
buffer as the previous pass measured it; a leaf buffer that also drives
clock gates and is more than 25 ps early hands its registers to a copy of
itself. A leaf edit leaves the nets above it as they were, where the
subtree edits changed their load and undid each other in second rounds.

Two kinds of leaf aim early. Leaves with registers that an input port
reaches through buffers alone aim 15 ps before the target: an input
changes no earlier than the mean clock arrival, so each picosecond that
its capture register is clocked later must be paid in hold buffers, and in
release 1.0 the pass-through's first stage, 16 ps after the mean, carried
1,192 of them. Leaves that clock a memory aim 20 ps early: the memories
ask 50 ps of hold on every input and give 218 ps from clock to output, so
an earlier memory clock saves hold buffers on their inputs and gives their
read paths time. No port register is delayed by a buffer of its own.

Hold is repaired once, at global route after the balance, and the SDC is
read again before it, so that the port budgets count from a register at
the balanced tree's mean as sign-off's do. Repaired at the tree stage as
well, the cells that it placed were moved under by the balance (3,756 and
3,896 cells against 3,172, run 25). The AXI4-Lite paths, whose hold the
flow misreads at FF with both corners loaded (run 24), may be left short
in the flow's view; the routed ECO repairs them as far as setup allows,
with the same view, and sign-off times them one corner at a time.

The targets are judged on sign-off's extraction of the release run. The
flow sees the tree through its estimates, whose gap to extraction was
measured on release 1.0 (``runs/run22_clock_measurements.rst``), and each
stage is judged against a gate that is the target less that gap, as
listed below for the slow corner.

===============================  ============  ================================  =============
Figure                           Target        Gap of the global-route estimate  Gate there
===============================  ============  ================================  =============
Skew of ``clk``                  60 ps         branch means 22.6 to 36.0 ps      47 ps
Mean arrival of all registers    289 +/- 10    all sinks +28.7 ps                318 +/- 10 ps
Port registers from the mean     30 ps         branch means 22.6 to 36.0 ps      17 ps
Hold-repair cells                2,000         ECO adds about 20                 1,950
Of them on scan inputs           500           ECO adds about 2                  490
===============================  ============  ================================  =============

The skew and port gates take off the spread of the gap between branches
(13.4 ps), since a gap common to all sinks moves no sink against another.
The clock-tree stage reads 12.6 ps less skew than extraction at SS, so its
gate for skew is the same 47 ps.

The hold margin of repair is set by class from the gap between the
global-route estimate and sign-off at FF. The resizer takes one margin for
all endpoints, so 8 ps is used: it covers 99% of the gap of the scan
inputs (4.2 ps), the memory inputs (7.6 ps) and the input ports (2.5 ps).
The functional endpoints need 9.9 ps at the 99th percentile and 11.4 ps at
most, and the routed ECO, which times with the extraction, repairs the few
that the 8 ps leaves. Release 1.0 used 16 ps for every class.

6 Floorplan
===========

6.1 Core size
-------------

The core follows from the cell and macro areas at 52% starting utilization
(cells and macros over the core) and an aspect ratio of 1.25:1, wider than
tall. The 8,500 SDFH flip-flops take 0.36 um2 each, or 3,100 um2, and the
other 41,500 cells about 0.1 um2 each, or 4,150 um2. With the macros the block
needs 13,430 um2. At 52% the core is 13,430 / 0.52 = 25,800 um2, which at
1.25:1 is (25,800 x 1.25)^0.5 = 180 um wide and 144 um high. A cell area from
7,000 to 8,000 um2 keeps the core between 178 by 142 um and 185 by 148 um. The
cells fill 7,250 / (25,800 - 6,180) = 37% of the area outside the macros,
which leaves room for the clock tree, repair and hold buffers. The
synthesized design (section 9) is smaller than that estimate. Its cells take
4,825 um2 after the scan swap, so the core is (4,825 + 6,180) / 0.52 =
21,170 um2, or 162.648 by 130.140 um in whole sites and rows, in a die of
166.968 by 134.460 um (22,450.5 um2) with 2.16 um on each side. This outline
was frozen with the RTL and is held by the floorplan script from then on. A
later netlist that a report called for is placed in the same outline, and its
own starting utilization is reported (51.98% with the per-way row selects of
section 3.4).

6.2 Arrangement
---------------

The floorplan follows the data flow from the host on the north edge through
the directory field to the back end on the south edge. It is sketched below.

::

   north:  hw  hr  rsp  axil  clk  resets  axi_clk_en  scan_en  scan_in
   +------------------------------------------------------------------+
   |    | intake_arbiter  response_queue  axil_registers  AXI gate |    |
   |    |----------------------------------------------------------|    |
   |    | D0 MY |ch 1| D1 R0 |spine| D4 MY |ch 2| D5 R0 |          |    |
   | P1 |-------|    |-------|     |-------|    |-------|          | P2 |
   |    | D2 MY |    | D3 R0 |     | D6 MY |    | D7 R0 |          |    |
   |    |----------------------------------------------------------|    |
   |    | B0 B1  epoch_bitmap  destage_scanner  ordering_table     |    |
   |    | command_queue  completion skid buffer                    |    |
   +------------------------------------------------------------------+
   south:  dst  cpl  scan_out         west: dma_in      east: dma_out

The directory band is 2 x 42 + 0.5 = 84.5 um high. The south strip holds the
33.6 um bitmap macros and takes about 35 um, which leaves about 25 um for the
north strip. Each channel register stands next to its pins.

The directory macros stand in four columns of two. Columns in orientation MY
face their pins east and columns in R0 face them west, so each channel of
about 20 um faces the pins of four banks, or eight ways. A channel holds the
read row, write-back row and write registers of those ways, 768 flip-flops or
about 280 um2 in its 1,690 um2. The spine holds the way choice and the
copy-on-write decision. Stacked macros keep at least 0.5 um apart, because
abutted macros would bring their M4 supply rails to 0.048 um, under the M4
spacing of 0.072 um. Macros are placed by script from queries on the master
name and the bank number in ``u_directory.bank[K].u_sram.u_macro``, and they
are only mirrored, never rotated. The bitmap macros
(``u_epoch_bitmap.u_sram0.u_macro`` and ``u_sram1``) sit in the south strip
with their pins toward the scanner.

The pass-through stages P1 and P2 stand in columns over the full core height
near the west and east edges. A stage holds 577 flip-flops, or 210 um2, and a
column is a few micrometres wide. The pins of a bus bit stand at the same
height on both edges and are spread over the whole edge, so that the bus runs
straight across the 170 um between the columns, on M6 over the macros, which
block M1 to M4, and on M4 and M6 in the strips.

6.3 Pins
--------

The pins by edge are listed below, with the average pitch on a 180 by 144 um
core and the tracks per pin on the pin layer.

=====  ================================================  ====  =====  =======  ======
Edge   Interfaces                                        Pins  Layer  Pitch    Tracks
=====  ================================================  ====  =====  =======  ======
North  hw, hr, rsp, AXI4-Lite, clock, resets, scan in    303   M5     0.59 um  12
South  dst, cpl, scan_out                                132   M5     1.36 um  28
West   dma_in                                            577   M4     0.24 um  5
East   dma_out                                           577   M4     0.24 um  5
=====  ================================================  ====  =====  =======  ======

The north count is 66 + 66 + 42 for the host channels and the response, 107
for AXI4-Lite, five for the clock, resets and ``axi_clk_en``, and 17 for
``scan_en`` and ``scan_in``. The south count is 50 + 66 + 16. On the west and
east edges a pin takes every fifth M4 track of 0.048 um, and the bus covers
577 x 0.24 = 138.5 um of the 144 um edge.

6.4 M6 over the directory field
-------------------------------

Over the macros M6 is the only horizontal signal layer, and it carries both
the pass-through bits that cross the band and the nets between the channels
and the spine. The band holds 84.5 / 0.064 = 1,320 M6 tracks. The M6 straps
over the macros are VDD and VSS pairs of 0.288 um straps, 0.096 um apart, at a
pitch of 4.32 um. A pair with its spacing spans 0.736 um, or about 12 tracks.
The 19.6 pairs therefore block 235 tracks and leave 1,085 free. Of the bus,
577 x 84.5 / 138.5 = 352 bits cross the band, and the way results and selects
between channels and spine add about 140 nets. The 492 nets take 45% of the
free tracks before the layer adjustment of the global router. With the bus
pins gathered at the height of the band, 717 nets would take 66%.

7 Power grid and IR drop
========================

The grid is built from the layers listed below. Signals use M2 to M7, and M8
and M9 carry power only.

======  ==========  ==================================================================
Layer   Direction   Use
======  ==========  ==================================================================
M1, M2  horizontal  Standard cell rails
M4      horizontal  Macro supply pins
M5      vertical    Straps over the standard cells, macro grid across the M4 pins
M6      horizontal  Straps over the standard cells, pairs at 4.32 um over the macros
M7      vertical    Straps at a pitch of 10.8 um, 4.32 um over the macros
M8      horizontal  Power straps at a pitch of 21.6 um
M9      vertical    Power straps at a pitch of 10.8 um, and the block supply pins
======  ==========  ==================================================================

M5 and M7 both run vertically. Without the M6 straps over the macros the
current of a directory macro would run along M5 for up to 42 um before it met
a horizontal strap, a drop of over 40 mV in the macro grid alone. The M6
straps carry it up to M7. The vias between M6 and M7 are given an explicit cut
pitch, because the default via arrays break the via spacing rule of the deck.

The static IR drop limit is 3% of 0.7 V, or 21 mV, on each rail. Power at the
typical corner is estimated at 40 to 70 mW, of which 8 x 3 + 2 x 2 = 28 mW is
the stated macro power of 3 mW per directory macro and 2 mW per bitmap macro.
Over the 0.026 mm2 core this is 1.5 to 2.7 W/mm2 on average, while a
directory macro alone gives 3 mW / 702 um2 = 4.3 W/mm2 and 4.3 mA per rail.
The drop is judged from feed points on the M9 straps at a bump pitch of 50 um
for each rail, the feed points of a bump lying on the straps under its 16 um
pad. The two rails' bumps are offset by 25 um in both directions. The M9
pairs stand 10.8 um apart, so every pad covers a strap of each rail. The budget is divided along the path as given below.

=====================================  ======
Part of the path                       Budget
=====================================  ======
Feed points through M9 and M8 to M7    12 mV
M7 and M6 straps                       3 mV
M5 to macro pins, M2 and M1 rails      6 mV
Total                                  21 mV
=====================================  ======

About ten M6 straps of each rail share the 4.3 mA of a directory macro, and
with about 1.3 ohm/um on a 0.288 um strap and M7 straps 10.8 um apart the M6
part stays under 2 mV. The block is one flat level and holds the 3% alone.

8 Timing budgets
================

The budgets are for the slow corner (SS, 0.63 V, 100 C) with the derates of
section 5.1, and hold is also checked at the fast corner. The time inside the
block for a port is the period less the outside budget and the setup
uncertainty, before register setup and derates. Budgets count from the mean
clock arrival at the port registers. The port budgets are given below.

=======================  ============  =======  =======  ========
Interface                Edge          Clock    Outside  Inside
=======================  ============  =======  =======  ========
hw, hr, rsp, axi_clk_en  north         clk      560 ps   655 ps
dst, cpl                 south         clk      680 ps   535 ps
dma_in, dma_out          west, east    clk      500 ps   715 ps
AXI4-Lite                north         axi_clk  1.25 ns  1,215 ps
Scan in ``func``         north, south  clk      560 ps   655 ps
Scan in ``shift``        north, south  clk      4 ns     5,965 ps
=======================  ============  =======  =======  ========

Each channel is registered next to its pins, so that about 600 ps remain for a
host port path after setup and OCV. The AXI clock gate is placed next to the
``axi_clk_en`` pin, because its clock pin lies earlier in the tree than the
registers and its enable path loses that difference. The internal paths are
estimated below against the 1,215 ps left after the setup uncertainty.

====================================================  ============  ===========
Path                                                  Estimate      Margin
====================================================  ============  ===========
Merge loop, row register to write-back row register   900 ps        225 ps
Macro read to row register, 218 ps plus 10%           under 300 ps  over 900 ps
Issue register to macro address pins, setup 55 ps     under 500 ps  over 600 ps
Ordering table match of slot and epoch                350 ps        over 800 ps
Pass-through, P1 to P2 over 170 um                    under 300 ps  over 900 ps
====================================================  ============  ===========

The merge loop sets the clock. With setup and a 5% derate on the launch and
capture paths it has about 1,125 ps of usable time. A completion that chose
its tag from the row inside the loop would add about 250 ps, which is why the
tag comes from the ordering table. The macro inputs need 50 ps of hold plus
10% at each corner, and the channels leave room for about five hold buffers
per input. Figures that rest on the typical-only macro models are estimates.

9 Sizing
========

The sizing parameter is ORDER_DEPTH, the number of ordering table entries,
with a legal range of 32 to 80. It bounds the destages in flight and moves
the cell count more than any other parameter. An entry holds 41 bits (12-bit
slot, 2-bit epoch, 26-bit tag and a valid bit) with its slot and epoch match,
about 20 um2 of cells. The first synthesis at 64 entries gave 24,486 cells,
about half of the planned 50,000, and each further entry adds about 100
cells. ORDER_DEPTH is therefore set to 80, the largest legal value, which
gives 26,525 cells with 8,139 flip-flops and brings the block nearest the
planned size. The rest of the difference is not made up, because no logic is
added to reach a size. The estimate of 50,000 cells assumed about 5.9 cells
per flip-flop, where ASAP7 synthesis gives 3.3 for this design. The planned
size is therefore corrected to the measured one, about 27,000 cells at
synthesis, and 50,000 cells remain in the limits as a ceiling. The per-way
row selects (section 3.4) brought synthesis to 26,465 cells with 8,184
flip-flops.

10 Verification
===============

The ordering rules are model-checked in Murphi, in one model of the messages
between host, engine, DMA engine, back end and firmware and one model of the
set pipeline cycle by cycle, at the smallest size at which requests collide.
``make model`` runs them outside CI, and *Snapshot engine: protocol models*
gives their sizes, properties, findings and omissions.

The self-checking testbench is written from the interface specification and
this plan and checks each response and command against a reference model.
Its runs are listed below by the name given as ``+test=NAME``. Each run ends
with ``BENCH PASS``, and all runs together take under 40 s. ``axil_irq`` is
compared with the model at every ``axi_clk`` edge. It may differ only while
the model has not yet seen an event that the engine has (set full, fenced), or
for up to 60 cycles after a drop and 400 after a retirement that the model
has counted.

==============  ===============================================================================
Run             Cases
==============  ===============================================================================
workload        Sustained traffic on all channels with full-width tags, the figures below,
                activity for power
resets          Each reset alone in mid-traffic, an access in the first cycle after it,
                ``axil_irq`` through an AXI4-Lite reset with a cause set and enabled
cow             Copy-on-write against a destage of one slot, completion against a write
same_set        Back-to-back lookups of one set at distances 1 to 4 with write-backs, tags
                that differ in one bit
fences          Four epochs open, back-to-back fences, a second FENCE write, fence among writes
seal_order      Slow DMA engine, seals out of order, a seal before its fence has passed
completions     Duplicate and stale completions, late completions after a core reset, an
                epoch held by its last completion in every table entry and epoch identifier
table_full      Ordering table one entry from full and full, random batches of entries
                freed behind a low ``dst_ready``, full response queue, each entry freed
                alone and taken again
set_full        Writes to a full set
axil            Actions in both phases of ``axi_clk_en``, read and write of one register,
                counters at full rate, refusals, interrupt, INT_STATUS kept across writes
                to the other registers, each transfer presented while the response before
                it waits on its ready
passthrough     Beats through a core reset and through a pass-through reset
response_count  The count at a fence with responses queued behind rsp
==============  ===============================================================================

The workload prints the figures below, and the sign-off command holds them to
the bounds shown.

=====================  ===========================================================  ===========
FIGURE line            Meaning                                                      Bound
=====================  ===========================================================  ===========
lookup_rate_pct        100 x (lookups + write-backs) / cycles, all sources ready    at least 99
lookup_latency_cycles  Largest host lookup latency without contention               at most 7
passthrough_cycles     Pass-through latency, printed by each run that drives beats  2
destages_in_flight     Largest number of commands sent and not yet completed        at least ORDER_DEPTH
order_entries          ORDER_DEPTH, read from CAPABILITY                            32 to 80
=====================  ===========================================================  ===========

The block is signed off by ``signoff run signoff/snapshot_engine.toml``, which
``make signoff`` runs in modes ``func`` and ``shift`` after rebuilding the
block from a clean checkout to GDS. CI runs ``signoff run --only
lock,design,bench,coverage,mutants`` and, beside it, the flow through global
placement, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply, and ``signoff
run --early`` on the placed database.
A target that is not met yet stands in ``signoff/pending`` with its figure.
The project checks below cover what the command does not measure.

===============  ==============================  ==========================================================
Check            Run by                          Content
===============  ==============================  ==========================================================
Floorplan        CI, ``make check-floorplan``    ``scripts/check_floorplan.tcl`` holds the placed design
                                                 to the frozen outline, aspect, keep-outs, pin sides,
                                                 macro orientation, chains, routing layers and an SLVT
                                                 share of at most 32% of instances, and reports the
                                                 starting utilization
Withdrawn shape  ``make check-withdrawn``        ``scripts/check_withdrawn.tcl`` finds no instance or
                                                 master of fakeram_256x128 in the platform copy, the
                                                 netlists, the database or the GDS
Scan shift       ``make signoff``                Shift simulation through every chain
Four-state       ``make signoff``                Icarus simulation, no control output unknown after reset
Clock report     ``make signoff``                Skew and insertion delay per clock in both modes, port
                                                 registers within 5% of the period of the mean arrival
Hand-off views   ``make handoff-check``          The abstract placed in a test die, and each corner's
                                                 Liberty held to the final database's port timing
===============  ==============================  ==========================================================

Flat timing across a hierarchy is not needed, because the block is one flat
level. Each project check must be seen to fail once on a bad input kept in
``tests/cases/``. The sizes and times in sections 6 to 8 are estimates made
before the first synthesis, and measured figures are kept in the run records
under ``runs/``.

10.1 Surviving mutants
----------------------

The default draw of the sign-off command leaves two mutants that no run
catches, one in each group. Both change no output under any inputs, for the
reasons given below. The command's own proof cuts the SRAM macros out and
takes their read data as free inputs, so it cannot settle either one. The
reasoning was written by hand and has not been checked by a formal tool.
Each mutant was also run in step with the unmutated design through the
twelve runs, with every output port compared in every cycle, and no
difference was seen.

=======  ==================================  ====================================================
Draw     Place                               Change
=======  ==================================  ====================================================
all      ``set_pipeline``, ``way_dirty[5]``  Bit 0 of the state compare stuck at 0, so the flag
                                             becomes ``state[1]`` in place of ``state == 2``
control  ``epoch_bitmap``, read enable of    ``~read_epoch[1]`` stuck at 1, so macro 0 also
         ``u_sram0``                         reads while the scanner reads epoch 2 or 3
=======  ==================================  ====================================================

The state compare differs only for state 3, which is never written. After a
core reset the sweep writes a row of free ways to every set, and nothing is
issued until it ends. From then on the macros are written only from the
write register, which is loaded from the write-back row register, which is
loaded from the merge output. Each way of the merge output is a new entry
(dirty), a completed entry (clean or free) or the way of the selected row
unchanged, and the selected row is exactly one of the read row, the write
register and the write-back row, each written by an earlier lookup or read
from the macros. By induction no row in the merge stage holds state 3. While
no lookup is in the merge stage, the flag reaches only format-stage
registers, and every output that they drive is qualified by the format
stage's valid bit.

The extra read of bitmap macro 0 leaves its contents as they were and loads
only its read data register. The scanner takes read data only in the cycle
after its own read, and the read data select is the epoch's bit 1 of that
same read, so it always names the macro that was read. The extra read costs
power only.
