.. ============================================================================
.. interface.rst
.. Ports, formats, registers and ordering rules
.. ============================================================================

==========================================
Snapshot engine: interface specification
==========================================

This document gives what is seen at the ports and registers of
``snapshot_engine``. It is complete enough to write a testbench from. The
function behind it, the floorplan and the clocking are in the plan
(*Snapshot engine: plan*).

1 Ports
=======

1.1 Port list
-------------

Every channel uses a valid/ready handshake. A transfer happens at a rising
edge of ``clk`` where both valid and ready are 1. The ports are listed below.

=====================  =====  =====  ========  =====================================
Port                   Dir    Width  Clock     Function
=====================  =====  =====  ========  =====================================
clk                    in     1      --        Core clock, 800 MHz
rst_n                  in     1      async     Core reset, active low
axil_rst_n             in     1      async     AXI4-Lite reset, active low
dma_rst_n              in     1      async     Pass-through reset, active low
axi_clk_en             in     1      clk       AXI4-Lite clock enable (section 3)
hw_valid               in     1      clk       Host write request valid
hw_ready               out    1      clk       Host write request ready
hw_data                in     64     clk       Host write request (section 2.1)
hr_valid               in     1      clk       Host read request valid
hr_ready               out    1      clk       Host read request ready
hr_data                in     64     clk       Host read request (section 2.1)
rsp_valid              out    1      clk       Response valid
rsp_ready              in     1      clk       Response ready
rsp_data               out    40     clk       Response (section 2.2)
dst_valid              out    1      clk       Destage command valid
dst_ready              in     1      clk       Destage command ready
dst_data               out    48     clk       Destage command (section 2.3)
cpl_valid              in     1      clk       Destage completion valid
cpl_ready              out    1      clk       Destage completion ready
cpl_data               in     64     clk       Destage completion (section 2.4)
dma_in_valid           in     1      clk       Pass-through beat valid, west edge
dma_in_data            in     576    clk       Pass-through beat, west edge
dma_out_valid          out    1      clk       Pass-through beat valid, east edge
dma_out_data           out    576    clk       Pass-through beat, east edge
axil_awvalid           in     1      axi_clk   Write address valid
axil_awready           out    1      axi_clk   Write address ready
axil_awaddr            in     12     axi_clk   Write byte address
axil_wvalid            in     1      axi_clk   Write data valid
axil_wready            out    1      axi_clk   Write data ready
axil_wdata             in     32     axi_clk   Write data
axil_wstrb             in     4      axi_clk   Write strobes (not read, section 4.1)
axil_bvalid            out    1      axi_clk   Write response valid
axil_bready            in     1      axi_clk   Write response ready
axil_bresp             out    2      axi_clk   Write response, OKAY (0) or SLVERR (2)
axil_arvalid           in     1      axi_clk   Read address valid
axil_arready           out    1      axi_clk   Read address ready
axil_araddr            in     12     axi_clk   Read byte address
axil_rvalid            out    1      axi_clk   Read data valid
axil_rready            in     1      axi_clk   Read data ready
axil_rdata             out    32     axi_clk   Read data
axil_rresp             out    2      axi_clk   Read response, OKAY (0) or SLVERR (2)
axil_irq               out    1      axi_clk   Interrupt, active high level
scan_en                in     1      clk       Scan shift enable, 0 in function
scan_in                in     16     clk       Scan chain inputs
scan_out               out    16     clk       Scan chain outputs, defined in shift only
=====================  =====  =====  ========  =====================================

1.2 Data while valid is low
---------------------------

``rsp_data`` and ``dst_data`` are 0 in every cycle in which their valid is 0.
``dma_out_data`` holds the last beat that left on ``dma_out`` while
``dma_out_valid`` is 0, because the data registers load only with a valid beat
and have no reset. A beat dropped by ``dma_rst_n`` never appears there. It is
undefined from power-up until the first beat. Every ready and valid output is 0
while the logic behind it is in reset or initializing.

2 Formats
=========

A block number is 34 bits. Its low eight bits are the set and its upper 26
bits the tag. A slot is 12 bits, {set[7:0], way[3:0]}. An epoch identifier is
2 bits.

