// ============================================================================
// snapshot_engine_tb.sv
// Self-checking testbench of the snapshot engine
// ============================================================================

module snapshot_engine_tb;

  import reference_model_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         axil_rst_n;
  logic         dma_rst_n;
  logic         axi_clk_en;

  logic         hw_valid;
  logic         hw_ready;
  logic [63:0]  hw_data;
  logic         hr_valid;
  logic         hr_ready;
  logic [63:0]  hr_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [39:0]  rsp_data;
  logic         dst_valid;
  logic         dst_ready;
  logic [47:0]  dst_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;

  logic         dma_in_valid;
  logic [575:0] dma_in_data;
  logic         dma_out_valid;
  logic [575:0] dma_out_data;

  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_irq;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  snapshot_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .dma_rst_n     (dma_rst_n),
    .axi_clk_en    (axi_clk_en),
    .hw_valid      (hw_valid),
    .hw_ready      (hw_ready),
    .hw_data       (hw_data),
    .hr_valid      (hr_valid),
    .hr_ready      (hr_ready),
    .hr_data       (hr_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .dst_valid     (dst_valid),
    .dst_ready     (dst_ready),
    .dst_data      (dst_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .dma_in_valid  (dma_in_valid),
    .dma_in_data   (dma_in_data),
    .dma_out_valid (dma_out_valid),
    .dma_out_data  (dma_out_data),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_irq      (axil_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  localparam int AXIL_TIMEOUT     = 4000;
  localparam int SWEEP_CYCLES     = 256;
  localparam int HOLD_SET_BASE    = 100;
  localparam int HOLD_SCAN_CYCLES = 200;
  localparam int COMMAND_ENTRIES  = 8;
  localparam int BATCH_ROUNDS     = 48;
  localparam int DIRTY_TAGS       = 6;

  string          test_name;
  real            period_ns;
  real            skew_ns;
  longint         cycle           = '0;
  longint         watchdog_cycles = '0;
  reference_model model;
  int             order_depth = '0;

  // ==========================================================================
  // Sampled outputs
  // ==========================================================================

  typedef struct {
    logic         hw_ready;
    logic         hr_ready;
    logic         rsp_valid;
    logic [39:0]  rsp_data;
    logic         dst_valid;
    logic [47:0]  dst_data;
    logic         cpl_ready;
    logic         dma_out_valid;
    logic [575:0] dma_out_data;
    logic         axil_awready;
    logic         axil_wready;
    logic         axil_bvalid;
    logic [1:0]   axil_bresp;
    logic         axil_arready;
    logic         axil_rvalid;
    logic [31:0]  axil_rdata;
    logic [1:0]   axil_rresp;
    logic         axil_irq;
  } outputs_t;

  // Outputs as they stood before the latest clk edge, and before the one prior
  outputs_t seen        = '{default: '0};
  outputs_t seen_before = '{default: '0};

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // A reset takes effect 2 to 3 cycles of its clock after assertion and ends
  // 2 to 3 cycles after release. Checks apply only where it is certainly in
  // force or certainly over.
  longint core_assert_cycle  = -1;
  longint core_release_cycle = -1;
  longint dma_assert_cycle   = -1;
  longint dma_release_cycle  = -1;
  longint axil_assert_edge   = -1;
  longint axil_release_edge  = -1;
  longint axi_edges          = '0;
  bit     axi_rise           = '0;

  // ==========================================================================
  // Host channels
  // ==========================================================================

  typedef struct {
    bit [33:0] block;
    bit [11:0] id;
    bit [17:0] reserved;
    longint    cycle;
  } request_t;

  request_t  write_pending [$];
  request_t  read_pending [$];
  request_t  write_outstanding [$];
  request_t  read_outstanding [$];
  bit [11:0] write_id        = '0;
  bit [11:0] read_id         = '0;
  bit        host_write_auto = '0;
  bit        host_read_auto  = '0;
  int        host_gap_pct    = '0;
  int        host_tags       = '0;
  int        host_set_low    = '0;
  int        host_set_high   = '0;

  // Random block tags
  localparam int TAG_CHOICES = 64;
  bit [25:0] tag_choice [SETS][TAG_CHOICES];

  // ==========================================================================
  // Response scoreboard
  // ==========================================================================

  typedef struct {
    response_t response;
    longint    cycle;
  } seen_response_t;

  seen_response_t   responses [$];
  int unsigned      fence_positions [$];
  int               fences_unresolved = '0;
  longint           last_latency      = '0;
  response_t        last_response     = '0;
  response_t        response_log [$];
  longint           request_cycle_log [$];
  int               rsp_ready_pct = '0;
  bit               rsp_hold      = '0;

  // ==========================================================================
  // DMA engine
  // ==========================================================================

  // Responses are finished in order, a copy taking longer than the rest.
  longint      dma_finish [$];
  longint      dma_busy_until   = '0;
  int unsigned dma_finished     = '0;
  bit          dma_held         = '0;
  int          dma_plain_cycles = '0;
  int          dma_copy_cycles  = '0;

  // ==========================================================================
  // Back end
  // ==========================================================================

  localparam int BACKEND_PROMPT = 0;
  localparam int BACKEND_FILL   = 1;
  localparam int BACKEND_HOLD   = 2;

  typedef struct {
    bit [11:0] slot;
    bit [1:0]  epoch;
    bit [49:0] reserved;
    bit        real_command;
    bit        before_reset;
    longint    due;
  } completion_t;

  completion_t held [$];
  completion_t completion_queue [$];
  int          backend_mode       = '0;
  bit          backend_draining   = '0;
  int          backend_delay_min  = '0;
  int          backend_delay_max  = '0;
  int          dst_ready_pct      = '0;
  int          in_flight          = '0;
  int          max_in_flight      = '0;
  longint      last_command_cycle = '0;

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  typedef struct {
    bit           valid;
    bit [575:0]   data;
  } beat_t;

  int           dma_valid_pct = '0;
  beat_t        beats_in [longint];
  bit           beat_seen         = '0;
  bit [575:0]   last_beat_out     = '0;
  int           passthrough_min   = '0;
  int           passthrough_max   = '0;
  longint       passthrough_beats = '0;

  // ==========================================================================
  // Clock enable of axi_clk
  // ==========================================================================

  int axi_skip = '0;

  // ==========================================================================
  // Firmware state
  // ==========================================================================

  int       core_resets = '0;
  bit [1:0] fw_current  = '0;
  bit [1:0] fw_frozen [$];
  bit       fw_auto_seal = '0;

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  bit          rsp_ready_before = '0;
  bit          dst_ready_before = '0;
  bit          axil_bvalid_held = '0;
  bit [1:0]    axil_bresp_held  = '0;
  bit          axil_rvalid_held = '0;
  bit [31:0]   axil_rdata_held  = '0;
  bit [1:0]    axil_rresp_held  = '0;

  // ==========================================================================
  // Interrupt tracking
  // ==========================================================================

  // The model learns of set full and fenced after the engine, and of dropped
  // and retired before it. Each cause is compared outside those windows.
  localparam int IRQ_SETTLE      = 8;
  localparam int IRQ_LAG_DROPPED = 60;
  localparam int IRQ_LAG_RETIRED = 400;

  bit [3:0] irq_status_before = '0;
  bit [3:0] irq_enable_before = '0;
  longint   irq_change_cycle [4] = '{default: -1000};
  longint   irq_enable_cycle  = -1000;
  int       irq_writes        = '0;

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit     axil_busy       = '0;
  bit     axil_aborted    = '0;
  longint axil_read_cycle = '0;

  // Transfers are queued to one master process, so that the protocol code
  // exists once and is not copied into every caller.
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
  } axil_request_t;

  axil_request_t axil_requests [$];
  int            axil_posted = '0;
  int            axil_served = '0;
  bit [31:0]     axil_result_data [int];
  bit [1:0]      axil_result_resp [int];
  longint        axil_result_cycle [int];

  // Background firmware
  bit     fw_loop_on        = '0;
  bit     fw_loop_busy      = '0;
  int     fw_fence_interval = '0;
  longint fw_last_fence     = '0;

  // ==========================================================================
  // Bench procedures
  // ==========================================================================

  // Procedures live in a class because Verilator inlines module tasks at
  // every call, which makes one coroutine too large to compile.
  class bench_steps;

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    function void fail(string reason);
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
      $fatal(1, "%s", reason);
    endfunction

    // ------------------------------------------------------------------------
    // Sampled outputs
    // ------------------------------------------------------------------------

    function void sample_outputs();
      seen_before        = seen;
      seen.hw_ready      = hw_ready;
      seen.hr_ready      = hr_ready;
      seen.rsp_valid     = rsp_valid;
      seen.rsp_data      = rsp_data;
      seen.dst_valid     = dst_valid;
      seen.dst_data      = dst_data;
      seen.cpl_ready     = cpl_ready;
      seen.dma_out_valid = dma_out_valid;
      seen.dma_out_data  = dma_out_data;
      seen.axil_awready  = axil_awready;
      seen.axil_wready   = axil_wready;
      seen.axil_bvalid   = axil_bvalid;
      seen.axil_bresp    = axil_bresp;
      seen.axil_arready  = axil_arready;
      seen.axil_rvalid   = axil_rvalid;
      seen.axil_rdata    = axil_rdata;
      seen.axil_rresp    = axil_rresp;
      seen.axil_irq      = axil_irq;
    endfunction

    // ------------------------------------------------------------------------
    // Reset windows
    // ------------------------------------------------------------------------

    function bit core_reset_certain(longint at);
      if (core_assert_cycle < 0 || at < core_assert_cycle + 4) begin
        return 1'b0;
      end
      return core_release_cycle < core_assert_cycle || at <= core_release_cycle + SWEEP_CYCLES;
    endfunction

    function bit core_reset_near(longint at);
      if (core_assert_cycle < 0 || at < core_assert_cycle) begin
        return 1'b0;
      end
      return core_release_cycle < core_assert_cycle || at <= core_release_cycle + SWEEP_CYCLES + 8;
    endfunction

    // The third axi_clk edge after assertion is the only one that falls 2 to
    // 3 cycles later, so the slave is in reset there and its outputs are 0.
    function bit axil_reset_certain(longint edge_count);
      if (axil_assert_edge < 0 || edge_count < axil_assert_edge + 3) begin
        return 1'b0;
      end
      return axil_release_edge < axil_assert_edge || edge_count <= axil_release_edge + 2;
    endfunction

    function bit axil_reset_near();
      return axil_assert_edge >= 0 && (axil_release_edge < axil_assert_edge || axi_edges <= axil_release_edge + 4);
    endfunction

    // Beats presented at edge n pass when the reset is clear at edges n and n+1
    function bit dma_beat_must_pass(longint at);
      if (dma_assert_cycle < 0) begin
        return 1'b1;
      end
      if (dma_release_cycle < dma_assert_cycle) begin
        return at <= dma_assert_cycle;
      end
      return at <= dma_assert_cycle || at >= dma_release_cycle + 4;
    endfunction

    function bit dma_beat_must_drop(longint at);
      if (dma_assert_cycle < 0 || at < dma_assert_cycle + 4) begin
        return 1'b0;
      end
      return dma_release_cycle < dma_assert_cycle || at <= dma_release_cycle + 1;
    endfunction

    // ------------------------------------------------------------------------
    // Host channels
    // ------------------------------------------------------------------------

    function bit [33:0] make_block(int set, int tag);
      return {26'(tag), 8'(set)};
    endfunction

    function bit [33:0] random_block();
      int set;

      set = host_set_low + $urandom_range(host_set_high - host_set_low);
      return make_block(set, tag_choice[set][$urandom_range(host_tags - 1)]);
    endfunction

    // Full-width tags, in pairs that differ in a single bit, so that every
    // tag bit takes part in the compares. A private xorshift generator fills
    // the table, which leaves the $urandom sequence of the traffic as it was.
    function void fill_tag_choices();
      bit [31:0] state;

      state = 32'h2545_F491;
      foreach (tag_choice[s, i]) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (i % 2 == 0) begin
          tag_choice[s][i] = state[25:0];
        end else begin
          tag_choice[s][i] = tag_choice[s][i - 1] ^ (26'd1 << (state[31:27] % 26));
        end
      end
    endfunction

    function void host_write(bit [33:0] block);
      request_t request;

      request.block    = block;
      request.id       = write_id;
      request.reserved = 18'($urandom);
      request.cycle    = 0;
      write_id++;
      write_pending.push_back(request);
    endfunction

    function void host_read(bit [33:0] block);
      request_t request;

      request.block    = block;
      request.id       = read_id;
      request.reserved = 18'($urandom);
      request.cycle    = 0;
      read_id++;
      read_pending.push_back(request);
    endfunction

    function bit host_idle();
      return write_pending.size() == 0 && read_pending.size() == 0 &&
             write_outstanding.size() == 0 && read_outstanding.size() == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Response scoreboard
    // ------------------------------------------------------------------------

    // Responses are checked in issue order. A fence sits among them at the
    // count that FENCE_RESPONSES reports, so checking waits while a fence has
    // been requested and its place is not yet read back.
    function void scoreboard_process();
      seen_response_t seen_response;
      request_t       request;
      response_t      expected;
      string          message;

      forever begin
        if (fence_positions.size() > 0 && model.response_count == fence_positions[0]) begin
          void'(fence_positions.pop_front());
          message = model.apply_fence();
          if (message != "") begin
            fail(message);
          end
          continue;
        end
        if (responses.size() == 0) begin
          return;
        end
        if (fence_positions.size() == 0 && fences_unresolved > 0) begin
          return;
        end
        if (fence_positions.size() > 0 && model.response_count > fence_positions[0]) begin
          fail($sformatf("FENCE_RESPONSES %0d is below the %0d responses already checked",
                         fence_positions[0], model.response_count));
        end

        seen_response = responses.pop_front();
        if (seen_response.response.channel == CHANNEL_WRITE) begin
          if (write_outstanding.size() == 0) begin
            fail($sformatf("response without a request: %s", response_text(seen_response.response)));
          end
          request = write_outstanding.pop_front();
        end else begin
          if (read_outstanding.size() == 0) begin
            fail($sformatf("response without a request: %s", response_text(seen_response.response)));
          end
          request = read_outstanding.pop_front();
        end
        if (request.id != seen_response.response.id) begin
          fail($sformatf("response out of order: %s, expected id %0d",
                         response_text(seen_response.response), request.id));
        end
        if (!model.check_host(seen_response.response.channel, request.block, request.id,
                              request.cycle, seen_response.response, expected)) begin
          fail($sformatf("response %s for block 0x%09h, expected %s",
                         response_text(seen_response.response), request.block,
                         response_text(expected)));
        end
        last_latency  = seen_response.cycle - request.cycle;
        last_response = seen_response.response;
        response_log.push_back(seen_response.response);
        request_cycle_log.push_back(request.cycle);
        if (response_log.size() > 64) begin
          void'(response_log.pop_front());
          void'(request_cycle_log.pop_front());
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // DMA engine
    // ------------------------------------------------------------------------

    function void dma_engine_take(response_t response);
      longint cost;

      cost = response.status == STATUS_COPIED ? dma_copy_cycles : dma_plain_cycles;
      if (dma_busy_until < cycle) begin
        dma_busy_until = cycle;
      end
      dma_busy_until += cost;
      dma_finish.push_back(dma_busy_until);
    endfunction

    function void dma_engine_step();
      if (dma_held) begin
        return;
      end
      while (dma_finish.size() > 0 && dma_finish[0] <= cycle) begin
        void'(dma_finish.pop_front());
        dma_finished++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Back end
    // ------------------------------------------------------------------------

    function void backend_take(command_t command);
      completion_t completion;

      completion.slot         = command.slot;
      completion.epoch        = command.epoch;
      completion.reserved     = {$urandom, $urandom};
      completion.real_command = 1'b1;
      completion.before_reset = 1'b0;
      completion.due          = cycle + backend_delay_min +
                                $urandom_range(backend_delay_max - backend_delay_min);
      held.push_back(completion);
      in_flight++;
      last_command_cycle = cycle;
      if (in_flight > max_in_flight) begin
        max_in_flight = in_flight;
      end
    endfunction

    // Stale and duplicate completions that the back end sends on its own
    function void backend_send(bit [11:0] slot, bit [1:0] epoch);
      completion_t completion;

      completion.slot         = slot;
      completion.epoch        = epoch;
      completion.reserved     = {$urandom, $urandom};
      completion.real_command = 1'b0;
      completion.before_reset = 1'b0;
      completion.due          = cycle;
      completion_queue.push_back(completion);
    endfunction

    function void backend_step();
      int index;
      bit release_now;

      if (backend_mode == BACKEND_HOLD) begin
        return;
      end
      if (backend_mode == BACKEND_FILL && !backend_draining) begin
        if (in_flight >= order_depth || (held.size() > 0 && cycle - last_command_cycle > 200)) begin
          backend_draining = 1'b1;
        end else begin
          return;
        end
      end
      if (backend_draining && held.size() == 0) begin
        backend_draining = 1'b0;
      end

      // Release one due completion, picked at random so that they return out of order
      if (held.size() == 0 || completion_queue.size() > 2) begin
        return;
      end
      index = $urandom_range(held.size() - 1);
      release_now = held[index].due <= cycle || backend_draining;
      if (release_now) begin
        completion_queue.push_back(held[index]);
        held.delete(index);
      end
    endfunction

    function bit backend_holds_old_commands();
      foreach (held[i]) begin
        if (held[i].before_reset) begin
          return 1'b1;
        end
      end
      foreach (completion_queue[i]) begin
        if (completion_queue[i].before_reset) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit backend_idle();
      return held.size() == 0 && completion_queue.size() == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Pass-through
    // ------------------------------------------------------------------------

    function bit [575:0] random_beat();
      bit [575:0] beat;

      for (int i = 0; i < 18; i++) begin
        beat[32*i +: 32] = $urandom;
      end
      return beat;
    endfunction

    function void passthrough_check();
      beat_t input_beat;
      int    latency;
      bit    found;

      beats_in[cycle].valid = dma_in_valid;
      beats_in[cycle].data  = dma_in_data;
      if (beats_in.exists(cycle - 8)) begin
        beats_in.delete(cycle - 8);
      end
      if (!outputs_defined()) begin
        return;
      end

      // Every beat out was presented, and its latency is measured
      if (seen.dma_out_valid) begin
        found = 1'b0;
        for (int back = 1; back <= 4 && !found; back++) begin
          if (beats_in.exists(cycle - back) && beats_in[cycle - back].valid &&
              beats_in[cycle - back].data == seen.dma_out_data) begin
            found   = 1'b1;
            latency = back;
            if (dma_beat_must_drop(cycle - back)) begin
              fail("pass-through beat left during its reset");
            end
          end
        end
        if (!found) begin
          fail("pass-through beat that was never presented");
        end
        if (latency < passthrough_min) begin
          passthrough_min = latency;
        end
        if (latency > passthrough_max) begin
          passthrough_max = latency;
        end
        passthrough_beats++;
        beat_seen     = 1'b1;
        last_beat_out = seen.dma_out_data;
      end else if (beat_seen && seen.dma_out_data != last_beat_out) begin
        // A beat that a reset dropped may still load the data stage
        found = 1'b0;
        if (dma_assert_cycle >= 0 && (dma_release_cycle < dma_assert_cycle || cycle <= dma_release_cycle + 6)) begin
          for (int back = 1; back <= 6; back++) begin
            if (beats_in.exists(cycle - back) && beats_in[cycle - back].valid &&
                beats_in[cycle - back].data == seen.dma_out_data) begin
              found = 1'b1;
            end
          end
        end
        if (!found) begin
          fail("dma_out_data changed while dma_out_valid is 0");
        end
        last_beat_out = seen.dma_out_data;
      end

      // Every beat in that is clear of a reset leaves exactly two cycles later
      if (beats_in.exists(cycle - 2)) begin
        input_beat = beats_in[cycle - 2];
        if (input_beat.valid && dma_beat_must_pass(cycle - 2) &&
            !(seen.dma_out_valid && seen.dma_out_data == input_beat.data)) begin
          fail("pass-through beat not delivered two cycles after it was presented");
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Clock enable of axi_clk
    // ------------------------------------------------------------------------

    function logic next_axi_clk_en();
      if (axi_clk_en) begin
        return 1'b0;
      end
      if (axi_skip > 0) begin
        axi_skip--;
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset bookkeeping
    // ------------------------------------------------------------------------

    // Work in flight is lost when the reset takes hold
    function void core_reset_takes_effect();
      model.reset_core();
      write_outstanding = {};
      read_outstanding  = {};
      responses         = {};
      fence_positions   = {};
      fences_unresolved = 0;
      dma_finish        = {};
      dma_finished      = 0;
      dma_held          = 1'b1;
      foreach (held[i]) begin
        held[i].before_reset = 1'b1;
      end
      foreach (completion_queue[i]) begin
        completion_queue[i].before_reset = 1'b1;
      end
      fw_reset_state();
    endfunction

    // ------------------------------------------------------------------------
    // Cycle loop
    // ------------------------------------------------------------------------

    // Outputs mean nothing until the power-up resets have taken hold
    function bit outputs_defined();
      return cycle > 12;
    endfunction

    function void check_outputs();
      if (!outputs_defined()) begin
        return;
      end
      if (!seen.rsp_valid && seen.rsp_data != '0) begin
        fail("rsp_data is not 0 while rsp_valid is 0");
      end
      if (!seen.dst_valid && seen.dst_data != '0) begin
        fail("dst_data is not 0 while dst_valid is 0");
      end

      // Held transfers
      if (seen_before.rsp_valid && !rsp_ready_before &&
          !(seen.rsp_valid && seen.rsp_data == seen_before.rsp_data) && !core_reset_near(cycle)) begin
        fail("response changed while rsp_ready was 0");
      end
      if (seen_before.dst_valid && !dst_ready_before &&
          !(seen.dst_valid && seen.dst_data == seen_before.dst_data) && !core_reset_near(cycle)) begin
        fail("destage command changed while dst_ready was 0");
      end

      // Nothing is taken or offered while the core is in reset
      if (core_reset_certain(cycle)) begin
        if (seen.hw_ready || seen.hr_ready || seen.cpl_ready) begin
          fail("core channel ready during core reset or initialization");
        end
        if (seen.rsp_valid || seen.dst_valid) begin
          fail("core channel valid during core reset or initialization");
        end
      end

      // AXI4-Lite at its own edges
      if (axi_rise) begin
        if (axil_reset_certain(axi_edges)) begin
          if (seen.axil_awready || seen.axil_wready || seen.axil_arready ||
              seen.axil_bvalid || seen.axil_rvalid || seen.axil_irq) begin
            fail("AXI4-Lite ready, valid or interrupt during AXI4-Lite reset");
          end
        end
        if (seen.axil_awready != seen.axil_wready) begin
          fail("axil_awready and axil_wready differ");
        end
        if (axil_bvalid_held && !axil_reset_near() &&
            !(seen.axil_bvalid && seen.axil_bresp == axil_bresp_held)) begin
          fail("write response dropped before axil_bready");
        end
        if (axil_rvalid_held && !axil_reset_near() &&
            !(seen.axil_rvalid && seen.axil_rdata == axil_rdata_held && seen.axil_rresp == axil_rresp_held)) begin
          fail("read data dropped before axil_rready");
        end
        axil_bvalid_held = seen.axil_bvalid && !axil_bready;
        axil_bresp_held  = seen.axil_bresp;
        axil_rvalid_held = seen.axil_rvalid && !axil_rready;
        axil_rdata_held  = seen.axil_rdata;
        axil_rresp_held  = seen.axil_rresp;
      end
      rsp_ready_before = rsp_ready;
      dst_ready_before = dst_ready;
    endfunction

    // Compared at every axi_clk edge, outside register writes and resets
    function void check_irq();
      bit [3:0] possible;
      bit [3:0] certain;

      for (int c = 0; c < 4; c++) begin
        if (model.int_status[c] != irq_status_before[c]) begin
          irq_change_cycle[c] = cycle;
        end
      end
      if (model.int_enable != irq_enable_before) begin
        irq_enable_cycle = cycle;
      end
      irq_status_before = model.int_status;
      irq_enable_before = model.int_enable;

      if (!axi_rise || !outputs_defined() || axil_reset_near()) begin
        return;
      end
      if (irq_writes > 0 || cycle - irq_enable_cycle < IRQ_SETTLE) begin
        return;
      end
      if (core_assert_cycle >= 0 && cycle >= core_assert_cycle && cycle <= core_assert_cycle + 12) begin
        return;
      end

      // Causes the engine may hold
      possible = model.int_status;
      if (write_outstanding.size() > 0) begin
        possible[CAUSE_SET_FULL] = 1'b1;
      end
      if (fences_unresolved > 0 || fence_positions.size() > 0) begin
        possible[CAUSE_FENCED] = 1'b1;
      end
      for (int c = 0; c < 4; c++) begin
        if (cycle - irq_change_cycle[c] < IRQ_SETTLE) begin
          possible[c] = 1'b1;
        end
      end

      // Causes the engine must hold
      certain = model.int_status;
      if (cycle - irq_change_cycle[CAUSE_DROPPED] < IRQ_LAG_DROPPED) begin
        certain[CAUSE_DROPPED] = 1'b0;
      end
      if (cycle - irq_change_cycle[CAUSE_RETIRED] < IRQ_LAG_RETIRED) begin
        certain[CAUSE_RETIRED] = 1'b0;
      end
      for (int c = 0; c < 4; c++) begin
        if (cycle - irq_change_cycle[c] < IRQ_SETTLE) begin
          certain[c] = 1'b0;
        end
      end

      if (seen.axil_irq && (possible & model.int_enable) == '0) begin
        fail($sformatf("axil_irq is 1 with INT_STATUS 0x%h and INT_ENABLE 0x%h in the model",
                       model.int_status, model.int_enable));
      end
      if (!seen.axil_irq && (certain & model.int_enable) != '0) begin
        fail($sformatf("axil_irq is 0 with INT_STATUS 0x%h and INT_ENABLE 0x%h in the model",
                       model.int_status, model.int_enable));
      end
    endfunction

    function void host_handshakes();
      request_t request;

      if (hw_valid && seen.hw_ready) begin
        request       = write_pending.pop_front();
        request.cycle = cycle;
        write_outstanding.push_back(request);
      end
      if (hr_valid && seen.hr_ready) begin
        request       = read_pending.pop_front();
        request.cycle = cycle;
        read_outstanding.push_back(request);
      end
    endfunction

    function void response_handshake();
      seen_response_t seen_response;

      if (!(seen.rsp_valid && rsp_ready)) begin
        return;
      end
      seen_response.response = seen.rsp_data;
      seen_response.cycle    = cycle;
      responses.push_back(seen_response);
      dma_engine_take(seen_response.response);
      scoreboard_process();
    endfunction

    function void destage_handshake();
      command_t command;
      command_t expected;
      string    message;

      if (!(seen.dst_valid && dst_ready)) begin
        return;
      end
      command = seen.dst_data;
      message = model.check_destage(command, expected);
      if (message != "") begin
        fail($sformatf("%s: got %s, expected %s", message, command_text(command), command_text(expected)));
      end
      if (dma_finished < model.fence_responses[command.epoch]) begin
        fail($sformatf("destage of epoch %0d before the DMA engine finished its %0d responses",
                       command.epoch, model.fence_responses[command.epoch]));
      end
      backend_take(command);
    endfunction

    function void completion_handshake();
      completion_t completion;

      if (!(cpl_valid && seen.cpl_ready)) begin
        return;
      end
      completion = completion_queue.pop_front();
      if (completion.real_command) begin
        in_flight--;
      end
      void'(model.completion(completion.slot, completion.epoch, cycle));
    endfunction

    function bit chance(int pct);
      return $urandom_range(99) < pct;
    endfunction

    function void drive_host();
      if (host_write_auto && write_pending.size() < 2) begin
        host_write(random_block());
      end
      if (host_read_auto && read_pending.size() < 2) begin
        host_read(random_block());
      end

      // A valid stays up until taken
      if (!hw_valid || seen.hw_ready) begin
        hw_valid = write_pending.size() > 0 && !chance(host_gap_pct);
      end
      if (hw_valid) begin
        hw_data = {write_pending[0].reserved, write_pending[0].id, write_pending[0].block};
      end
      if (!hr_valid || seen.hr_ready) begin
        hr_valid = read_pending.size() > 0 && !chance(host_gap_pct);
      end
      if (hr_valid) begin
        hr_data = {read_pending[0].reserved, read_pending[0].id, read_pending[0].block};
      end
    endfunction

    function void drive_response_ready();
      rsp_ready = !rsp_hold && chance(rsp_ready_pct);
    endfunction

    function void drive_destage_ready();
      dst_ready = chance(dst_ready_pct);
    endfunction

    function void drive_completion();
      if (!cpl_valid || seen.cpl_ready) begin
        cpl_valid = completion_queue.size() > 0;
      end
      if (cpl_valid) begin
        cpl_data = {completion_queue[0].reserved, completion_queue[0].epoch, completion_queue[0].slot};
      end
    endfunction

    function void drive_passthrough();
      dma_in_valid = chance(dma_valid_pct);
      dma_in_data  = random_beat();
    endfunction

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    task wait_axi_edge();
      bit rising;

      do begin
        @(posedge clk);
        rising = axi_clk_en;
        #(skew_ns);
      end while (!rising);
    endtask

    task axil_acquire();
      while (axil_busy) begin
        @(posedge clk);
      end
      axil_busy = 1'b1;
    endtask

    function bit axil_abort_seen();
      return !axil_rst_n;
    endfunction

    task axil_write_transfer(bit [11:0] address, bit [31:0] data, output bit [1:0] resp);
      int waited;

      axil_acquire();
      axil_aborted = 1'b0;
      wait_axi_edge();
      axil_awvalid = 1'b1;
      axil_awaddr  = address;
      axil_wvalid  = 1'b1;
      axil_wdata   = data;
      axil_wstrb   = 4'($urandom);

      waited = 0;
      do begin
        wait_axi_edge();
        waited++;
        if (axil_abort_seen()) begin
          axil_aborted = 1'b1;
        end
        if (waited > AXIL_TIMEOUT) begin
          fail($sformatf("AXI4-Lite write to 0x%03h not taken", address));
        end
      end while (!(seen.axil_awready && seen.axil_wready) && !axil_aborted);
      axil_awvalid = 1'b0;
      axil_wvalid  = 1'b0;

      waited = 0;
      while (!axil_aborted) begin
        wait_axi_edge();
        waited++;
        if (axil_abort_seen()) begin
          axil_aborted = 1'b1;
        end else if (seen.axil_bvalid && axil_bready) begin
          break;
        end
        if (waited > AXIL_TIMEOUT) begin
          fail($sformatf("no write response from 0x%03h", address));
        end
      end
      resp      = axil_aborted ? 2'b11 : seen.axil_bresp;
      axil_busy = 1'b0;
    endtask

    task axil_read_transfer(bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
      int waited;

      axil_acquire();
      axil_aborted = 1'b0;
      wait_axi_edge();
      axil_arvalid = 1'b1;
      axil_araddr  = address;

      waited = 0;
      do begin
        wait_axi_edge();
        waited++;
        if (axil_abort_seen()) begin
          axil_aborted = 1'b1;
        end
        if (waited > AXIL_TIMEOUT) begin
          fail($sformatf("AXI4-Lite read of 0x%03h not taken", address));
        end
      end while (!seen.axil_arready && !axil_aborted);
      axil_arvalid    = 1'b0;
      axil_read_cycle = cycle;

      waited = 0;
      while (!axil_aborted) begin
        wait_axi_edge();
        waited++;
        if (axil_abort_seen()) begin
          axil_aborted = 1'b1;
        end else if (seen.axil_rvalid && axil_rready) begin
          break;
        end
        if (waited > AXIL_TIMEOUT) begin
          fail($sformatf("no read data from 0x%03h", address));
        end
      end
      data      = axil_aborted ? '0 : seen.axil_rdata;
      resp      = axil_aborted ? 2'b11 : seen.axil_rresp;
      axil_busy = 1'b0;
    endtask

    task axil_wait(bit write, bit [11:0] address, bit [31:0] data,
                             output bit [31:0] result, output bit [1:0] resp);
      int ticket;

      ticket = axil_posted;
      axil_posted++;
      axil_requests.push_back('{write: write, address: address, data: data});
      while (axil_served <= ticket) begin
        @(posedge clk);
      end
      #(skew_ns);
      result          = axil_result_data[ticket];
      resp            = axil_result_resp[ticket];
      axil_read_cycle = axil_result_cycle[ticket];
      axil_result_data.delete(ticket);
      axil_result_resp.delete(ticket);
      axil_result_cycle.delete(ticket);
    endtask

    task axil_write(bit [11:0] address, bit [31:0] data, output bit [1:0] resp);
      bit [31:0] result;

      axil_wait(1'b1, address, data, result, resp);
    endtask

    task axil_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
      axil_wait(1'b0, address, 32'd0, data, resp);
    endtask

    // ------------------------------------------------------------------------
    // Firmware
    // ------------------------------------------------------------------------

    function void fw_reset_state();
      fw_current = 2'd0;
      fw_frozen  = {};
    endfunction

    task fw_read(bit [11:0] address, output bit [31:0] data);
      bit [1:0] resp;

      axil_read(address, data, resp);
      if (resp != RESP_OKAY) begin
        fail($sformatf("read of 0x%03h answered %0d", address, resp));
      end
    endtask

    task fw_write(bit [11:0] address, bit [31:0] data, bit [1:0] expected);
      bit [1:0] resp;

      axil_write(address, data, resp);
      if (resp != expected) begin
        fail($sformatf("write of 0x%08h to 0x%03h answered %0d, expected %0d", data, address, resp, expected));
      end
    endtask

    // A fence request that nothing should refuse
    task fw_fence();
      bit [1:0] resp;

      fences_unresolved++;
      axil_write(REG_FENCE, {$urandom} | 32'h0000_000F, resp);
      if (resp != RESP_OKAY) begin
        fail($sformatf("FENCE answered %0d with no fence pending", resp));
      end
    endtask

    // Place passed fences among the responses
    task fw_resolve(output bit passed);
      bit [31:0] status;
      bit [31:0] position;
      bit [1:0]  epoch;

      passed = 1'b0;
      if (fences_unresolved == 0) begin
        return;
      end
      fw_read(REG_STATUS, status);
      if (status[5]) begin
        return;
      end
      while (fences_unresolved > 0) begin
        epoch = fw_current;
        fw_read(REG_FENCE_RESPONSES0 + 12'(4 * epoch), position);
        fence_positions.push_back(position);
        fences_unresolved--;
        fw_current = epoch + 2'd1;
        fw_frozen.push_back(epoch);
      end
      if (status[1:0] != fw_current) begin
        fail($sformatf("STATUS.current %0d after fences up to epoch %0d", status[1:0], fw_current));
      end
      scoreboard_process();
      passed = 1'b1;
    endtask

    // A fence request that may meet a pending one
    task fw_fence_any(output bit taken);
      bit [1:0] resp;

      fences_unresolved++;
      axil_write(REG_FENCE, $urandom, resp);
      taken = resp == RESP_OKAY;
      if (!taken) begin
        fences_unresolved--;
      end
      if (resp != RESP_OKAY && resp != RESP_SLVERR) begin
        fail($sformatf("FENCE answered %0d", resp));
      end
    endtask

    task fw_fence_and_wait();
      bit passed;
      int polls;

      fw_fence();
      polls = 0;
      do begin
        fw_resolve(passed);
        polls++;
        if (polls > 500) begin
          fail("fence never passed");
        end
      end while (!passed);
    endtask

    task fw_seal(bit [1:0] epoch);
      bit expected_ok;

      expected_ok = model.seal_allowed(epoch) && !core_reset_near(cycle);
      if (expected_ok) begin
        model.seal(epoch);
      end
      fw_write(REG_SEAL, {$urandom} & 32'hFFFF_FFFC | 32'(epoch), expected_ok ? RESP_OKAY : RESP_SLVERR);
    endtask

    // The DMA engine writes no slot after a core reset until the back end has
    // finished every command from before it, and firmware enables destaging
    // only then.
    task fw_enable_destage();
      int waited;

      waited = 0;
      while (backend_holds_old_commands()) begin
        wait_cycles(1);
        waited++;
        if (waited > 5000) begin
          fail("back end still holds commands from before the core reset");
        end
      end
      dma_held = 1'b0;
      model.enable_destage();
      fw_write(REG_DESTAGE_ENABLE, 32'h1, RESP_OKAY);
    endtask

    // The engine retires an epoch after the model does, so every epoch frozen
    // in the model is frozen in STATUS. With no fence on its way the epoch
    // fields are exact, except that the engine may hold an epoch longer.
    function void check_not_retired(bit [31:0] status, bit fences_quiet);
      foreach (model.frozen[i]) begin
        if (!status[8 + model.frozen[i]]) begin
          fail($sformatf("epoch %0d retired ahead of the model (STATUS 0x%08h, %0d destages and %0d completions to come)",
                         model.frozen[i], status, model.bitmap_count[model.frozen[i]],
                         model.table_entries[model.frozen[i]]));
        end
      end
      if (status[31:24] > 8'(order_depth) || status[23:19] != '0) begin
        fail($sformatf("STATUS 0x%08h with ORDER_DEPTH %0d", status, order_depth));
      end
      if (!fences_quiet || core_reset_near(cycle)) begin
        return;
      end
      if (status[1:0] != model.current || status[5] || status[6] || int'(status[4:2]) < model.open_epochs() ||
          int'(status[4:2]) != 1 + $countones(status[11:8])) begin
        fail($sformatf("STATUS 0x%08h with current epoch %0d and %0d open in the model",
                       status, model.current, model.open_epochs()));
      end
    endfunction

    function bit fences_quiet();
      return fences_unresolved == 0 && fence_positions.size() == 0;
    endfunction

    // Seal the oldest frozen epoch once the DMA engine has finished its responses
    task fw_service();
      bit        passed;
      bit [1:0]  epoch;
      bit [31:0] status;
      bit        quiet;

      quiet = fences_quiet();
      fw_read(REG_STATUS, status);
      check_not_retired(status, quiet && fences_quiet());
      fw_resolve(passed);
      if (fence_positions.size() > 0) begin
        return;
      end
      while (fw_frozen.size() > 0 && !model.seal_allowed(fw_frozen[0])) begin
        void'(fw_frozen.pop_front());
      end
      if (!fw_auto_seal || fw_frozen.size() == 0) begin
        return;
      end
      epoch = fw_frozen[0];
      if (dma_finished >= model.fence_responses[epoch]) begin
        void'(fw_frozen.pop_front());
        fw_seal(epoch);
      end
    endtask

    task seal_when_finished(bit [1:0] epoch);
      int waited;

      waited = 0;
      while (!(model.is_frozen(epoch) && dma_finished >= model.fence_responses[epoch])) begin
        wait_cycles(1);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("epoch %0d never became ready to seal", epoch));
        end
      end
      fw_seal(epoch);
    endtask

    task fw_loop();
      forever begin
        wait_cycles(4);
        if (fw_loop_on) begin
          fw_loop_busy = 1'b1;
          fw_service();
          if (fw_fence_interval > 0 && cycle - fw_last_fence > fw_fence_interval &&
              fences_unresolved == 0 && model.open_epochs() < EPOCHS) begin
            fw_fence();
            fw_last_fence = cycle;
          end
          fw_loop_busy = 1'b0;
        end
      end
    endtask

    task fw_loop_stop();
      fw_loop_on = 1'b0;
      while (fw_loop_busy) begin
        wait_cycles(1);
      end
    endtask

    task wait_cycles(int count);
      repeat (count) begin
        @(posedge clk);
      end
      #(skew_ns);
    endtask

    task check_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string name);
      bit [31:0] value;

      fw_read(address, value);
      if ((value & mask) != (expected & mask)) begin
        fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, value, expected, mask));
      end
    endtask

    task check_counters();
      bit [31:0] value;
      int        wrong;

      wrong = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        fw_read(REG_COUNT_BASE + 12'(4 * i), value);
        if (value != model.counters[i]) begin
          $display("%s reads %0d, expected %0d", counter_name(i), value, model.counters[i]);
          wrong++;
        end
      end
      if (wrong > 0) begin
        fail($sformatf("%0d counters differ from the model", wrong));
      end
      check_register(REG_RESPONSE_COUNT, model.response_count, '1, "RESPONSE_COUNT");
    endtask

    task check_interrupts();
      check_register(REG_INT_STATUS, {28'd0, model.int_status}, '1, "INT_STATUS");
      check_register(REG_INT_ENABLE, {28'd0, model.int_enable}, '1, "INT_ENABLE");
      wait_axi_edge();
      wait_axi_edge();
      if (seen.axil_irq != model.irq()) begin
        fail($sformatf("axil_irq is %0d, expected %0d", seen.axil_irq, model.irq()));
      end
    endtask

    // Wait for every channel to drain, then compare the registers
    task quiesce(int settle);
      int waited;
      bit passed;

      waited = 0;
      while (!(host_idle() && responses.size() == 0 && backend_idle() && !seen.dst_valid)) begin
        if (fences_unresolved > 0) begin
          fw_resolve(passed);
        end
        wait_cycles(1);
        waited++;
        if (waited > 20000) begin
          fail("traffic did not drain");
        end
      end
      wait_cycles(settle);
      model.commit_all_effects();
    endtask

    // Retirement runs on after the last completion, so STATUS is polled until it settles
    task check_status();
      bit [31:0] value;
      bit [31:0] expected;
      bit [31:0] mask;
      int        polls;

      polls = 0;
      do begin
        expected = model.status_word(fences_unresolved > 0, 1'b0);
        mask     = model.status_mask();
        fw_read(REG_STATUS, value);
        polls++;
      end while ((value & mask) != (expected & mask) && polls < 40);
      if ((value & mask) != (expected & mask)) begin
        fail($sformatf("STATUS reads 0x%08h, expected 0x%08h (mask 0x%08h)", value, expected, mask));
      end
    endtask

    task check_all_registers();
      quiesce(64);
      check_status();
      check_counters();
      check_interrupts();
    endtask

    // ------------------------------------------------------------------------
    // Common sequences
    // ------------------------------------------------------------------------

    task core_reset_assert();
      @(posedge clk);
      #(skew_ns);
      rst_n             = 1'b0;
      core_assert_cycle = cycle;
      core_resets++;
    endtask

    task core_reset_release();
      @(posedge clk);
      #(skew_ns);
      rst_n              = 1'b1;
      core_release_cycle = cycle;
    endtask

    task wait_initialized();
      int waited;

      waited = 0;
      while (!(seen.hw_ready && seen.hr_ready && seen.cpl_ready)) begin
        wait_cycles(1);
        waited++;
        if (waited > 4 * SWEEP_CYCLES) begin
          fail("core channels not ready after the initialization sweep");
        end
      end
    endtask

    task read_capability();
      bit [31:0] capability;

      fw_read(REG_CAPABILITY, capability);
      order_depth = capability[7:0];
      if (capability[11:8] != 4'd4) begin
        fail($sformatf("CAPABILITY epochs field is %0d", capability[11:8]));
      end
      if (order_depth < 32 || order_depth > 80) begin
        fail($sformatf("CAPABILITY ORDER_DEPTH %0d is outside 32 to 80", order_depth));
      end
      model.order_depth = order_depth;
      $display("FIGURE order_entries %0d", order_depth);
    endtask

    // Power-up with every reset, then destaging enabled
    task start_engine();
      rst_n      = 1'b0;
      axil_rst_n = 1'b0;
      dma_rst_n  = 1'b0;
      core_assert_cycle = 0;
      axil_assert_edge  = 0;
      dma_assert_cycle  = 0;
      wait_cycles(12);
      rst_n              = 1'b1;
      axil_rst_n         = 1'b1;
      dma_rst_n          = 1'b1;
      core_release_cycle = cycle;
      axil_release_edge  = axi_edges;
      dma_release_cycle  = cycle;
      wait_initialized();
      read_capability();
      fw_int_enable(4'hF);
      fw_enable_destage();
    endtask

    task finish_run();
      $display("Model counts: lookups %0d, write-backs %0d, writes %0d, reads %0d, copies %0d, set full %0d",
               model.counters[COUNT_LOOKUPS], model.counters[COUNT_WRITEBACKS], model.counters[COUNT_WRITES],
               model.counters[COUNT_READS], model.counters[COUNT_COPIES], model.counters[COUNT_SET_FULL]);
      $display("Model counts: destages %0d, completions %0d, dropped %0d, fences %0d, retired %0d, core resets %0d",
               model.counters[COUNT_DESTAGES], model.counters[COUNT_COMPLETIONS], model.counters[COUNT_DROPPED],
               model.counters[COUNT_FENCES], model.counters[COUNT_RETIRED], core_resets);
      if (passthrough_beats > 0) begin
        $display("FIGURE passthrough_cycles %0d", passthrough_max != 2 ? passthrough_max : passthrough_min);
        if (passthrough_min != 2 || passthrough_max != 2) begin
          fail($sformatf("pass-through latency from %0d to %0d cycles", passthrough_min, passthrough_max));
        end
      end
      $display("BENCH PASS");
      $finish;
    endtask

    // Fence, seal and retire everything that is dirty
    task destage_everything();
      int waited;

      host_write_auto = 1'b0;
      host_read_auto  = 1'b0;
      backend_mode    = BACKEND_PROMPT;
      quiesce(8);
      fw_fence_and_wait();
      fw_auto_seal = 1'b1;
      waited = 0;
      while (model.frozen.size() > 0 || fw_frozen.size() > 0) begin
        fw_service();
        wait_cycles(16);
        waited++;
        if (waited > 4000) begin
          fail("frozen epochs did not retire");
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Test workload
    // ------------------------------------------------------------------------

    task measure_latency();
      int worst;
      bit [33:0] blocks [4];

      worst     = 0;
      blocks[0] = make_block(17, 3);
      blocks[1] = make_block(18, 4);
      for (int i = 0; i < 6; i++) begin
        case (i)
          0 : host_write(blocks[0]);
          1 : host_write(blocks[0]);
          2 : host_read(blocks[0]);
          3 : host_read(blocks[1]);
          4 : host_write(blocks[1]);
          5 : host_read(blocks[1]);
        endcase
        while (!host_idle()) begin
          wait_cycles(1);
        end
        if (last_latency > worst) begin
          worst = int'(last_latency);
        end
        wait_cycles(12);
      end
      $display("FIGURE lookup_latency_cycles %0d", worst);
      if (worst > 7) begin
        fail($sformatf("lookup latency %0d cycles", worst));
      end
    endtask

    task run_workload();
      bit [31:0] lookups_start;
      bit [31:0] lookups_end;
      bit [31:0] writebacks_start;
      bit [31:0] writebacks_end;
      longint    lookups_start_cycle;
      longint    lookups_end_cycle;
      longint    writebacks_start_cycle;
      longint    writebacks_end_cycle;
      longint    last_fence;
      real       rate;

      watchdog_cycles = 80000;
      start_engine();
      measure_latency();

      // Sustained traffic on every channel
      host_tags         = 6;
      host_write_auto   = 1'b1;
      host_read_auto    = 1'b1;
      backend_mode      = BACKEND_FILL;
      backend_delay_min = 20;
      backend_delay_max = 300;
      fw_auto_seal      = 1'b1;
      wait_cycles(600);

      fw_read(REG_COUNT_BASE + 12'(4 * COUNT_LOOKUPS), lookups_start);
      lookups_start_cycle = axil_read_cycle;
      fw_read(REG_COUNT_BASE + 12'(4 * COUNT_WRITEBACKS), writebacks_start);
      writebacks_start_cycle = axil_read_cycle;

      last_fence = cycle;
      while (cycle < lookups_start_cycle + 16000) begin
        fw_service();
        if (cycle - last_fence > 1400 && fences_unresolved == 0 && model.open_epochs() < 4) begin
          fw_fence();
          last_fence = cycle;
        end
        wait_cycles(4);
      end

      fw_read(REG_COUNT_BASE + 12'(4 * COUNT_LOOKUPS), lookups_end);
      lookups_end_cycle = axil_read_cycle;
      fw_read(REG_COUNT_BASE + 12'(4 * COUNT_WRITEBACKS), writebacks_end);
      writebacks_end_cycle = axil_read_cycle;
      rate = 100.0 * (real'(lookups_end - lookups_start) / real'(lookups_end_cycle - lookups_start_cycle) +
                      real'(writebacks_end - writebacks_start) / real'(writebacks_end_cycle - writebacks_start_cycle));
      $display("FIGURE lookup_rate_pct %0.2f", rate);

      // Drain, then every register against the model
      destage_everything();
      check_all_registers();
      $display("FIGURE destages_in_flight %0d", max_in_flight);
      if (max_in_flight < order_depth) begin
        fail($sformatf("only %0d destages in flight against ORDER_DEPTH %0d", max_in_flight, order_depth));
      end
      if (rate < 99.0) begin
        fail($sformatf("lookup rate %0.2f%% is below 99%%", rate));
      end
    endtask

    // ------------------------------------------------------------------------
    // Directed steps
    // ------------------------------------------------------------------------

    task wait_host_idle();
      int waited;

      waited = 0;
      while (!(host_idle() && responses.size() == 0)) begin
        wait_cycles(1);
        waited++;
        if (waited > 10000) begin
          fail("host requests did not complete");
        end
      end
    endtask

    task write_expect(int set, int tag, bit [2:0] status);
      host_write(make_block(set, tag));
      wait_host_idle();
      if (last_response.status != status) begin
        fail($sformatf("write of set %0d tag %0d answered %s where the case needs %s",
                       set, tag, status_name(last_response.status), status_name(status)));
      end
    endtask

    task read_expect(int set, int tag, bit [2:0] status);
      host_read(make_block(set, tag));
      wait_host_idle();
      if (last_response.status != status) begin
        fail($sformatf("read of set %0d tag %0d answered %s where the case needs %s",
                       set, tag, status_name(last_response.status), status_name(status)));
      end
    endtask

    task wait_in_flight(int count);
      int waited;

      waited = 0;
      while (in_flight < count) begin
        wait_cycles(1);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("%0d destages in flight, %0d expected", in_flight, count));
        end
      end
    endtask

    task wait_retired();
      int waited;

      waited = 0;
      while (model.frozen.size() > 0 || in_flight > 0) begin
        wait_cycles(1);
        waited++;
        if (waited > 20000) begin
          fail("frozen epochs did not retire");
        end
      end
    endtask

    // Status and slot of a response among the latest ones, oldest first
    function void expect_logged(int back, bit [2:0] status, bit [11:0] slot, string name);
      response_t response;

      response = response_log[response_log.size() - back];
      if (response.status != status || response.slot != slot) begin
        fail($sformatf("%s: %s where %s slot 0x%03h is required", name, response_text(response),
                       status_name(status), slot));
      end
    endfunction

    // Handshake distance between two of the latest requests
    function void expect_distance(int first_back, int second_back, int distance, string name);
      longint apart;

      apart = request_cycle_log[request_cycle_log.size() - second_back] -
              request_cycle_log[request_cycle_log.size() - first_back];
      if (apart != distance) begin
        fail($sformatf("%s: requests %0d cycles apart instead of %0d", name, apart, distance));
      end
    endfunction

    // Core reset and destaging enabled again, back to epoch 0
    task restart_core(int length);
      core_reset_assert();
      wait_cycles(length);
      core_reset_release();
      wait_initialized();
      backend_mode = BACKEND_PROMPT;
      fw_enable_destage();
    endtask

    task wait_held_slot(bit [11:0] slot);
      int  waited;
      bit  found;

      waited = 0;
      do begin
        found = 1'b0;
        foreach (held[i]) begin
          if (held[i].slot == slot) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          wait_cycles(1);
          waited++;
          if (waited > 5000) begin
            fail($sformatf("no destage command of slot 0x%03h", slot));
          end
        end
      end while (!found);
    endtask

    task wait_open_epochs(int count);
      int waited;

      waited = 0;
      while (model.open_epochs() > count) begin
        wait_cycles(1);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%0d epochs still open, %0d expected", model.open_epochs(), count));
        end
      end
    endtask

    function void release_slot(bit [11:0] slot);
      foreach (held[i]) begin
        if (held[i].slot == slot) begin
          completion_queue.push_back(held[i]);
          held.delete(i);
          return;
        end
      end
      fail($sformatf("no destage of slot 0x%03h is held", slot));
    endfunction

    function void release_random(int count);
      int index;

      for (int i = 0; i < count && held.size() > 0; i++) begin
        index = $urandom_range(held.size() - 1);
        completion_queue.push_back(held[index]);
        held.delete(index);
      end
    endfunction

    task fw_int_enable(bit [3:0] mask);
      irq_writes++;
      fw_write(REG_INT_ENABLE, {$urandom} & 32'hFFFF_FFF0 | 32'(mask), RESP_OKAY);
      model.int_enable = mask;
      irq_writes--;
    endtask

    task fw_int_clear(bit [3:0] mask);
      irq_writes++;
      fw_write(REG_INT_STATUS, {$urandom} & 32'hFFFF_FFF0 | 32'(mask), RESP_OKAY);
      model.clear_interrupts(mask);
      irq_writes--;
    endtask

    task dma_reset_pulse(int length);
      @(posedge clk);
      #(skew_ns);
      dma_rst_n        = 1'b0;
      dma_assert_cycle = cycle;
      wait_cycles(length);
      dma_rst_n         = 1'b1;
      dma_release_cycle = cycle;
    endtask

    task axil_reset_pulse(int length);
      @(posedge clk);
      #(skew_ns);
      axil_rst_n       = 1'b0;
      axil_assert_edge = axi_edges;
      wait_cycles(length);
      axil_rst_n        = 1'b1;
      axil_release_edge = axi_edges;
    endtask

    // Actions that the core must refuse while it is in reset or initializing
    task check_actions_refused();
      bit [31:0] status;

      fw_read(REG_STATUS, status);
      if (!status[6]) begin
        fail("STATUS.initializing is 0 during the initialization sweep");
      end
      fw_write(REG_FENCE, $urandom, RESP_SLVERR);
      fw_write(REG_SEAL, 32'd0, RESP_SLVERR);
      fw_write(REG_DESTAGE_ENABLE, 32'd1, RESP_SLVERR);
    endtask

    // ------------------------------------------------------------------------
    // Test cow
    // ------------------------------------------------------------------------

    task run_cow();
      bit [2:0] status;

      start_engine();
      backend_mode = BACKEND_HOLD;

      // Eight blocks of set 5 in epoch 0, in ways 0 to 7
      for (int tag = 1; tag <= 8; tag++) begin
        write_expect(5, tag, STATUS_ALLOCATED);
      end
      fw_fence_and_wait();

      // A write to a block dirty in a frozen epoch copies, and the copy then hits
      write_expect(5, 1, STATUS_COPIED);
      write_expect(5, 1, STATUS_HIT);
      read_expect(5, 1, STATUS_HIT);

      // Write to slots being destaged
      seal_when_finished(2'd0);
      wait_in_flight(8);
      write_expect(5, 2, STATUS_COPIED);
      write_expect(5, 3, STATUS_COPIED);
      read_expect(5, 3, STATUS_HIT);

      // Completions free a superseded entry and clean the only one
      release_slot({8'd5, 4'd0});
      release_slot({8'd5, 4'd1});
      release_slot({8'd5, 4'd3});
      wait_cycles(40);
      write_expect(5, 4, STATUS_HIT);
      write_expect(5, 9, STATUS_ALLOCATED);
      read_expect(5, 2, STATUS_HIT);

      // Completion and write of one block together, in either order
      for (int tag = 5; tag <= 8; tag++) begin
        release_slot({8'd5, 4'(tag - 1)});
        wait_cycles(tag - 5);
        host_write(make_block(5, tag));
        wait_host_idle();
        status = last_response.status;
        if (status != STATUS_COPIED && status != STATUS_HIT) begin
          fail($sformatf("write meeting its completion answered %s", status_name(status)));
        end
      end

      // Slow copies in the DMA engine hold back the last seal
      dma_copy_cycles = 200;
      backend_mode    = BACKEND_PROMPT;
      wait_cycles(100);
      destage_everything();
      check_all_registers();

      // Copy made before the write to its source (model_copy_source.txt),
      // with block A in set 10
      backend_mode    = BACKEND_HOLD;
      dma_copy_cycles = 6;
      write_expect(10, 1, STATUS_ALLOCATED);
      expect_logged(1, STATUS_ALLOCATED, {8'd10, 4'd0}, "model_copy_source write");

      // Read between two writes of its slot (model_read_order.txt), in set 12
      write_expect(12, 1, STATUS_ALLOCATED);
      read_expect(12, 1, STATUS_HIT);
      write_expect(12, 1, STATUS_HIT);
      for (int back = 1; back <= 3; back++) begin
        if (response_log[response_log.size() - back].slot != {8'd12, 4'd0}) begin
          fail("model_read_order: responses do not all name slot 0 of set 12");
        end
      end

      // Read of a slot that a later copy takes (model_read_reuse.txt), in set
      // 11. Ways 2 to 15 are filled too, so that slot 0 is the only clean way.
      for (int tag = 1; tag <= 16; tag++) begin
        write_expect(11, tag, STATUS_ALLOCATED);
      end
      fw_fence_and_wait();
      write_expect(10, 1, STATUS_COPIED);
      expect_logged(1, STATUS_COPIED, {8'd10, 4'd1}, "model_copy_source copy");
      if (last_response.source != {8'd10, 4'd0}) begin
        fail("model_copy_source: copy source is not slot 0");
      end
      read_expect(11, 1, STATUS_HIT);
      expect_logged(1, STATUS_HIT, {8'd11, 4'd0}, "model_read_reuse read");
      seal_when_finished(fw_current - 2'd1);
      wait_held_slot({8'd11, 4'd0});
      release_slot({8'd11, 4'd0});
      wait_cycles(40);
      write_expect(11, 2, STATUS_COPIED);
      expect_logged(1, STATUS_COPIED, {8'd11, 4'd0}, "model_read_reuse copy");
      if (last_response.source != {8'd11, 4'd1}) begin
        fail("model_read_reuse: copy source is not slot 1");
      end
      backend_mode = BACKEND_PROMPT;
      destage_everything();
      check_all_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test same_set
    // ------------------------------------------------------------------------

    task measure_rate(int length, output real rate);
      bit [31:0] lookups_start;
      bit [31:0] lookups_end;
      bit [31:0] writebacks_start;
      bit [31:0] writebacks_end;
      longint    lookups_start_cycle;
      longint    lookups_end_cycle;
      longint    writebacks_start_cycle;
      longint    writebacks_end_cycle;

      fw_read(REG_COUNT_BASE + 12'(4 * COUNT_LOOKUPS), lookups_start);
      lookups_start_cycle = axil_read_cycle;
      fw_read(REG_COUNT_BASE + 12'(4 * COUNT_WRITEBACKS), writebacks_start);
      writebacks_start_cycle = axil_read_cycle;
      wait_cycles(length);
      fw_read(REG_COUNT_BASE + 12'(4 * COUNT_LOOKUPS), lookups_end);
      lookups_end_cycle = axil_read_cycle;
      fw_read(REG_COUNT_BASE + 12'(4 * COUNT_WRITEBACKS), writebacks_end);
      writebacks_end_cycle = axil_read_cycle;
      rate = 100.0 * (real'(lookups_end - lookups_start) / real'(lookups_end_cycle - lookups_start_cycle) +
                      real'(writebacks_end - writebacks_start) / real'(writebacks_end_cycle - writebacks_start_cycle));
    endtask

    task run_same_set();
      real    rate;
      longint latency_alone;
      bit [11:0] copy_slot;

      start_engine();

      // Write-backs one and two lookups back (model_bypass_at_merge.txt)
      for (int set = 1; set <= 4; set++) begin
        host_write(make_block(set, 1));
      end
      wait_host_idle();
      host_write(make_block(0, 1));
      wait_cycles(1);
      host_read(make_block(0, 1));
      host_read(make_block(0, 1));
      wait_host_idle();
      expect_logged(3, STATUS_ALLOCATED, 12'h000, "model_bypass_at_merge write");
      expect_logged(2, STATUS_HIT, 12'h000, "model_bypass_at_merge first read");
      expect_logged(1, STATUS_HIT, 12'h000, "model_bypass_at_merge second read");
      expect_distance(3, 2, 1, "model_bypass_at_merge");
      expect_distance(3, 1, 2, "model_bypass_at_merge");
      fw_fence_and_wait();
      write_expect(0, 1, STATUS_COPIED);
      expect_logged(1, STATUS_COPIED, 12'h001, "model_bypass_at_merge copy");
      if (last_response.source != 12'h000) begin
        fail("model_bypass_at_merge: copy source is not slot 0");
      end

      // Write-back one to four lookups back (model_forward_at_read.txt)
      for (int distance = 1; distance <= 4; distance++) begin
        host_write(make_block(distance, 1));
        wait_cycles(distance);
        host_write(make_block(distance, 1));
        wait_host_idle();
        copy_slot = {8'(distance), 4'd1};
        expect_logged(2, STATUS_COPIED, copy_slot, "model_forward_at_read copy");
        expect_logged(1, STATUS_HIT, copy_slot, "model_forward_at_read later write");
        expect_distance(2, 1, distance, "model_forward_at_read");
      end

      // A read in the write-back cycle waits one cycle (model_writeback_slot.txt)
      host_read(make_block(6, 1));
      wait_host_idle();
      latency_alone = last_latency;
      wait_cycles(8);
      host_write(make_block(5, 1));
      wait_cycles(4);
      host_read(make_block(5, 1));
      wait_host_idle();
      expect_logged(2, STATUS_ALLOCATED, {8'd5, 4'd0}, "model_writeback_slot write");
      expect_logged(1, STATUS_HIT, {8'd5, 4'd0}, "model_writeback_slot read");
      expect_distance(2, 1, 4, "model_writeback_slot");
      if (last_latency != latency_alone + 1) begin
        fail($sformatf("model_writeback_slot: read latency %0d, alone %0d", last_latency, latency_alone));
      end

      // One set from both host channels, back to back, with fences and destages
      host_set_low      = 77;
      host_set_high     = 77;
      host_tags         = 20;
      host_write_auto   = 1'b1;
      host_read_auto    = 1'b1;
      backend_delay_min = 4;
      backend_delay_max = 60;
      fw_auto_seal      = 1'b1;
      fw_fence_interval = 250;
      fw_loop_on        = 1'b1;
      wait_cycles(200);
      measure_rate(2500, rate);
      $display("Same-set rate %0.2f%%", rate);
      if (rate < 99.0) begin
        fail($sformatf("lookups of one set stall: rate %0.2f%%", rate));
      end

      // Gaps spread the distances between lookups of the set
      host_gap_pct = 40;
      wait_cycles(2500);

      // Two neighbouring sets
      host_gap_pct  = 20;
      host_set_high = 78;
      host_tags     = 12;
      wait_cycles(2000);

      fw_loop_stop();
      destage_everything();
      check_all_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test fences
    // ------------------------------------------------------------------------

    task run_fences();
      bit [31:0] status;
      bit        passed;
      bit        taken_first;
      bit        taken_second;
      int        polls;

      start_engine();

      // Fence among writes to a few blocks, so that later writes copy
      host_set_low    = 100;
      host_set_high   = 103;
      host_tags       = 4;
      host_gap_pct    = 20;
      host_write_auto = 1'b1;
      host_read_auto  = 1'b1;
      for (int i = 0; i < 3; i++) begin
        wait_cycles(120);
        fw_fence_and_wait();
      end
      wait_cycles(120);
      if (model.counters[COUNT_COPIES] == 0) begin
        fail("no write copied after a fence");
      end

      // Fence with four epochs open waits in the intake (model_fence_credit.txt)
      fw_fence();
      for (int i = 0; i < 8; i++) begin
        wait_cycles(12);
        fw_read(REG_STATUS, status);
        if (!status[5] || status[4:2] != 3'd4 || status[1:0] != fw_current) begin
          fail($sformatf("STATUS 0x%08h with a fence waiting on four open epochs", status));
        end
      end

      // A second FENCE meanwhile (model_second_fence.txt), and a seal of the
      // epoch that is still current
      fw_write(REG_FENCE, $urandom, RESP_SLVERR);
      fw_seal(fw_current);

      // The fence passes once the oldest epoch retires
      seal_when_finished(2'd0);
      polls = 0;
      do begin
        fw_resolve(passed);
        polls++;
        if (polls > 300) begin
          fail("waiting fence did not pass after a retirement");
        end
      end while (!passed);
      host_write_auto = 1'b0;
      host_read_auto  = 1'b0;
      check_all_registers();

      // Back-to-back fences with three epochs open
      seal_when_finished(model.frozen[0]);
      wait_open_epochs(3);
      check_status();
      host_write_auto = 1'b1;
      fw_fence_any(taken_first);
      fw_fence_any(taken_second);
      if (!taken_first) begin
        fail("first of two fences refused");
      end
      for (int i = 0; i < 20; i++) begin
        fw_read(REG_STATUS, status);
        if (status[4:2] > 3'd4 || status[4:2] == 3'd0) begin
          fail($sformatf("STATUS shows %0d open epochs", status[4:2]));
        end
      end

      // Seal everything so that a waiting fence can pass
      fw_auto_seal    = 1'b1;
      host_write_auto = 1'b0;
      polls = 0;
      while (fences_unresolved > 0) begin
        fw_service();
        wait_cycles(8);
        polls++;
        if (polls > 2000) begin
          fail("fences did not pass");
        end
      end
      destage_everything();
      check_all_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test seal_order
    // ------------------------------------------------------------------------

    task run_seal_order();
      bit [31:0] status;
      bit [1:0]  first;

      dma_plain_cycles = 12;
      dma_copy_cycles  = 300;
      start_engine();

      // Seal of a later epoch before the oldest (model_scan_order.txt)
      write_expect(0, 1, STATUS_ALLOCATED);
      fw_fence_and_wait();
      write_expect(0, 1, STATUS_COPIED);
      fw_fence_and_wait();
      seal_when_finished(2'd1);
      wait_cycles(1000);
      fw_read(REG_STATUS, status);
      if (status[15:12] != 4'b0010 || max_in_flight != 0) begin
        fail($sformatf("model_scan_order: STATUS 0x%08h after sealing epoch 1 alone", status));
      end
      seal_when_finished(2'd0);
      wait_retired();

      // Three frozen epochs behind a slow DMA engine
      first           = fw_current;
      host_set_low    = 0;
      host_set_high   = 127;
      host_tags       = 4;
      host_gap_pct    = 60;
      host_write_auto = 1'b1;
      for (int i = 0; i < 3; i++) begin
        wait_cycles(300);
        fw_fence_and_wait();
      end
      host_write_auto = 1'b0;
      wait_host_idle();

      // A later epoch sealed first is taken, and the scanner still waits
      max_in_flight = 0;
      seal_when_finished(first + 2'd1);
      fw_seal(first + 2'd1);
      fw_seal(first + 2'd3);
      wait_cycles(400);
      if (max_in_flight != 0) begin
        fail("destage command before the oldest frozen epoch was sealed");
      end
      check_all_registers();

      // The oldest seal releases both, in epoch order
      seal_when_finished(first);
      seal_when_finished(first + 2'd2);
      wait_retired();
      destage_everything();
      check_all_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test completions
    // ------------------------------------------------------------------------

    // An epoch of the given number of dirty slots whose last destage is held
    // until everything else of the epoch is done
    task hold_last_destage(int dirty, bit counters);
      bit [1:0]    epoch;
      completion_t last;
      longint      sealed_cycle;
      int unsigned retired;
      int          waited;

      backend_mode = BACKEND_HOLD;
      for (int set = 0; set < dirty; set++) begin
        host_write(make_block(HOLD_SET_BASE + set, 5));
      end
      wait_host_idle();
      fw_fence_and_wait();
      epoch = fw_current - 2'd1;
      fw_int_clear(4'b0001 << CAUSE_RETIRED);
      retired = model.counters[COUNT_RETIRED];
      seal_when_finished(epoch);
      sealed_cycle = cycle;
      wait_in_flight(dirty);

      // Every completion but the last, in random order
      last = held[held.size() - 1];
      held.delete(held.size() - 1);
      release_random(held.size());
      held.push_back(last);
      waited = 0;
      while (completion_queue.size() > 0 || cycle < sealed_cycle + HOLD_SCAN_CYCLES) begin
        wait_cycles(1);
        waited++;
        if (waited > 5000) begin
          fail("completions of a held epoch did not drain");
        end
      end
      wait_cycles(32);

      // Still frozen, with one table entry in use
      check_status();
      check_register(REG_COUNT_BASE + 12'(4 * COUNT_RETIRED), retired, '1,
                     $sformatf("COUNT_RETIRED with a destage of epoch %0d held", epoch));
      check_register(REG_INT_STATUS, {28'd0, model.int_status}, '1,
                     $sformatf("INT_STATUS with a destage of epoch %0d held", epoch));
      if (counters) begin
        check_counters();
      end

      // The last completion retires it
      release_slot(last.slot);
      wait_retired();
      check_status();
      check_register(REG_COUNT_BASE + 12'(4 * COUNT_RETIRED), retired + 1, '1,
                     $sformatf("COUNT_RETIRED after the last completion of epoch %0d", epoch));
    endtask

    task run_completions();
      start_engine();
      backend_mode = BACKEND_HOLD;

      // Six destages held by the back end
      for (int tag = 0; tag < 6; tag++) begin
        write_expect(30, tag, STATUS_ALLOCATED);
      end
      fw_fence_and_wait();
      seal_when_finished(2'd0);
      wait_in_flight(6);

      // One completion acts, then its duplicate is dropped
      release_slot({8'd30, 4'd0});
      wait_cycles(30);
      backend_send({8'd30, 4'd0}, 2'd0);

      // Stale completions for a slot never destaged and for the wrong epoch
      backend_send({8'd200, 4'd3}, 2'd0);
      backend_send({8'd30, 4'd1}, 2'd1);
      backend_send({8'd30, 4'd1}, 2'd3);
      wait_cycles(30);
      write_expect(30, 1, STATUS_COPIED);
      write_expect(30, 0, STATUS_HIT);
      release_random(6);
      backend_mode = BACKEND_PROMPT;
      wait_retired();
      check_all_registers();

      // Commands in flight across a core reset
      backend_mode = BACKEND_HOLD;
      for (int tag = 0; tag < 4; tag++) begin
        write_expect(31, tag, STATUS_ALLOCATED);
      end
      fw_fence_and_wait();
      seal_when_finished(2'd1);
      wait_in_flight(model.table_used());
      wait_cycles(100);
      core_reset_assert();
      wait_cycles(10);
      core_reset_release();
      check_actions_refused();
      wait_initialized();

      // The same slots dirty again in epoch 0, frozen and not sealed
      for (int tag = 0; tag < 4; tag++) begin
        write_expect(31, tag, STATUS_ALLOCATED);
      end
      fw_fence_and_wait();

      // Old and forged completions are all dropped while destaging is disabled
      release_random(held.size());
      backend_send({8'd31, 4'd0}, 2'd0);
      backend_send({8'd31, 4'd1}, 2'd0);
      quiesce(30);
      for (int tag = 0; tag < 4; tag++) begin
        write_expect(31, tag, STATUS_COPIED);
      end

      // After DESTAGE_ENABLE the table is still empty
      fw_enable_destage();
      backend_send({8'd31, 4'd2}, 2'd0);
      quiesce(30);
      write_expect(31, 2, STATUS_HIT);
      check_all_registers();

      // Back end reads a slot reused after a core reset
      // (model_reset_slot_reuse.txt)
      restart_core(4);
      backend_mode = BACKEND_HOLD;
      write_expect(0, 1, STATUS_ALLOCATED);
      fw_fence_and_wait();
      seal_when_finished(2'd0);
      wait_held_slot(12'h000);
      core_reset_assert();
      wait_cycles(4);
      core_reset_release();
      wait_initialized();
      write_expect(0, 2, STATUS_ALLOCATED);
      expect_logged(1, STATUS_ALLOCATED, 12'h000, "model_reset_slot_reuse write");
      wait_cycles(100);
      if (dma_finished != 0) begin
        fail("model_reset_slot_reuse: DMA engine wrote a slot with an earlier command still out");
      end
      release_random(held.size());
      quiesce(30);
      fw_enable_destage();
      wait_cycles(4);
      if (dma_finished != 1) begin
        fail("model_reset_slot_reuse: DMA engine did not go on after DESTAGE_ENABLE");
      end

      // Late completion after a core reset (model_destage_enable.txt)
      restart_core(4);
      backend_mode = BACKEND_HOLD;
      write_expect(0, 1, STATUS_ALLOCATED);
      fw_fence_and_wait();
      seal_when_finished(2'd0);
      wait_held_slot(12'h000);
      core_reset_assert();
      wait_cycles(4);
      core_reset_release();
      wait_initialized();
      check_register(REG_STATUS, 32'd0, 32'h0000_0080, "model_destage_enable STATUS.destage_enabled");
      write_expect(0, 1, STATUS_ALLOCATED);
      fw_fence_and_wait();

      // The seal goes in before the DMA engine may finish, so only the
      // disabled scanner keeps the command back.
      fw_seal(2'd0);
      wait_cycles(300);
      if (model.counters[COUNT_DESTAGES] != 0) begin
        fail("model_destage_enable: destage command while destaging is disabled");
      end
      release_random(held.size());
      quiesce(30);
      check_register(REG_COUNT_BASE + 12'(4 * COUNT_DROPPED), 32'd1, '1, "model_destage_enable COUNT_DROPPED");
      check_register(REG_INT_STATUS, 32'd1 << CAUSE_DROPPED, 32'd1 << CAUSE_DROPPED, "model_destage_enable INT_STATUS");
      fw_enable_destage();
      wait_held_slot(12'h000);
      backend_mode = BACKEND_PROMPT;
      wait_retired();
      check_all_registers();
      check_register(REG_COUNT_BASE + 12'(4 * COUNT_COMPLETIONS), 32'd1, '1, "model_destage_enable COUNT_COMPLETIONS");
      check_all_registers();

      // Completion from before a core reset (model_stale_completion.txt)
      restart_core(4);
      backend_mode = BACKEND_HOLD;
      write_expect(0, 1, STATUS_ALLOCATED);
      fw_fence_and_wait();
      seal_when_finished(2'd0);
      wait_held_slot(12'h000);
      core_reset_assert();
      wait_cycles(4);
      core_reset_release();
      wait_initialized();
      write_expect(0, 1, STATUS_ALLOCATED);
      release_random(held.size());
      quiesce(30);
      fw_enable_destage();
      fw_fence_and_wait();
      seal_when_finished(2'd0);
      wait_held_slot(12'h000);
      backend_mode = BACKEND_PROMPT;
      wait_retired();
      backend_send(12'h000, 2'd0);
      quiesce(30);
      check_register(REG_COUNT_BASE + 12'(4 * COUNT_DROPPED), 32'd2, '1, "model_stale_completion COUNT_DROPPED");
      check_register(REG_COUNT_BASE + 12'(4 * COUNT_COMPLETIONS), 32'd1, '1, "model_stale_completion COUNT_COMPLETIONS");
      check_all_registers();

      // Retirement waits for the last completion. The epoch grows by one
      // slot every four rounds and its newest destage is held, so that the
      // held entry moves through the table under each epoch identifier.
      watchdog_cycles = cycle + 400 * 4 * order_depth + 20000;
      for (int round = 0; round < 4 * order_depth; round++) begin
        hold_last_destage(round / 4 + 1, round % 4 == 0);
      end
      check_all_registers();

      backend_mode = BACKEND_PROMPT;
      destage_everything();
      check_all_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test table_full
    // ------------------------------------------------------------------------

    task run_table_full();
      bit [31:0]   status;
      int unsigned destages;
      int unsigned responses_before;
      int          outstanding;
      int          waited;
      int          batch;
      completion_t originals [$];

      watchdog_cycles = 100000;
      start_engine();
      backend_mode = BACKEND_HOLD;

      // Command queue credit with dst_ready low (model_cmd_credit.txt)
      dst_ready_pct = 0;
      for (int set = 0; set < 12; set++) begin
        host_write(make_block(set, 2));
      end
      wait_host_idle();
      fw_fence_and_wait();
      seal_when_finished(2'd0);
      wait_cycles(200);
      check_register(REG_COUNT_BASE + 12'(4 * COUNT_DESTAGES), 32'd8, '1, "model_cmd_credit COUNT_DESTAGES");
      check_register(REG_STATUS, 32'd8 << 24, 32'hFF00_0000, "model_cmd_credit STATUS.table_used");
      dst_ready_pct = 100;
      wait_in_flight(12);
      backend_mode = BACKEND_PROMPT;
      wait_retired();
      backend_mode = BACKEND_HOLD;

      // More dirty slots than table entries (model_table_credit.txt)
      for (int tag = 1; tag <= DIRTY_TAGS; tag++) begin
        for (int set = 0; set < SETS; set++) begin
          host_write(make_block(set, tag));
        end
      end
      wait_host_idle();
      fw_fence_and_wait();
      seal_when_finished(fw_current - 2'd1);

      // With a full table exactly ORDER_DEPTH destages are out, and host lookups go on
      host_set_low     = 200;
      host_set_high    = 255;
      host_write_auto  = 1'b1;
      host_read_auto   = 1'b1;
      responses_before = model.response_count;
      wait_cycles(400);
      if (in_flight != order_depth) begin
        fail($sformatf("%0d destages in flight with a full table of %0d", in_flight, order_depth));
      end
      if (model.response_count - responses_before < 200) begin
        fail("host lookups stalled behind a full ordering table");
      end
      for (int i = 0; i < 8; i++) begin
        fw_read(REG_STATUS, status);
        if (status[31:24] != 8'(order_depth)) begin
          fail($sformatf("STATUS.table_used %0d with a full table", status[31:24]));
        end
      end

      // One entry from full, a completion lets exactly one destage through
      destages = model.counters[COUNT_DESTAGES];
      release_random(1);
      wait_cycles(100);
      if (model.counters[COUNT_DESTAGES] != destages + 1 || in_flight != order_depth) begin
        fail("one completion did not let exactly one destage through");
      end

      // Two at once
      release_random(2);
      wait_cycles(100);
      if (model.counters[COUNT_DESTAGES] != destages + 3 || in_flight != order_depth) begin
        fail("two completions did not let exactly two destages through");
      end

      // Batches freed behind a low dst_ready. The command queue takes the
      // first eight destages of each, and the rest of the batch stays free
      // in the table until dst_ready rises.
      for (int round = 0; round < BATCH_ROUNDS; round++) begin
        destages      = model.counters[COUNT_DESTAGES];
        batch         = 1 + $urandom_range(15);
        dst_ready_pct = 0;
        release_random(COMMAND_ENTRIES + batch);
        waited = 0;
        while (completion_queue.size() > 0) begin
          wait_cycles(1);
          waited++;
          if (waited > 2000) begin
            fail("completions of a batch did not drain");
          end
        end
        wait_cycles(16);
        check_register(REG_COUNT_BASE + 12'(4 * COUNT_DESTAGES), destages + COMMAND_ENTRIES, '1,
                       "COUNT_DESTAGES with the command queue full");
        check_register(REG_STATUS, 32'(order_depth - batch) << 24, 32'hFF00_0000,
                       "STATUS.table_used with a batch of entries free");

        dst_ready_pct = 100;
        waited = 0;
        while (model.counters[COUNT_DESTAGES] < destages + COMMAND_ENTRIES + batch && waited < 1000) begin
          wait_cycles(1);
          waited++;
        end
        wait_cycles(40);
        if (model.counters[COUNT_DESTAGES] != destages + COMMAND_ENTRIES + batch || in_flight != order_depth) begin
          fail($sformatf("%0d entries freed behind a low dst_ready let %0d destages through",
                         COMMAND_ENTRIES + batch, model.counters[COUNT_DESTAGES] - destages));
        end
      end

      // With a full response queue host lookups wait, and the back end goes on
      rsp_hold = 1'b1;
      wait_cycles(100);
      outstanding = write_outstanding.size() + read_outstanding.size();
      destages    = model.counters[COUNT_DESTAGES];
      release_random(5);
      wait_cycles(100);
      if (model.counters[COUNT_DESTAGES] != destages + 5) begin
        fail("destages stalled behind a full response queue");
      end
      check_register(REG_RESPONSE_COUNT, model.response_count + 8, '1, "RESPONSE_COUNT with a full response queue");
      if (write_outstanding.size() + read_outstanding.size() != outstanding) begin
        fail("host requests taken while the response queue is full");
      end
      rsp_hold = 1'b0;

      // Each entry freed alone is taken again, in an order unlike the fill
      originals = held;
      originals.shuffle();
      foreach (originals[i]) begin
        destages = model.counters[COUNT_DESTAGES];
        release_slot(originals[i].slot);
        waited = 0;
        while (!(model.counters[COUNT_DESTAGES] == destages + 1 && in_flight == order_depth)) begin
          wait_cycles(1);
          waited++;
          if (waited > 300) begin
            fail($sformatf("no destage took the table entry of slot 0x%03h, freed alone", originals[i].slot));
          end
        end
      end
      check_register(REG_STATUS, 32'(order_depth) << 24, 32'hFF00_0000, "STATUS.table_used after every entry was reused");

      host_write_auto = 1'b0;
      host_read_auto  = 1'b0;
      backend_mode    = BACKEND_PROMPT;
      destage_everything();
      check_all_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test set_full
    // ------------------------------------------------------------------------

    task run_set_full();
      start_engine();

      // Sixteen dirty ways, then nothing is free
      for (int tag = 0; tag < 16; tag++) begin
        write_expect(40, tag, STATUS_ALLOCATED);
      end
      write_expect(40, 16, STATUS_SET_FULL);
      read_expect(40, 16, STATUS_MISS);
      write_expect(40, 3, STATUS_HIT);

      // Dirty in a frozen epoch with no way to copy into
      fw_fence_and_wait();
      write_expect(40, 5, STATUS_SET_FULL);
      write_expect(40, 17, STATUS_SET_FULL);

      // Once destaged every way is clean, and the lowest clean way is taken
      seal_when_finished(2'd0);
      wait_retired();
      wait_cycles(40);
      write_expect(40, 16, STATUS_ALLOCATED);
      read_expect(40, 0, STATUS_MISS);
      write_expect(40, 1, STATUS_HIT);

      // A copy also takes the lowest clean way
      fw_fence_and_wait();
      write_expect(40, 16, STATUS_COPIED);
      read_expect(40, 2, STATUS_MISS);
      read_expect(40, 16, STATUS_HIT);

      // Random writes to two sets with many tags keep them full
      host_set_low    = 41;
      host_set_high   = 42;
      host_tags       = 40;
      host_write_auto = 1'b1;
      host_read_auto  = 1'b1;
      fw_auto_seal      = 1'b1;
      fw_fence_interval = 300;
      fw_loop_on        = 1'b1;
      wait_cycles(2000);
      fw_loop_stop();
      if (model.counters[COUNT_SET_FULL] < 20) begin
        fail("too few set full answers");
      end
      destage_everything();
      check_all_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test axil
    // ------------------------------------------------------------------------

    // A read and a write presented at the same axi_clk edge
    task axil_read_write(bit [11:0] read_address, bit [11:0] write_address, bit [31:0] data,
                                   output bit [31:0] read_data, output bit [1:0] read_resp,
                                   output bit [1:0] write_resp);
      bit read_taken;
      bit write_taken;
      bit read_done;
      bit write_done;
      int waited;

      axil_acquire();
      wait_axi_edge();
      axil_arvalid = 1'b1;
      axil_araddr  = read_address;
      axil_awvalid = 1'b1;
      axil_awaddr  = write_address;
      axil_wvalid  = 1'b1;
      axil_wdata   = data;
      read_taken   = 1'b0;
      write_taken  = 1'b0;
      read_done    = 1'b0;
      write_done   = 1'b0;
      waited       = 0;
      while (!(read_done && write_done)) begin
        wait_axi_edge();
        waited++;
        if (waited > AXIL_TIMEOUT) begin
          fail("read and write in one cycle did not complete");
        end
        if (read_taken && !read_done && seen.axil_rvalid) begin
          read_done = 1'b1;
          read_data = seen.axil_rdata;
          read_resp = seen.axil_rresp;
        end
        if (write_taken && !write_done && seen.axil_bvalid) begin
          write_done = 1'b1;
          write_resp = seen.axil_bresp;
        end
        if (axil_arvalid && seen.axil_arready) begin
          read_taken   = 1'b1;
          axil_arvalid = 1'b0;
        end
        if (axil_awvalid && seen.axil_awready) begin
          write_taken  = 1'b1;
          axil_awvalid = 1'b0;
          axil_wvalid  = 1'b0;
          if (!read_taken) begin
            fail("write taken ahead of a read presented with it");
          end
        end
      end
      axil_busy = 1'b0;
    endtask

    // Back-to-back transfers with held responses
    task axil_back_to_back();
      axil_request_t transfers [$];
      bit [3:0]      enable;
      bit            read_open;
      bit            write_open;
      bit            read_taken;
      bit            write_taken;
      bit            read_done;
      bit            write_done;
      bit [31:0]     read_expected;
      bit [1:0]      read_resp_expected;
      bit [1:0]      write_resp_expected;
      int            read_hold;
      int            write_hold;
      int            waited;

      // Read and write pairings
      enable = 4'($urandom);
      transfers.push_back('{write: 1'b0, address: REG_CAPABILITY,  data: 32'd0});
      transfers.push_back('{write: 1'b0, address: 12'h01C,         data: 32'd0});
      transfers.push_back('{write: 1'b1, address: REG_INT_ENABLE,  data: 32'(enable)});
      transfers.push_back('{write: 1'b0, address: REG_INT_ENABLE,  data: 32'd0});
      transfers.push_back('{write: 1'b1, address: REG_CAPABILITY,  data: $urandom});
      transfers.push_back('{write: 1'b1, address: REG_INT_ENABLE,  data: 32'(~enable)});
      transfers.push_back('{write: 1'b0, address: REG_INT_ENABLE,  data: 32'd0});

      axil_acquire();
      irq_writes++;
      enable     = model.int_enable;
      read_open  = 1'b0;
      write_open = 1'b0;
      read_hold  = 0;
      write_hold = 0;
      waited     = 0;
      wait_axi_edge();
      while (transfers.size() > 0 || axil_arvalid || axil_awvalid || read_open || write_open) begin

        // Next transfer at once
        if (!axil_arvalid && !axil_awvalid && transfers.size() > 0) begin
          if (transfers[0].write) begin
            axil_awvalid = 1'b1;
            axil_awaddr  = transfers[0].address;
            axil_wvalid  = 1'b1;
            axil_wdata   = transfers[0].data;
          end else begin
            axil_arvalid = 1'b1;
            axil_araddr  = transfers[0].address;
          end
        end
        axil_rready = read_hold == 0;
        axil_bready = write_hold == 0;
        if (read_hold > 0) begin
          read_hold--;
        end
        if (write_hold > 0) begin
          write_hold--;
        end

        wait_axi_edge();
        waited++;
        if (waited > 200) begin
          fail("back-to-back AXI4-Lite transfers did not complete");
        end
        read_taken  = axil_arvalid && seen.axil_arready;
        write_taken = axil_awvalid && axil_wvalid && seen.axil_awready && seen.axil_wready;
        read_done   = seen.axil_rvalid && axil_rready;
        write_done  = seen.axil_bvalid && axil_bready;

        // Responses held until accepted
        if (seen.axil_rvalid && !read_open) begin
          fail("axil_rvalid with no read taken");
        end
        if (seen.axil_bvalid && !write_open) begin
          fail("axil_bvalid with no write taken");
        end
        if (read_open && !(seen.axil_rvalid && seen.axil_rdata == read_expected &&
                           seen.axil_rresp == read_resp_expected)) begin
          fail($sformatf("read data 0x%08h (%0d) where 0x%08h (%0d) is held for axil_rready",
                         seen.axil_rdata, seen.axil_rresp, read_expected, read_resp_expected));
        end
        if (write_open && !(seen.axil_bvalid && seen.axil_bresp == write_resp_expected)) begin
          fail($sformatf("write response %0d where %0d is held for axil_bready",
                         seen.axil_bresp, write_resp_expected));
        end

        // One transfer at a time
        if ((read_taken || write_taken) && ((read_open && !read_done) || (write_open && !write_done))) begin
          fail($sformatf("%s of 0x%03h taken while a response waits", read_taken ? "read" : "write",
                         read_taken ? axil_araddr : axil_awaddr));
        end
        if (read_done) begin
          read_open = 1'b0;
        end
        if (write_done) begin
          write_open = 1'b0;
        end

        // Expected responses at the take
        if (read_taken) begin
          read_open          = 1'b1;
          read_hold          = 2 + $urandom_range(3);
          read_resp_expected = RESP_OKAY;
          case (axil_araddr)
            REG_CAPABILITY : read_expected = {20'd0, 4'd4, 8'(order_depth)};
            REG_INT_ENABLE : read_expected = {28'd0, enable};
            default : begin
              read_expected      = 32'd0;
              read_resp_expected = RESP_SLVERR;
            end
          endcase
          axil_arvalid = 1'b0;
          void'(transfers.pop_front());
        end
        if (write_taken) begin
          write_open          = 1'b1;
          write_hold          = 2 + $urandom_range(3);
          write_resp_expected = axil_awaddr == REG_INT_ENABLE ? RESP_OKAY : RESP_SLVERR;
          if (axil_awaddr == REG_INT_ENABLE) begin
            enable           = axil_wdata[3:0];
            model.int_enable = enable;
          end
          axil_awvalid = 1'b0;
          axil_wvalid  = 1'b0;
          void'(transfers.pop_front());
        end
      end
      axil_rready = 1'b1;
      axil_bready = 1'b1;
      axil_busy   = 1'b0;
      irq_writes--;
    endtask

    task check_int_status_kept(string after);
      fw_int_clear(4'h0);
      check_register(REG_INT_STATUS, {28'd0, model.int_status}, '1, $sformatf("INT_STATUS after a write to %s", after));
    endtask

    // Writes to every other writable register carry ones in the cause bits,
    // and each is followed by a write of 0 to INT_STATUS.
    task keep_int_status();
      bit [1:0] epoch;

      if (model.int_status != 4'hF) begin
        fail($sformatf("INT_STATUS 0x%h in the model where the case needs every cause", model.int_status));
      end
      check_register(REG_INT_STATUS, 32'hF, '1, "INT_STATUS with every cause");

      fw_int_enable(4'hF);
      check_int_status_kept("INT_ENABLE");

      fw_write(REG_DESTAGE_ENABLE, 32'hFFFF_FFFF, RESP_OKAY);
      model.enable_destage();
      check_int_status_kept("DESTAGE_ENABLE");

      fw_fence_and_wait();
      check_int_status_kept("FENCE");

      epoch = fw_current - 2'd1;
      while (dma_finished < model.fence_responses[epoch]) begin
        wait_cycles(1);
      end
      model.seal(epoch);
      fw_write(REG_SEAL, 32'hFFFF_FFFC | 32'(epoch), RESP_OKAY);
      wait_retired();
      quiesce(16);
      check_int_status_kept("SEAL");
    endtask

    // Every action once, in the current phase of axi_clk_en
    task axil_actions();
      bit [31:0] value;
      bit [1:0]  read_resp;
      bit [1:0]  write_resp;
      bit [1:0]  epoch;
      bit [3:0]  enable;
      int        fences;
      int        retired;
      bit [11:0] unmapped [6]   = '{12'h01C, 12'h024, 12'h02C, 12'h06C, 12'h100, 12'hFFC};
      bit [11:0] read_only [7]  = '{REG_CAPABILITY, REG_STATUS, REG_RESPONSE_COUNT, REG_FENCE_RESPONSES0,
                                    REG_COUNT_BASE, 12'h01C, 12'h7F0};
      bit [11:0] write_only [3] = '{REG_FENCE, REG_SEAL, REG_DESTAGE_ENABLE};

      // Refused and unmapped accesses
      foreach (unmapped[i]) begin
        axil_read(unmapped[i], value, read_resp);
        if (read_resp != RESP_SLVERR || value != 0) begin
          fail($sformatf("read of unmapped 0x%03h answered %0d with 0x%08h", unmapped[i], read_resp, value));
        end
      end
      foreach (read_only[i]) begin
        fw_write(read_only[i], $urandom, RESP_SLVERR);
      end
      check_register(REG_CAPABILITY, {20'd0, 4'd4, 8'(order_depth)}, '1, "CAPABILITY after a refused write");
      foreach (write_only[i]) begin
        check_register(write_only[i], 32'd0, '1, "write-only register");
      end

      // Read and write of INT_ENABLE together, the read seeing the old value
      enable = 4'($urandom);
      irq_writes++;
      axil_read_write(REG_INT_ENABLE, REG_INT_ENABLE, 32'(enable), value, read_resp, write_resp);
      if (read_resp != RESP_OKAY || write_resp != RESP_OKAY || value != 32'(model.int_enable)) begin
        fail($sformatf("INT_ENABLE read with a write reads 0x%08h, expected 0x%08h", value, model.int_enable));
      end
      model.int_enable = enable;
      irq_writes--;
      check_interrupts();

      axil_back_to_back();
      check_interrupts();

      // One fence per FENCE write
      fences = model.counters[COUNT_FENCES];
      host_write(make_block(90, 1));
      host_write(make_block(90, 2));
      wait_host_idle();
      fw_fence_and_wait();
      if (model.counters[COUNT_FENCES] != fences + 1) begin
        fail("FENCE write made more than one fence");
      end
      write_expect(90, 1, STATUS_COPIED);

      // One seal, then a second one is refused
      epoch   = model.frozen[model.frozen.size() - 1];
      retired = model.counters[COUNT_RETIRED];
      while (model.frozen[0] != epoch) begin
        seal_when_finished(model.frozen[0]);
        wait_open_epochs(model.open_epochs() - 1);
      end
      seal_when_finished(epoch);
      fw_seal(epoch);
      fw_enable_destage();
      wait_retired();
      check_all_registers();

      // Each cause raises the interrupt alone
      backend_send({8'd201, 4'd7}, 2'd2);
      for (int tag = 0; tag < 17; tag++) begin
        host_write(make_block(91, tag + 16 * int'(model.counters[COUNT_FENCES])));
      end
      quiesce(16);
      keep_int_status();
      for (int cause = 0; cause < 4; cause++) begin
        fw_int_enable(4'b0001 << cause);
        check_interrupts();
        fw_int_clear(4'b0001 << cause);
        check_interrupts();
      end
      fw_int_enable(4'hF);
      check_interrupts();

      // Counters at full rate
      host_set_low    = 120;
      host_set_high   = 180;
      host_write_auto = 1'b1;
      host_read_auto  = 1'b1;
      wait_cycles(500);
      host_write_auto = 1'b0;
      host_read_auto  = 1'b0;
      check_all_registers();
    endtask

    task run_axil();
      longint parity;

      // Power-up, with actions attempted during the sweep
      rst_n      = 1'b0;
      axil_rst_n = 1'b0;
      dma_rst_n  = 1'b0;
      core_assert_cycle = 0;
      axil_assert_edge  = 0;
      dma_assert_cycle  = 0;
      wait_cycles(12);
      rst_n              = 1'b1;
      axil_rst_n         = 1'b1;
      dma_rst_n          = 1'b1;
      core_release_cycle = cycle;
      axil_release_edge  = axi_edges;
      dma_release_cycle  = cycle;
      check_actions_refused();
      wait_initialized();
      read_capability();
      fw_enable_destage();

      // Both phases of axi_clk_en against the core cycle
      for (int phase = 0; phase < 2; phase++) begin
        if (phase == 1) begin
          axi_skip = 1;
          wait_cycles(6);
        end
        wait_axi_edge();
        if (phase == 1 && cycle % 2 == parity) begin
          fail("axi_clk_en phase did not change");
        end
        parity = cycle % 2;
        axil_actions();
      end
      destage_everything();
      check_all_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test passthrough
    // ------------------------------------------------------------------------

    task run_passthrough();
      start_engine();

      // Full rate, then sparse beats
      dma_valid_pct = 100;
      wait_cycles(300);
      dma_valid_pct = 30;
      wait_cycles(300);

      // Core and AXI4-Lite resets never drop a beat
      dma_valid_pct   = 100;
      host_write_auto = 1'b1;
      host_read_auto  = 1'b1;
      wait_cycles(100);
      core_reset_assert();
      wait_cycles(8);
      core_reset_release();
      wait_initialized();
      axil_reset_pulse(10);
      wait_cycles(100);

      // Its own reset drops beats and nothing else
      dma_reset_pulse(10);
      wait_cycles(100);
      dma_valid_pct = 50;
      dma_reset_pulse(3);
      wait_cycles(100);
      host_write_auto = 1'b0;
      host_read_auto  = 1'b0;
      fw_enable_destage();
      destage_everything();
      check_all_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test response_count
    // ------------------------------------------------------------------------

    task run_response_count();
      bit          passed;
      bit [31:0]   value;
      int          polls;
      int unsigned writes;
      int unsigned rsp_count;

      start_engine();
      dma_copy_cycles = 40;

      // Eight lookups merged, their responses held behind rsp_ready
      // (model_fence_count.txt)
      rsp_hold = 1'b1;
      for (int tag = 0; tag < 5; tag++) begin
        host_write(make_block(60, tag));
      end
      for (int tag = 0; tag < 3; tag++) begin
        host_read(make_block(61, tag));
      end
      wait_cycles(60);
      check_register(REG_RESPONSE_COUNT, 32'd8, '1, "RESPONSE_COUNT with held responses");

      // The fence records all eight
      fw_fence();
      polls = 0;
      do begin
        fw_resolve(passed);
        polls++;
        if (polls > 100) begin
          fail("fence did not pass behind held responses");
        end
      end while (!passed);
      if (fence_positions[0] != 8) begin
        fail($sformatf("FENCE_RESPONSES0 %0d with eight responses queued", fence_positions[0]));
      end

      // More requests wait for queue entries, so the next fence records eight too
      for (int tag = 0; tag < 4; tag++) begin
        host_write(make_block(62, tag));
      end
      wait_cycles(60);
      fw_fence_and_wait();
      check_register(REG_FENCE_RESPONSES0 + 12'd4, 32'd8, '1, "FENCE_RESPONSES1 with a full response queue");

      // The DMA engine cannot finish what it has not received, so no seal yet
      wait_cycles(100);
      if (dma_finished >= 8 || model.frozen.size() != 0) begin
        fail("responses finished or fences placed before rsp_ready rose");
      end
      rsp_hold = 1'b0;
      wait_host_idle();
      if (model.frozen.size() != 2) begin
        fail("fences not placed after the held responses");
      end
      fw_read(REG_RESPONSE_COUNT, value);
      if (value != 12) begin
        fail($sformatf("RESPONSE_COUNT %0d after twelve lookups", value));
      end

      // Writes after the fences copy, and seals follow the DMA engine
      write_expect(60, 0, STATUS_COPIED);
      write_expect(62, 0, STATUS_HIT);
      seal_when_finished(2'd0);
      seal_when_finished(2'd1);
      wait_retired();

      // Ten writes behind a held response queue (model_rsp_credit.txt)
      quiesce(16);
      writes    = model.counters[COUNT_WRITES];
      rsp_count = model.response_count;
      rsp_hold  = 1'b1;
      for (int set = 100; set < 111; set++) begin
        host_write(make_block(set, 3));
      end
      wait_cycles(80);
      check_register(REG_COUNT_BASE + 12'(4 * COUNT_WRITES), writes + 8, '1, "model_rsp_credit COUNT_WRITES");
      check_register(REG_RESPONSE_COUNT, rsp_count + 8, '1, "model_rsp_credit RESPONSE_COUNT");
      if (seen.hw_ready || write_pending.size() != 1) begin
        fail("model_rsp_credit: hw_ready still high with the skid buffer full");
      end
      rsp_hold = 1'b0;
      wait_host_idle();
      destage_everything();
      check_all_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test resets
    // ------------------------------------------------------------------------

    task run_resets();
      bit [31:0] capability;
      bit [31:0] value;
      int        waited;

      start_engine();
      fw_read(REG_CAPABILITY, capability);

      // Traffic on every channel
      dma_valid_pct     = 100;
      host_tags         = 6;
      host_gap_pct      = 10;
      host_write_auto   = 1'b1;
      host_read_auto    = 1'b1;
      backend_delay_min = 10;
      backend_delay_max = 100;
      fw_auto_seal      = 1'b1;
      fw_fence_interval = 500;
      fw_loop_on        = 1'b1;
      wait_cycles(1500);

      // Core reset alone, with requests offered into the first cycle of ready
      fw_loop_stop();
      host_gap_pct = 0;
      core_reset_assert();
      wait_cycles(10);
      core_reset_release();
      check_actions_refused();
      waited = 0;
      while (!seen.hw_ready) begin
        wait_cycles(1);
        waited++;
        if (waited > 4 * SWEEP_CYCLES) begin
          fail("hw_ready did not rise after the core reset");
        end
      end
      if (write_outstanding.size() == 0 || write_outstanding[write_outstanding.size() - 1].cycle != cycle) begin
        fail("no host write taken in the first cycle of hw_ready");
      end
      wait_initialized();
      host_gap_pct = 10;

      // Completions of earlier commands are dropped until DESTAGE_ENABLE
      wait_cycles(300);
      host_write_auto = 1'b0;
      host_read_auto  = 1'b0;
      check_all_registers();
      if (model.counters[COUNT_COMPLETIONS] != 0) begin
        fail("a completion acted before DESTAGE_ENABLE");
      end
      fw_enable_destage();
      host_write_auto = 1'b1;
      host_read_auto  = 1'b1;
      fw_loop_on      = 1'b1;
      wait_cycles(1000);

      // AXI4-Lite reset alone, with read data held when it comes
      fw_loop_stop();
      fw_int_enable(4'hF);
      axil_acquire();
      axil_rready = 1'b0;
      wait_axi_edge();
      axil_arvalid = 1'b1;
      axil_araddr  = REG_STATUS;
      waited = 0;
      do begin
        wait_axi_edge();
        waited++;
      end while (!seen.axil_arready && waited < AXIL_TIMEOUT);
      axil_arvalid = 1'b0;
      waited = 0;
      do begin
        wait_axi_edge();
        waited++;
      end while (!seen.axil_rvalid && waited < AXIL_TIMEOUT);
      if (!seen.axil_rvalid) begin
        fail("no read data before the AXI4-Lite reset");
      end

      // The next read stays presented through the reset
      axil_arvalid = 1'b1;
      axil_araddr  = REG_CAPABILITY;
      axil_reset_pulse(12);
      axil_rready = 1'b1;
      waited = 0;
      do begin
        wait_axi_edge();
        waited++;
        if (waited > AXIL_TIMEOUT) begin
          fail("read not taken after the AXI4-Lite reset");
        end
        if (seen.axil_rvalid) begin
          fail("read data of a dropped transfer after the AXI4-Lite reset");
        end
      end while (!seen.axil_arready);
      axil_arvalid = 1'b0;
      waited = 0;
      do begin
        wait_axi_edge();
        waited++;
      end while (!seen.axil_rvalid && waited < AXIL_TIMEOUT);
      if (seen.axil_rdata != capability || seen.axil_rresp != RESP_OKAY) begin
        fail($sformatf("first read after the AXI4-Lite reset gave 0x%08h", seen.axil_rdata));
      end
      axil_busy = 1'b0;
      fw_read(REG_INT_ENABLE, value);
      if (value != 0) begin
        fail("INT_ENABLE not cleared by the AXI4-Lite reset");
      end

      // Interrupt through an AXI4-Lite reset
      fw_int_enable(4'hF);
      backend_send({8'd201, 4'd7}, 2'd2);
      waited = 0;
      while (!seen.axil_irq) begin
        wait_axi_edge();
        waited++;
        if (waited > IRQ_LAG_DROPPED) begin
          fail("axil_irq did not rise for a dropped completion");
        end
      end
      axil_acquire();
      axil_reset_pulse(12);
      for (int i = 0; i < 24; i++) begin
        wait_axi_edge();
        if (seen.axil_irq) begin
          fail("axil_irq is 1 after the AXI4-Lite reset, before INT_ENABLE was written");
        end
      end
      axil_busy = 1'b0;
      check_register(REG_INT_STATUS, 32'd1 << CAUSE_DROPPED, 32'd1 << CAUSE_DROPPED,
                     "INT_STATUS.dropped after the AXI4-Lite reset");
      fw_int_enable(4'hF);
      check_interrupts();
      fw_loop_on = 1'b1;
      wait_cycles(600);

      // Pass-through reset alone
      dma_reset_pulse(12);
      wait_cycles(600);

      fw_loop_stop();
      host_write_auto = 1'b0;
      host_read_auto  = 1'b0;
      destage_everything();
      check_all_registers();
    endtask

  endclass

  bench_steps steps = new();

  // ==========================================================================
  // Processes
  // ==========================================================================

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    skew_ns = period_ns / 8.0;
    clk     = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Outputs are sampled at the edge and inputs driven a skew after it, so
  // that no input changes at an edge of clk or of the gated axi_clk.
  always @(posedge clk) begin
    steps.sample_outputs();
    cycle++;
    axi_rise = axi_clk_en;
    if (axi_rise) begin
      axi_edges++;
    end

    if (cycle > watchdog_cycles) begin
      steps.fail("watchdog");
    end

    // Resets taking hold
    if (core_assert_cycle >= 0 && cycle == core_assert_cycle + 4) begin
      steps.core_reset_takes_effect();
    end
    if (axil_assert_edge >= 0 && axi_rise && axi_edges == axil_assert_edge + 4) begin
      model.reset_axil();
    end

    // Outputs before the power-up reset has acted are not judged
    if (steps.outputs_defined()) begin
      steps.check_outputs();
      steps.check_irq();
      steps.host_handshakes();
      steps.response_handshake();
      steps.destage_handshake();
      steps.completion_handshake();
    end
    steps.passthrough_check();
    steps.dma_engine_step();

    #(skew_ns);

    steps.drive_host();
    steps.drive_response_ready();
    steps.drive_destage_ready();
    steps.backend_step();
    steps.drive_completion();
    steps.drive_passthrough();
    axi_clk_en = steps.next_axi_clk_en();
  end

  initial begin : axil_master
    axil_request_t request;
    bit [31:0]     data;
    bit [1:0]      resp;

    axil_posted = 0;
    axil_served = 0;
    forever begin
      while (axil_requests.size() == 0) begin
        @(posedge clk);
      end
      request = axil_requests.pop_front();
      data    = request.data;
      if (request.write) begin
        steps.axil_write_transfer(request.address, request.data, resp);
      end else begin
        steps.axil_read_transfer(request.address, data, resp);
      end
      axil_result_data[axil_served]  = data;
      axil_result_resp[axil_served]  = resp;
      axil_result_cycle[axil_served] = axil_read_cycle;
      axil_served++;
    end
  end

  // Test selection
  initial begin
    rst_n        = 1'b0;
    axil_rst_n   = 1'b0;
    dma_rst_n    = 1'b0;
    axi_clk_en   = 1'b0;
    hw_valid     = 1'b0;
    hw_data      = '0;
    hr_valid     = 1'b0;
    hr_data      = '0;
    rsp_ready    = 1'b1;
    dst_ready    = 1'b1;
    cpl_valid    = 1'b0;
    cpl_data     = '0;
    dma_in_valid = 1'b0;
    dma_in_data  = '0;
    axil_awvalid = 1'b0;
    axil_awaddr  = '0;
    axil_wvalid  = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_bready  = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr  = '0;
    axil_rready  = 1'b1;
    scan_en      = 1'b0;
    scan_in      = '0;

    // Traffic defaults
    order_depth       = 64;
    model             = new(order_depth);
    steps.fill_tag_choices();
    watchdog_cycles   = 40000;
    host_tags         = 8;
    host_set_low      = 0;
    host_set_high     = SETS - 1;
    host_gap_pct      = 0;
    rsp_ready_pct     = 100;
    dst_ready_pct     = 100;
    dma_valid_pct     = 70;
    dma_plain_cycles  = 1;
    dma_copy_cycles   = 6;
    backend_mode      = BACKEND_PROMPT;
    backend_delay_min = 4;
    backend_delay_max = 40;
    passthrough_min   = 1000;
    passthrough_max   = 0;

    fork
      steps.fw_loop();
    join_none

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload"       : steps.run_workload();
      "resets"         : steps.run_resets();
      "cow"            : steps.run_cow();
      "same_set"       : steps.run_same_set();
      "fences"         : steps.run_fences();
      "seal_order"     : steps.run_seal_order();
      "completions"    : steps.run_completions();
      "table_full"     : steps.run_table_full();
      "set_full"       : steps.run_set_full();
      "axil"           : steps.run_axil();
      "passthrough"    : steps.run_passthrough();
      "response_count" : steps.run_response_count();
      default    : steps.fail($sformatf("unknown test %s", test_name));
    endcase
    steps.finish_run();
  end

endmodule
