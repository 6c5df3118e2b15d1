.. ============================================================================
.. models.rst
.. Murphi models of the ordering rules
.. ============================================================================

=====================================
Snapshot engine: protocol models
=====================================

The ordering rules of ``snapshot_engine`` are checked in two Murphi models
with the explicit-state checker Rumur. The message model holds the messages
between host, engine, DMA engine, back end and firmware, with every lookup
taken as one atomic step. The pipeline model holds the set pipeline cycle by
cycle with all of its tables. Both run from ``make model``, which is not part
of CI. The rules they check are those of *Snapshot engine: interface
specification*, sections 5 and 6.

1 Message model
===============

1.1 Contents
------------

The model contains one set of the directory, the epoch bitmaps, the four
epoch identifiers with their frozen and sealed state, FENCE_RESPONSESe, the
ordering table, the response and command queues and the completion skid
buffer. Around the engine it holds the host, the DMA engine with overlapping
transfers, the back end with commands in flight and completions that may
come back in any order or twice, and firmware. Firmware writes FENCE, SEAL
and DESTAGE_ENABLE and can assert a core reset at any point.

Data is a version number per block. Every host write that is answered
creates the next version of its block, and the DMA engine checks on every
access that the slot holds the version the response was based on. The back
end checks that a destage never lowers the version of a block.

A message that the receiving state does not expect ends the run with an
error. Examples are a destage lookup of an entry that is not dirty in the
scanned epoch, a back-end read of a slot that holds another block, and a
fence that would reopen an epoch still in use.

1.2 Sizes
---------

The sizes are given below. Each is the smallest at which the requests of
section 6 of the interface specification meet.

=====================  ======  ==================================================
Item                   Size    Reason
=====================  ======  ==================================================
Sets, ways             1, 2    A copy needs a second way, set full needs both dirty
Blocks                 2       A clean way can be taken by another block
Epochs                 4       2-bit identifiers as in the RTL
Ordering table         2       A destage of each of two epochs can be out at once
Response queue         2       A response waits while the next one is issued
Command queue          1       One command waits for dst_ready
Back-end commands      2       Two commands complete out of order
Completion channel     2       A duplicate waits behind another completion
Host writes, reads     3, 1    Copy on write, reuse of a clean way, read order
FENCE writes           2       Two frozen epochs, or a second write while pending
Core resets            1
Duplicate completions  1
=====================  ======  ==================================================

2 Pipeline model
================

2.1 Contents
------------

The model holds the directory macros as one row, the issue, read, merge,
format and write stages of *Snapshot engine: plan*, section 4, and the
intake with its round-robin order over host write, host read, completion,
fence and destage. It also holds the ordering table, the bitmaps, the
response and command queues, the scanner with its copy of the bitmap word,
and the epoch state. One rule is one clock cycle. Sources present requests,
and the response, command and completion ports hand over, between any two
cycles.

The read stage loads the row from the macros, or from the write register
when that holds a write-back. The merge stage takes the newest of the format
row, the write row and the read row. The intake issues nothing in the write
cycle of a write-back. No other stall is in the model. Every credit is taken
at issue, and a fence issues only with fewer than four epochs open and no
fence in flight.

A second directory row is updated in issue order at merge, as a sequential
reference. Every lookup except a fence must find at merge exactly that row.

2.2 Sizes
---------

The sizes are given below.

=====================  ======  ==================================================
Item                   Size    Reason
=====================  ======  ==================================================
Sets, ways             1, 2    Every lookup meets the ones before it
Blocks                 2
Epochs                 4       Four open epochs and a fence waiting behind them
Ordering table         1       A second destage finds the table full
Response queue         1       A second host lookup finds the queue full
Command queue          1       A second destage finds the queue full
Back-end commands      1
Host writes, reads     3, 1
Fences                 4       Fills four open epochs and one more
Duplicate completions  1
=====================  ======  ==================================================

3 Properties
============

The properties and the way each is checked are listed below.

=============  ==================================================  =============
Property       Check                                               Model
=============  ==================================================  =============
Ownership      A back-end read, DMA copy or DMA read finds the     message
               block and version its command or response names
Ownership      A clean entry is the only entry of its block, and   both
               a block has at most one dirty entry per epoch
Data           The newest write of every block is in the back end  message
               or in a dirty entry
Data           A read returns the version of the newest write      message
               issued before it
Data           Every lookup sees at merge the row of the           pipeline
               sequential reference, and the macros equal it
               when the pipeline is empty
Order          The back end never receives older data of a block   message
               after newer data
Order          An epoch retires with no dirty entry and no bit     both
               set, and a fence never reopens an epoch in use
Order          Every accepted FENCE write freezes one epoch        message
Credits        No queue or table overflows, and never more than    pipeline
               four epochs are open
Credits        No macro is read and written in one cycle           pipeline
Deadlock       Every state that is not drained has a rule that     both
               changes it
=============  ==================================================  =============

The message model reports a deadlock for a state with no enabled rule, and
it has an explicit rule for the drained state. In the pipeline model the
clock is always enabled, so a deadlock there is a state that every enabled
rule leaves unchanged.

