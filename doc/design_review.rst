.. ============================================================================
.. design_review.rst
.. Findings of the plan review and their fixes
.. ============================================================================

=================================
Snapshot engine: design review
=================================

1 Findings
==========

The plan was reviewed once against the requirements before design work, in
three independent readings that worked concrete cases through it step by step: ordinary
operation, limits, errors and mode changes, and the budgets of area, pins,
timing, clocks and power. Only faults shown with a failing case were
reported, and the plan was fixed for each. A second reading of the plan found
cases S1 to S5, which are fixed in *Snapshot engine: interface
specification*. Later changes to the architecture get the same review.
Case C1 was found by sign-off run 14 and not by a review, and its fix
changes only how the merge stage is built, so the loop, its bypasses and
the latency stay as reviewed. The plan of release 1.1 (clock tree and hold
recovery) was read once against the records of release 1.0, which gave
cases H1 to H6.

The findings are listed below. Testbench runs are named as given to
``+test=``, the Murphi models are run by ``make model``, and flow and
sign-off runs are named by their record under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 34 24

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A clean slot is written and answered, a fence follows, and the scanner destages the slot before the DMA engine has written it. The completion makes the slot clean and the new data is never destaged.
     - Serious
     - Firmware seals a frozen epoch once the DMA engine has finished the responses counted at its fence. The scanner starts only on a sealed epoch.
     - ``seal_order``, message model
   * - R2
     - A duplicate completion, or one for a command sent before a core reset, makes a reallocated or swept slot clean, and its data is lost on the next miss.
     - Serious
     - A completion acts only when the ordering table holds its slot and epoch and the entry is dirty in that epoch. Any other completion is dropped and counted. A repeated completion that comes after a later command of the same slot and epoch is taken as that command's completion, so the back end must not send one (*Snapshot engine: interface specification*, section 6).
     - ``completions``, message model
   * - R3
     - A core reset in mid-traffic drops the DMA beats in both pass-through stages, and the bus has no ready to hold them back.
     - Serious
     - The pass-through has a separate reset ``dma_rst_n``, driven with the DMA engine and the memory controller.
     - ``passthrough``, ``resets``
   * - R4
     - Counters and interrupt causes on the gated ``axi_clk`` miss one-cycle core events in half of the phases, and a fence strobe from ``axi_clk`` is seen on two core edges.
     - Serious
     - Counters, sticky status and causes are kept on ``clk``. An action write reaches ``clk`` as one core-cycle pulse in either phase.
     - ``axil``
   * - R5
     - Limits were checked at issue but updated at merge. Two fences issued two cycles apart with three epochs open make a fifth epoch, and two destages issued back to back overflow a table with one entry left.
     - Serious
     - All credits are taken at issue, with one fence at most in flight.
     - ``fences``, ``table_full``, pipeline model
   * - R6
     - In ``shift`` the clock gates have their test enable at 1, OpenSTA passes no edge through them, and the flow repairs no shift hold paths that sign-off then fails.
     - Serious
     - The flow SDC leaves ``scan_en`` free. Only the sign-off modes hold it.
     - Sign-off mode ``shift`` of run 14: setup met, hold short by 0.5 ps at SS and 6.4 ps at FF on the same paths as in ``func``. Sign-off mode ``shift`` of release run 21: setup +1,149 ps at SS, hold +18.0 ps at SS and +2.4 ps at FF, as in ``func`` (``runs/release_1_0.rst``)
   * - R7
     - The directory macros have no upward power path, and their current runs 42 um along M5 straps, a drop of 43 to 116 mV against 21 mV.
     - Serious
     - M6 straps over the macros carry the current from the M5 macro grid to M7, and the straps are denser over the directory field.
     - Sign-off ``ir`` with the stated macro power and feed points at the bump pitch: 36.2 mV on VSS in run 11, within 21 mV after the grid ECO of run 14, ``runs/run12_eco.rst``; 18.2 mV on VSS and 8.24 mV on VDD in release run 21
   * - R8
     - A completion selects the tag of its way from the row inside the merge loop, about 250 ps more than a host lookup, which leaves no margin.
     - Serious
     - The ordering table holds the tag of each destage and supplies it at issue.
     - Merge-loop paths at placement and global route, ``runs/run06_setup_repair.rst`` and ``runs/run09_first_route.rst``. Sign-off slack of run 14, whose five worst ``clk`` paths all start at the merge select register ``merge_from_write`` and none at a completion (the merge loop missed by 40.7 ps before case C1's fix; release run 21 meets setup by 19.0 ps)
   * - R9
     - With the pass-through kept inside the macro band, the bus and the channel to spine nets need most of the free M6 tracks over the macros.
     - Serious
     - The bus pins and register columns are spread over the whole west and east edges, which leaves 45% of the free tracks in use.
     - Global route of run 9 without overflow, M6 used to 34.8%, ``runs/route_congestion.txt`` and ``runs/run09_first_route.rst``, with ``doc/figures/placement.png``
   * - M1
     - An ``axi_clk_en`` that followed the divided clock would make ``axi_clk`` rise a core cycle late and use up the AXI4-Lite budget.
     - Minor
     - ``axi_clk_en`` is high in the core cycle that ends with a rising edge of ``axi_clk``.
     - ``axil``, and the AXI4-Lite port budgets and port skew of sign-off runs 11 and 14 (``clocks``, ``sdc``)
   * - M2
     - A generated clock defined by division assumes a 50% duty cycle, but the gate output is high for 625 ps of 2.5 ns.
     - Minor
     - ``axi_clk`` is defined with edges 1, 2 and 5 of ``clk``.
     - Pulse-width items of sign-off ``slack`` in runs 11 and 14, which pass
   * - M3
     - Scan ports had budgets in ``shift`` only, so in ``func`` their paths were unconstrained endpoints.
     - Minor
     - Scan ports are constrained in both modes.
     - ``make ci-flow`` and ``make ci-early`` in CI
   * - M4
     - The write-back of a lookup three cycles earlier has left all registers when the later lookup merges.
     - Minor
     - That row is forwarded at the read stage from the write register.
     - ``same_set``, pipeline model
   * - M5
     - A 560 ps input budget left 650 ps inside, which uncertainty, setup and OCV used up, and a completion skid buffer in the north strip would have left 510 ps to cross 150 um.
     - Minor
     - Each channel is registered next to its pins.
     - Placed timing of the port paths, ``runs/run03_banded_columns.rst``
   * - M6
     - Abutted stacked macros put their M4 supply rails 0.048 um apart, under the spacing of 0.072 um.
     - Minor
     - Stacked macros keep at least 0.5 um apart.
     - Sign-off ``routing`` and ``drc`` of runs 11 and 14, with no marker outside the stock rules
   * - M7
     - The platform bars SDF and ICG cells and maps flip-flops to DFFHQx4, which has no scan twin.
     - Minor
     - The flow lifts the bar, keeps DFFHQx4 out and swaps the flip-flops to SDFH by script.
     - ``runs/synthesis_sizing.rst`` (no DFFHQx4), ``make scan-shift`` on the clock-tree database of run 9 (16 chains flushed)
   * - N1
     - The budget reading proposed to split the 3% IR limit between the block and the controller.
     - Not adopted
     - The requirements share the limit between levels of one hierarchy. The block is one flat level and holds 3%, judged from feed points at the stated bump pitch.
     - Sign-off ``ir`` of run 14 on the block alone
   * - S1
     - Epochs sealed out of order would be destaged out of order, and older data of a block could reach the back end after newer data.
     - Serious
     - The scanner works only on the oldest frozen epoch and waits for its seal.
     - ``seal_order``, message model
   * - S2
     - After a core reset a late completion could match a new destage of the same slot and epoch and mark the slot clean too early.
     - Serious
     - A core reset disables destaging until DESTAGE_ENABLE, and completions are dropped meanwhile.
     - ``completions``, ``resets``, message model
   * - S3
     - A response count taken at the rsp handshake misses responses still queued, so firmware could seal before those writes are done.
     - Serious
     - The count is taken at merge.
     - ``response_count``, message model
   * - S4
     - The DMA ordering rule did not keep a copy from an earlier write to its source, nor a read from reuse of its slot.
     - Serious
     - The DMA engine performs all accesses to one slot in response order, and a copy counts for both slots.
     - ``cow``, message model
   * - S5
     - A second FENCE write while a fence waits had no defined outcome.
     - Minor
     - The write gets SLVERR and has no effect, and STATUS.fence_pending shows the waiting fence.
     - ``fences``, ``axil``, message model
   * - S6
     - Found by the message model. After a core reset the empty directory can allocate a slot that the back end is still reading for a command sent before the reset, so the back end writes the new block's data to the old block.
     - Serious
     - The DMA engine writes no slot after a core reset until firmware has seen the back end finish or cancel every earlier command, the same step that precedes DESTAGE_ENABLE.
     - Message model (``model_reset_slot_reuse``), ``completions``
   * - C1
     - Sign-off run 14: one set of three row-select registers drove the 512-bit row of the merge loop through two buffer levels, 240 ps before the first compare, and the loop missed setup by 40.7 ps at SS.
     - Serious
     - One copy of the selects for each of the 16 ways, each driving the 32 bits of its own way and kept through synthesis (*Snapshot engine: plan*, section 3.4). A second way, compares on each candidate row, was placed and not kept (``runs/run17_merge_select.rst``).
     - ``same_set`` (bench on the new RTL), ``runs/run16_full_pass.rst``, sign-off of release run 21
   * - H1
     - Release 1.0's worst hold at FF is +2.4 ps on the input ``hw_data[24]``, whose capture register is already inside the port window. Taking the 16 ps hold margin off every class would take it off the input ports too, and their hold at FF would fall.
     - Serious
     - The margin is set by class from the gap between the flow's estimate and sign-off at FF, measured on release 1.0: 4.2 ps covers 99% of the scan inputs, 7.6 ps the memory inputs and 2.5 ps the input ports, where the estimate is pessimistic. The flow repairs at 8 ps. Leaves with registers behind input ports are aimed 15 ps before the mean, so that the inputs need less hold (*Snapshot engine: plan*, section 5.4).
     - ``runs/run22_clock_measurements.rst`` (gap by class). Release run 32 (``runs/release_1_1.rst``): sign-off hold at FF +2.4 ps (between two ordering-table registers), and +6.9 ps on the paths through the input-port hold cells by ``make hold-report``
   * - H2
     - Removing the root delay chain lowers the mean clock arrival, and subtrees below the table gates raise it, so the pin windows published in the integration notes (inputs up to 849 ps after the ``clk`` edge) would move.
     - Serious
     - The tree is built to release 1.0's mean arrival of 289.2 ps at SS within 10 ps. On the global-route estimate, which is 28.7 ps late on average, that is 318 ps within 10 ps. A larger move is stated as an interface change.
     - ``make clock-report`` of release run 32: 298.6 ps at SS and 194.0 ps at FF, +9.4 and +8.3 ps from 1.0, within the 10 ps; the mean ``axi_clk`` arrival moved by +51 ps at SS and is stated as an interface change in the integration notes (``runs/release_1_1.rst``). The trials of ``runs/run23_clock_trials.rst`` read 293 to 302 ps on the global-route estimate, 6 to 15 ps below the gate
   * - H3
     - Trees below the ordering table's gates overflowed global routing in run 7, because each entry's flip-flops are spread over the table by the bit-sliced logic and every subtree put its buffers at the table's centre.
     - Serious
     - Every gate but the AXI4-Lite one is copied by location, one copy for each group of at most 20 flip-flops within 40 um, placed among them and driving them directly, so no subtree exists. The table takes 440 gates instead of 1,133 at a span of 16 um.
     - Global route of trials d to l in ``runs/run23_clock_trials.rst``: no overflow, 481,475 um of wire
   * - H4
     - Bounded goals on cell area and power in the sign-off configuration would keep a block that meets every limit from SIGNOFF PASS and from release when a cost target is missed.
     - Minor
     - ``cell_area_um2`` and ``power_mw`` are goals without bounds in the project's configuration. Sign-off computes and records them and fails nothing on them, and they are judged in the release record.
     - ``signoff run --only placement,goals`` on the 1.0 database: ``note: cell_area_um2 = 5887.6, with no bound``
   * - H5
     - The flow's clock estimate differs from extraction by 14 to 23 ps per branch (run 15), so a 30 ps port window or a 60 ps skew judged on the flow's view passes or fails on the estimate's error.
     - Serious
     - The gap is measured by branch on release 1.0 at both estimates and both corners, and the gates at the tree and at global route are the targets less that gap, each naming the figure that sets it (*Snapshot engine: plan*, section 5.4).
     - ``runs/run22_clock_measurements.rst``
   * - H6
     - Minor finding of the same reading: "no hold cell on the ten worst setup paths" is met as soon as merge-loop paths fill the ten, whatever the hold cells do elsewhere.
     - Minor
     - The target is no hold cell on a path with less than 50 ps of setup slack at SS, counted by ``make hold-report`` (32 such cells in release 1.0).
     - ``runs/run22_clock_measurements.rst``. ``make hold-report`` on release run 32: no hold cell on a path under 50 ps of setup at SS (``runs/release_1_1.rst``)