2.1 Host request
----------------

Host write and host read requests have the same format, given below.

=======  =========  =============================================================
Bits     Field      Use
=======  =========  =============================================================
33:0     block      Block number. Bits 7:0 are the set and bits 33:8 the tag
45:34    id         Request identifier, returned in the response
63:46    reserved   Not read. The DMA engine carries buffer addresses and lengths
=======  =========  =============================================================

2.2 Response
------------

Every host request gets exactly one response. Responses leave in the order in
which their lookups were issued. The format is given below.

=======  ===========  ===========================================================
Bits     Field        Use
=======  ===========  ===========================================================
11:0     id           Request identifier of the request
12       channel      0 for a host write, 1 for a host read
15:13    status       0 hit, 1 miss, 2 allocated, 3 copied, 4 set full
27:16    slot         Slot of the entry. 0 for miss and set full
39:28    source       Source slot of a copy. 0 unless status is copied
=======  ===========  ===========================================================

2.3 Destage command
-------------------

A destage command asks the back end to write one slot to its block. The format
is given below.

=======  =========  =============================================================
Bits     Field      Use
=======  =========  =============================================================
11:0     slot       Slot to destage
13:12    epoch      Epoch in which the slot is dirty
47:14    block      Block number to write. Bits 21:14 equal slot[11:4]
=======  =========  =============================================================

2.4 Destage completion
----------------------

The back end returns one completion for each command. The format is given
below.

=======  =========  =============================================================
Bits     Field      Use
=======  =========  =============================================================
11:0     slot       Slot of the command
13:12    epoch      Epoch of the command
63:14    reserved   Not read. The engine acts on slot and epoch only
=======  =========  =============================================================

2.5 Directory entry
-------------------

Each directory entry is 32 bits. Way w of a set is held by bank w/2, in bits
32(w mod 2)+31 to 32(w mod 2) of that bank's word at the set's address. The
fields are given below.

=======  =========  =============================================================
Bits     Field      Use
=======  =========  =============================================================
25:0     tag        Block number bits 33:8
27:26    epoch      Epoch of a dirty entry. 0 for free and clean entries
29:28    state      0 free, 1 clean, 2 dirty. 3 is never written
31:30    reserved   Written 0
=======  =========  =============================================================

3 Clocks and resets
===================

3.1 Clocks
----------

``clk`` runs at 1.25 ns. The AXI4-Lite clock ``axi_clk`` is ``clk`` gated by
``axi_clk_en``. The gate latches ``axi_clk_en`` while ``clk`` is low, so
``axi_clk`` rises at a ``clk`` edge when ``axi_clk_en`` was 1 in the cycle
ending at that edge. The controller drives ``axi_clk_en`` high in alternate
cycles, so ``axi_clk`` runs at 2.5 ns. An AXI4-Lite master drives its
signals from ``axi_clk`` rising edges and samples the slave's outputs at them.

3.2 Resets
----------

The three resets are asynchronous inputs, active low. Each is synchronized in
two stages in its own clock domain, so it takes effect 2 to 3 cycles of its
clock after it is asserted and ends 2 to 3 cycles after it is released. Each
reset must be held low for at least two cycles of its clock, and
``axi_clk_en`` keeps alternating while ``axil_rst_n`` is low, at power-up too.
The clock of ``axil_rst_n`` is ``axi_clk``, and that of ``rst_n`` and
``dma_rst_n`` is ``clk``. Reset of one domain alone acts as given below.

==============  ==================================================================
Reset           Effect
==============  ==================================================================
rst_n           Clears the engine. Lookups in flight, skid buffers, response and
                command queues and the ordering table are emptied. The current
                epoch returns to 0 with no frozen epoch. The counters,
                RESPONSE_COUNT, FENCE_RESPONSES0 to 3, status and interrupt
                causes are cleared, and destaging is disabled (section 5.6).
                The directory and bitmaps are then cleared by an initialization
                sweep of 256 cycles. ``hw_ready``, ``hr_ready`` and ``cpl_ready``
                are 0 until the sweep ends. Control registers on ``axi_clk`` and
                the pass-through are not touched