4 Runs
======

The figures below come from ``make model`` with two threads, Rumur
2025.02.02 and ``cc -O2 -mcx16``. Each run has a limit of 300 s. The
pipeline model took between 158 s and 196 s in four runs on a shared
machine, so its margin to the limit is small.

==============  ============  =============  ========  =======
Model           States        Rules fired    Time      Result
==============  ============  =============  ========  =======
messages        2,488,715     7,402,066      26 s      pass
set_pipeline    14,878,714    46,127,774     158 s     pass
==============  ============  =============  ========  =======

``make model`` also runs each model once with one rule turned off (section
7) and fails unless each of those runs stops with the expected error. These
runs use one thread, so that each counterexample is a shortest one, and
together take about 3 minutes.

5 What the models leave out
===========================

The message model has no pipeline, so it cannot show an ordering fault
inside the engine. It has one core reset and no AXI4-Lite or pass-through
reset, no counters or interrupts, and no AXI4-Lite timing. The back end
reads a slot and writes the block in one step. With two FENCE writes the
epoch identifier does not wrap.

The pipeline model has no data, no DMA engine and no core reset. Firmware
seals an epoch as soon as its fence has passed the write stage. With one set,
every set compare matches, so a lookup of another set between two lookups
of one set is not covered. The bitmap is one word, so the walk over 64 words
is reduced to one read of the word.

6 Rules decided in the models
=============================

The models needed the rules below, which the interface specification does
not yet state in these words.

1. The DMA engine's progress is the number of responses, counted from the
   first, up to which every transfer has finished. A response with status
   miss or set full is finished when it is received.
2. After a core reset the DMA engine drops the transfers of responses that it
   received before the reset.
3. After a core reset the DMA engine writes no slot until the back end has
   finished or cancelled every command sent before the reset. This is the
   same condition under which firmware writes DESTAGE_ENABLE.
4. Firmware writes DESTAGE_ENABLE only after every completion of a command
   from before the reset has been returned on ``cpl`` or the command has been
   cancelled.
5. A completion is dropped when destaging was disabled at its ``cpl``
   handshake, even when it issues after DESTAGE_ENABLE, because it may still
   wait in the skid buffer when firmware enables destaging.
6. A destage lookup always finds its entry dirty in the scanned epoch,
   because bits of a frozen epoch are cleared only by that epoch's own
   destage lookups. Anything else is an error of the engine.
7. The scanner reads each bitmap word once and requests its destages from its
   own copy. Reading the word again before the bit clears of its destage
   lookups are written would request a slot twice.
8. A fence does not use the directory row, and its lookup writes nothing
   back.
9. The merge stage takes the newest write-back of the set: the format row
   before the write row, and the write row before the read row.
10. The ordering table entry is chosen at merge. The credit taken at issue
    guarantees that one is free.

7 Findings
==========

Each rule below was turned off in one run, and the run stopped with the
error given. Every counterexample is kept as a directed case in tests/cases.

==========================  ======================================  ===============================
Rule turned off             Error found                             Case
==========================  ======================================  ===============================
Scanner on oldest epoch     Older data overwrote newer data         model_scan_order.txt
DESTAGE_ENABLE after reset  Newest write neither destaged nor       model_destage_enable.txt
                            dirty (late completion matched a new
                            destage of the same slot and epoch)
DMA hold after reset        Back end read a slot that holds         model_reset_slot_reuse.txt
                            another block
Count at merge              Back end read a slot before the DMA     model_fence_count.txt
                            engine wrote it
Copy ordered after source   Copy from a source without the newest   model_copy_source.txt
                            data
Write ordered after read    Read returned a later version           model_read_order.txt
                            Read returned another block             model_read_reuse.txt
Second FENCE refused        Accepted fence never froze an epoch     model_second_fence.txt
Completion checked          Newest write neither destaged nor       model_stale_completion.txt
                            dirty (completion from before a reset)
Write-back issue slot       Macro read and write in one cycle       model_writeback_slot.txt
Forward at read             Lookup saw a stale row                  model_forward_at_read.txt
Bypass at merge             Lookup saw a stale row                  model_bypass_at_merge.txt
Response credit at issue    Response queue overflow                 model_rsp_credit.txt
Command credit at issue     Command queue overflow                  model_cmd_credit.txt
Table credit at issue       Ordering table overflow                 model_table_credit.txt
Fence credit at issue       Fifth open epoch                        model_fence_credit.txt
==========================  ======================================  ===============================

Rule 3 of section 6 is new. Without it, a host write after a core reset
could allocate a slot that the back end still has to read for a command from
before the reset, and the back end would write the new block's data to the
old block. The shortest trace of the read-order run is a read that returns a later
version of its own block. The read of another block was found in a separate
run of the same variant with a raised error count (``--max-errors``), which
``make model`` does not repeat.

The command and table runs set the other of the two depths to 2, because
with both at 1 the credit that is still taken at issue holds the second
destage back. The fence run also lets a second FENCE write through while a
fence is in flight, because the refusal of that write alone already keeps
two fences from being in flight at once.