axil_rst_n      Clears the AXI4-Lite slave and INT_ENABLE. A transfer in progress
                is dropped. An action write whose handshake has passed is still
                taken. All ready and valid outputs of the slave and ``axil_irq``
                are 0 during the reset. Lookups go on
dma_rst_n       Clears both pass-through valid stages. Beats that arrive during
                the reset are dropped and ``dma_out_valid`` is 0. A core reset
                never drops a beat
==============  ==================================================================

A FENCE, SEAL or DESTAGE_ENABLE write while the core is in reset or
initializing returns SLVERR and has no effect.

4 AXI4-Lite registers
=====================

4.1 Transfers
-------------

The slave handles one transfer at a time. A write is taken when
``axil_awvalid`` and ``axil_wvalid`` are both 1, and both readies rise together
for one ``axi_clk`` cycle. Its response follows in the next cycle and is held
until ``axil_bready``. A read is taken when ``axil_arvalid`` is 1, and its data
follows in the next cycle and is held until ``axil_rready``. A read returns the
value that the register holds in the ``clk`` cycle that ends with the edge at
which its address is taken. Where a read and a write are both presented in the
same cycle, the read is taken first, so it returns the value from before the
write. ``axil_wstrb`` is not read, because every register is written whole.
Addresses are byte addresses of 32-bit registers. An address that is not a
multiple of 4 is unmapped. A read of an unmapped address returns 0 with SLVERR,
and a write to an unmapped or read-only address returns SLVERR and has no
effect. A read of a write-only register returns 0 with OKAY.

4.2 Register map
----------------

The registers are listed below. Counters are 32 bits, count up from 0 after a
core reset and wrap. Bits that the table does not name read 0 and are ignored
on write.

======  =================  ======  ============================================
Offset  Name               Access  Content
======  =================  ======  ============================================
0x000   CAPABILITY         RO      [7:0] ORDER_DEPTH, [11:8] epochs (4)
0x004   STATUS             RO      Section 4.4
0x008   FENCE              WO      Action: request a fence
0x00C   SEAL               WO      Action: [1:0] epoch to seal
0x010   DESTAGE_ENABLE     WO      Action: bit 0 set to 1 enables destaging.
                                   A write with bit 0 at 0 has no effect
0x014   INT_STATUS         RW1C    Sticky interrupt causes, section 4.5
0x018   INT_ENABLE         RW      [3:0] enable of each cause
0x020   RESPONSE_COUNT     RO      Host lookups merged since reset (section 5.5)
0x030   FENCE_RESPONSES0   RO      RESPONSE_COUNT when epoch 0 was frozen
0x034   FENCE_RESPONSES1   RO      RESPONSE_COUNT when epoch 1 was frozen
0x038   FENCE_RESPONSES2   RO      RESPONSE_COUNT when epoch 2 was frozen
0x03C   FENCE_RESPONSES3   RO      RESPONSE_COUNT when epoch 3 was frozen
0x040   COUNT_LOOKUPS      RO      Lookups issued, fences included
0x044   COUNT_WRITEBACKS   RO      Directory write-backs
0x048   COUNT_WRITES       RO      Host write lookups
0x04C   COUNT_READS        RO      Host read lookups
0x050   COUNT_COPIES       RO      Writes answered with status copied
0x054   COUNT_SET_FULL     RO      Writes answered with status set full
0x058   COUNT_DESTAGES     RO      Destage lookups
0x05C   COUNT_COMPLETIONS  RO      Completions that acted
0x060   COUNT_DROPPED      RO      Completions dropped
0x064   COUNT_FENCES       RO      Fences that passed the merge stage
0x068   COUNT_RETIRED      RO      Epochs retired
======  =================  ======  ============================================

4.3 Actions
-----------

A write to FENCE, SEAL, DESTAGE_ENABLE or INT_STATUS requests an action. It
reaches the core as exactly one action, whichever phase of ``axi_clk_en`` it
starts in. The write response is returned after the action has been taken or
refused, as given below.

================  ========================================================  ========
Register          Refused with SLVERR and no effect when                     Else
================  ========================================================  ========
FENCE             a fence is pending (STATUS.fence_pending), or the core     OKAY
                  is in reset or initializing
SEAL              the epoch is not frozen, is already sealed, or the core    OKAY
                  is in reset or initializing
DESTAGE_ENABLE    the core is in reset or initializing                       OKAY
INT_STATUS        never                                                      OKAY
================  ========================================================  ========

4.4 STATUS
----------

The STATUS fields are given below.

=======  ================  =====================================================
Bits     Field             Content
=======  ================  =====================================================
1:0      current           Current epoch
4:2      open              Open epochs, current included (1 to 4)
5        fence_pending     A fence was accepted and has not passed merge
6        initializing      Core reset or initialization sweep in progress
7        destage_enabled   Destaging enabled (section 5.6)
11:8     frozen            Bit e set while epoch e is frozen
15:12    sealed            Bit e set while epoch e is frozen and sealed
17:16    oldest            Oldest frozen epoch, valid when any is frozen
18       scanning          The oldest frozen epoch is sealed and destaging is
                           enabled, until that epoch retires
23:19    reserved          0
31:24    table_used        Ordering table entries in use
=======  ================  =====================================================

4.5 Interrupt causes
--------------------

INT_STATUS bits are set by the core and stay set until a write of 1 to the
bit. A cause raised in the cycle of its clear stays set. ``axil_irq`` is 1
while any bit of INT_STATUS AND INT_ENABLE is 1, and follows both on the next
``axi_clk`` edge. The causes are given below.

=====  ============  ================================================
Bit    Name          Set when
=====  ============  ================================================
0      retired       an epoch retires
1      dropped       a completion is dropped
2      set_full      a host write is answered with status set full
3      fenced        a fence passes the merge stage
=====  ============  ================================================

5 Function
==========

5.1 Lookups
-----------

The intake issues at most one lookup per cycle, from five sources in a fixed
round-robin order: host write, host read, completion, fence and destage. After
a grant, the next source in that order has the highest priority. A source takes
part only when its credits are free (section 5.4). Each lookup that changes the
directory writes its row back, and the intake issues nothing in that
write-back's cycle. No other stall occurs while a source is ready.

The lookup latency, from the request handshake edge to the first edge at which
``rsp_valid`` is 1, is five cycles when the response queue is empty, there is
no write-back in the way and no other source wins the arbitration.

5.2 Host write
--------------

A host write looks for the newest entry of its block in its set. An entry is
newer when its epoch is nearer the current epoch, counted modulo 4 backwards
from it. A clean entry is the only entry of its block. The outcomes are given
below. The new way is the lowest-numbered free way, or else the
lowest-numbered clean way.

================================  =========  ==============================================
Newest entry of the block         Status     Change
================================  =========  ==============================================
dirty in the current epoch        hit        none, no write-back
clean                             hit        becomes dirty in the current epoch
dirty in a frozen epoch           copied     new way becomes dirty in the current epoch,
                                             source slot given
none                              allocated  new way becomes dirty in the current epoch
dirty frozen or none, no new way  set full   none, no write-back
================================  =========  ==============================================

Every entry that becomes dirty in the current epoch sets its slot bit in the
current epoch's bitmap.

5.3 Host read
-------------

A host read returns the slot of the newest entry of its block with status hit,
or status miss. It changes nothing.

5.4 Credits
-----------

Every credit is taken when a lookup issues. A host lookup takes one of the 8
response queue entries, returned when its response leaves on ``rsp``. A
destage lookup takes one of the 8 command queue entries, returned when its
command leaves on ``dst``, and one of the ORDER_DEPTH ordering table entries,
returned when its completion issues with a match. A fence issues only while fewer than four
epochs are open, counting one in flight, and only one fence is in flight
between issue and merge. A fence request waits in the intake while four
epochs are open.

5.5 Fences and epochs
---------------------

A fence passes the merge stage in order with the lookups around it. Lookups
issued before it act in the old epoch and lookups issued after it in the new
one. At merge the next epoch (modulo 4) becomes current, and RESPONSE_COUNT is
copied into FENCE_RESPONSESe of the epoch e that was current. RESPONSE_COUNT counts host lookups at merge, so it
includes responses that are still in the pipeline or the response queue.
STATUS.current and STATUS.open change when the fence passes merge. Epoch e
counts as frozen, in STATUS.frozen and for SEAL, from the cycle after its
fence has passed the write stage, when every bitmap write of the lookups
before the fence is done.

5.6 Destaging and retirement
----------------------------

The scanner works only on the oldest frozen epoch, and only once that epoch
is sealed and destaging is enabled. It reads that epoch's bitmap one 64-bit
word at a time, from word 0 to word 63, and requests a destage lookup for each
set bit in ascending slot order. A destage lookup reads the entry, sends a
destage command with the entry's slot, its block and the epoch, fills an
ordering table entry and clears the slot's bit. It does not change the
directory. When all 64 words are done, all its lookups have passed the write
stage and the ordering table holds no entry of the epoch, the epoch retires.
It is then no longer open, and the next frozen epoch becomes the oldest.

Destaging is disabled by a core reset and enabled by DESTAGE_ENABLE. While it
is disabled the scanner does not start, and every completion is dropped when
it issues. This keeps completions of commands sent before a core reset from
acting on the new directory. Firmware enables destaging once the back end has
finished or cancelled every earlier command. Host lookups are answered while
destaging is disabled, but the DMA engine must write no slot until that
confirmation, because the back end may still be reading a slot for a command
sent before the reset.

5.7 Completions
---------------

A completion is checked against the ordering table in the cycle before it
issues. A table entry can match once its destage lookup has passed the format
stage, which is before its command can leave on ``dst``. A completion with no
match is dropped in the intake and takes no issue slot. A matched completion
acts only when the directory entry at its slot is dirty in its epoch. The entry then becomes clean, or
free if another entry of the set that is not free holds the same tag, and the table entry is
released. Any other completion is dropped, counted in COUNT_DROPPED and
reported by cause dropped, and changes nothing.

5.8 Pass-through
----------------

A beat presented on ``dma_in`` in cycle n leaves on ``dma_out`` in cycle
n + 2, exactly. The pass-through has no other connection to the engine.

6 Requests that meet
====================

Where requests can meet on one address or resource, the outcome is given below.
Two lookups issued in different cycles always act in issue order, and every
lookup sees the directory as left by all lookups issued before it.

======================================  =======================================================
Case                                    Outcome
======================================  =======================================================
Host write and read of one block        Order of issue, which the arbiter chooses when both
                                        wait. The response order shows it
Back-to-back lookups of one set         Each sees the result of the one before, with no stall
Write to a slot being destaged          The entry is dirty in a frozen epoch, so the write
                                        copies. The destage goes on with the old slot
Completion and write of one block       Order of issue, shown by the write's status. Before the
                                        completion the write copies, after it the write hits
Fence among writes                      Writes issued before the fence dirty the old epoch,
                                        later ones the new epoch
Fence with four epochs open             The fence waits in the intake until an epoch retires.
                                        A second FENCE write meanwhile gets SLVERR
Seal before its fence passed            SLVERR, no effect
Seal of a later epoch first             Taken. The scanner still waits for the oldest
                                        frozen epoch to be sealed
Duplicate or stale completion           Dropped and counted while no table entry holds its
                                        slot and epoch. Otherwise it is taken as that entry's
                                        completion, so the back end must not repeat a
                                        completion once it has received a later command of
                                        the same slot and epoch
Full set                                Write answered set full, nothing changes
Full ordering table                     Destage lookups wait, other sources go on
Full response queue                     Host lookups wait, other sources go on
AXI4-Lite write and read of a register  Read first (section 4.1)
Core reset in mid-traffic               Section 3.2. Outstanding responses and commands are
                                        lost, and later completions are dropped until
                                        DESTAGE_ENABLE
AXI4-Lite reset in mid-traffic          Section 3.2. Lookups go on
Pass-through reset in mid-traffic       Section 3.2. The engine goes on
======================================  =======================================================
