// ============================================================================
// snapshot_engine.v
// Snapshot engine top level
// ============================================================================

module snapshot_engine #(
  parameter ORDER_DEPTH = 80
) (
  input          clk,
  input          rst_n,
  input          axil_rst_n,
  input          dma_rst_n,
  input          axi_clk_en,
  input          hw_valid,
  output         hw_ready,
  input  [63:0]  hw_data,
  input          hr_valid,
  output         hr_ready,
  input  [63:0]  hr_data,
  output         rsp_valid,
  input          rsp_ready,
  output [39:0]  rsp_data,
  output         dst_valid,
  input          dst_ready,
  output [47:0]  dst_data,
  input          cpl_valid,
  output         cpl_ready,
  input  [63:0]  cpl_data,
  input          dma_in_valid,
  input  [575:0] dma_in_data,
  output         dma_out_valid,
  output [575:0] dma_out_data,
  input          axil_awvalid,
  output         axil_awready,
  input  [11:0]  axil_awaddr,
  input          axil_wvalid,
  output         axil_wready,
  input  [31:0]  axil_wdata,
  input  [3:0]   axil_wstrb,
  output         axil_bvalid,
  input          axil_bready,
  output [1:0]   axil_bresp,
  input          axil_arvalid,
  output         axil_arready,
  input  [11:0]  axil_araddr,
  output         axil_rvalid,
  input          axil_rready,
  output [31:0]  axil_rdata,
  output [1:0]   axil_rresp,
  output         axil_irq,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  wire axi_clk;
  wire core_reset_n;
  wire axil_reset_n;
  wire dma_reset_n;

  clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  reset_synchronizer u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  reset_synchronizer u_axil_reset_sync (
    .clk         (axi_clk),
    .reset_n_in  (axil_rst_n),
    .reset_n_out (axil_reset_n)
  );

  reset_synchronizer u_dma_reset_sync (
    .clk         (clk),
    .reset_n_in  (dma_rst_n),
    .reset_n_out (dma_reset_n)
  );

  wire core_reset = ~core_reset_n;
  wire axil_reset = ~axil_reset_n;
  wire dma_reset = ~dma_reset_n;

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------
  wire                   sweeping;
  wire [6:0]             sweep_address;
  wire                   initializing = core_reset | sweeping;

  wire                   issue_valid;
  wire [4:0]             issue_kind;
  wire [7:0]             issue_set;
  wire [25:0]            issue_tag;
  wire [11:0]            issue_id;
  wire [3:0]             issue_way;
  wire [1:0]             issue_epoch;
  wire [6:0]             issue_index;

  wire [511:0]           macro_row;
  wire                   write_valid;
  wire [7:0]             write_set;
  wire [511:0]           write_row;

  wire                   fence_request;
  wire                   fence_grant;
  wire                   fence_merge;
  wire                   fence_write;
  wire                   destage_request;
  wire [11:0]            destage_slot;
  wire [1:0]             destage_epoch;
  wire                   destage_grant;
  wire                   destage_busy;
  wire                   scan_done;
  wire                   retire;

  wire [1:0]             current_epoch;
  wire [2:0]             open_epochs;
  wire                   fence_pending;
  wire [3:0]             frozen;
  wire [3:0]             sealed;
  wire [1:0]             oldest_epoch;
  wire                   destage_enabled;
  wire                   scanning;

  wire [11:0]            match_slot;
  wire [1:0]             match_epoch;
  wire [ORDER_DEPTH-1:0] match_hit;
  wire [25:0]            match_tag;
  wire [ORDER_DEPTH-1:0] table_release;
  wire                   table_full;
  wire [6:0]             table_free_index;
  wire [3:0]             table_epoch_busy;
  wire [7:0]             table_used;
  wire                   fill_valid;
  wire [6:0]             fill_index;
  wire [25:0]            fill_tag;

  wire                   bitmap_valid;
  wire                   bitmap_set;
  wire [1:0]             bitmap_epoch;
  wire [11:0]            bitmap_slot;
  wire                   bitmap_read_enable;
  wire [1:0]             bitmap_read_epoch;
  wire [5:0]             bitmap_read_word;
  wire [63:0]            bitmap_read_data;

  wire                   response_valid;
  wire [39:0]            response_data;
  wire                   response_pop;
  wire                   command_valid;
  wire [47:0]            command_data;
  wire                   command_pop;

  wire                   event_lookup;
  wire                   event_writeback;
  wire                   event_write;
  wire                   event_read;
  wire                   event_copy;
  wire                   event_set_full;
  wire                   event_destage;
  wire                   event_completion;
  wire                   intake_dropped;
  wire                   merge_dropped;
  wire                   event_fence;
  wire [1:0]             event_fence_epoch;
  wire                   event_host_merged;

  wire                   action_fence;
  wire                   action_seal;
  wire [1:0]             action_seal_epoch;
  wire                   action_destage_enable;

  // --------------------------------------------------------------------------
  // Intake
  // --------------------------------------------------------------------------
  intake_arbiter #(.ORDER_DEPTH(ORDER_DEPTH)) u_intake_arbiter (
    .clk              (clk),
    .reset            (core_reset),
    .initializing     (initializing),
    .hw_valid         (hw_valid),
    .hw_ready         (hw_ready),
    .hw_data          (hw_data),
    .hr_valid         (hr_valid),
    .hr_ready         (hr_ready),
    .hr_data          (hr_data),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .fence_request    (fence_request),
    .fence_grant      (fence_grant),
    .destage_request  (destage_request),
    .destage_slot     (destage_slot),
    .destage_epoch    (destage_epoch),
    .destage_grant    (destage_grant),
    .destage_enabled  (destage_enabled),
    .response_pop     (response_pop),
    .command_pop      (command_pop),
    .write_busy       (write_valid),
    .merge_dropped    (merge_dropped),
    .match_slot       (match_slot),
    .match_epoch      (match_epoch),
    .match_hit        (match_hit),
    .match_tag        (match_tag),
    .table_release    (table_release),
    .table_full       (table_full),
    .table_free_index (table_free_index),
    .issue_valid      (issue_valid),
    .issue_kind       (issue_kind),
    .issue_set        (issue_set),
    .issue_tag        (issue_tag),
    .issue_id         (issue_id),
    .issue_way        (issue_way),
    .issue_epoch      (issue_epoch),
    .issue_index      (issue_index),
    .event_lookup     (event_lookup),
    .event_write      (event_write),
    .event_read       (event_read),
    .event_destage    (event_destage),
    .event_dropped    (intake_dropped)
  );

  ordering_table #(.ORDER_DEPTH(ORDER_DEPTH)) u_ordering_table (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .match_slot      (match_slot),
    .match_epoch     (match_epoch),
    .match_hit       (match_hit),
    .match_tag       (match_tag),
    .release_entries (table_release),
    .allocate        (destage_grant),
    .allocate_slot   (destage_slot),
    .allocate_epoch  (destage_epoch),
    .free_index      (table_free_index),
    .full            (table_full),
    .fill            (fill_valid),
    .fill_index      (fill_index),
    .fill_tag        (fill_tag),
    .epoch_busy      (table_epoch_busy),
    .used            (table_used)
  );

  // --------------------------------------------------------------------------
  // Directory and lookup pipeline
  // --------------------------------------------------------------------------
  directory u_directory (
    .clk           (clk),
    .reset         (core_reset),
    .read_valid    (issue_valid & ~issue_kind[3]),
    .read_set      (issue_set),
    .read_row      (macro_row),
    .write_valid   (write_valid),
    .write_set     (write_set),
    .write_row     (write_row),
    .sweeping      (sweeping),
    .sweep_address (sweep_address)
  );

  set_pipeline u_set_pipeline (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_set         (issue_set),
    .issue_tag         (issue_tag),
    .issue_id          (issue_id),
    .issue_way         (issue_way),
    .issue_epoch       (issue_epoch),
    .issue_index       (issue_index),
    .macro_row         (macro_row),
    .write_valid       (write_valid),
    .write_set         (write_set),
    .write_row         (write_row),
    .current_epoch     (current_epoch),
    .fence_merge       (fence_merge),
    .fence_write       (fence_write),
    .destage_busy      (destage_busy),
    .bitmap_valid      (bitmap_valid),
    .bitmap_set        (bitmap_set),
    .bitmap_epoch      (bitmap_epoch),
    .bitmap_slot       (bitmap_slot),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .command_valid     (command_valid),
    .command_data      (command_data),
    .fill_valid        (fill_valid),
    .fill_index        (fill_index),
    .fill_tag          (fill_tag),
    .event_writeback   (event_writeback),
    .event_copy        (event_copy),
    .event_set_full    (event_set_full),
    .event_completion  (event_completion),
    .event_dropped     (merge_dropped),
    .event_fence       (event_fence),
    .event_fence_epoch (event_fence_epoch),
    .event_host_merged (event_host_merged)
  );

  // --------------------------------------------------------------------------
  // Epochs, bitmaps and destage
  // --------------------------------------------------------------------------
  epoch_control u_epoch_control (
    .clk                   (clk),
    .reset                 (core_reset),
    .action_fence          (action_fence),
    .action_seal           (action_seal),
    .action_seal_epoch     (action_seal_epoch),
    .action_destage_enable (action_destage_enable),
    .fence_grant           (fence_grant),
    .fence_merge           (fence_merge),
    .fence_write           (fence_write),
    .scan_done             (scan_done),
    .destage_busy          (destage_busy),
    .table_epoch_busy      (table_epoch_busy),
    .fence_request         (fence_request),
    .current_epoch         (current_epoch),
    .open_epochs           (open_epochs),
    .fence_pending         (fence_pending),
    .frozen                (frozen),
    .sealed                (sealed),
    .oldest_epoch          (oldest_epoch),
    .destage_enabled       (destage_enabled),
    .scanning              (scanning),
    .retire                (retire)
  );

  epoch_bitmap u_epoch_bitmap (
    .clk           (clk),
    .reset         (core_reset),
    .sweep         (sweeping),
    .sweep_address (sweep_address),
    .request_valid (bitmap_valid),
    .request_set   (bitmap_set),
    .request_epoch (bitmap_epoch),
    .request_slot  (bitmap_slot),
    .read_enable   (bitmap_read_enable),
    .read_epoch    (bitmap_read_epoch),
    .read_word     (bitmap_read_word),
    .read_data     (bitmap_read_data)
  );

  destage_scanner u_destage_scanner (
    .clk           (clk),
    .reset         (core_reset),
    .scanning      (scanning),
    .epoch         (oldest_epoch),
    .retire        (retire),
    .read_enable   (bitmap_read_enable),
    .read_epoch    (bitmap_read_epoch),
    .read_word     (bitmap_read_word),
    .read_data     (bitmap_read_data),
    .request_valid (destage_request),
    .request_slot  (destage_slot),
    .request_epoch (destage_epoch),
    .grant         (destage_grant),
    .done          (scan_done)
  );

  // --------------------------------------------------------------------------
  // Output queues
  // --------------------------------------------------------------------------
  response_queue u_response_queue (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .push      (response_valid),
    .push_data (response_data),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .pop       (response_pop)
  );

  command_queue u_command_queue (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .push      (command_valid),
    .push_data (command_data),
    .dst_valid (dst_valid),
    .dst_ready (dst_ready),
    .dst_data  (dst_data),
    .pop       (command_pop)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  axil_registers #(.ORDER_DEPTH(ORDER_DEPTH)) u_axil_registers (
    .clk                   (clk),
    .axi_clk               (axi_clk),
    .core_reset            (core_reset),
    .axil_reset            (axil_reset),
    .axil_awvalid          (axil_awvalid),
    .axil_awready          (axil_awready),
    .axil_awaddr           (axil_awaddr),
    .axil_wvalid           (axil_wvalid),
    .axil_wready           (axil_wready),
    .axil_wdata            (axil_wdata),
    .axil_wstrb            (axil_wstrb),
    .axil_bvalid           (axil_bvalid),
    .axil_bready           (axil_bready),
    .axil_bresp            (axil_bresp),
    .axil_arvalid          (axil_arvalid),
    .axil_arready          (axil_arready),
    .axil_araddr           (axil_araddr),
    .axil_rvalid           (axil_rvalid),
    .axil_rready           (axil_rready),
    .axil_rdata            (axil_rdata),
    .axil_rresp            (axil_rresp),
    .axil_irq              (axil_irq),
    .current_epoch         (current_epoch),
    .open_epochs           (open_epochs),
    .fence_pending         (fence_pending),
    .initializing          (initializing),
    .destage_enabled       (destage_enabled),
    .frozen                (frozen),
    .sealed                (sealed),
    .oldest_epoch          (oldest_epoch),
    .scanning              (scanning),
    .table_used            (table_used),
    .event_lookup          (event_lookup),
    .event_writeback       (event_writeback),
    .event_write           (event_write),
    .event_read            (event_read),
    .event_copy            (event_copy),
    .event_set_full        (event_set_full),
    .event_destage         (event_destage),
    .event_completion      (event_completion),
    .event_dropped         (intake_dropped | merge_dropped),
    .event_fence           (event_fence),
    .event_fence_epoch     (event_fence_epoch),
    .event_retired         (retire),
    .event_host_merged     (event_host_merged),
    .action_fence          (action_fence),
    .action_seal           (action_seal),
    .action_seal_epoch     (action_seal_epoch),
    .action_destage_enable (action_destage_enable)
  );

  // --------------------------------------------------------------------------
  // Pass-through
  // --------------------------------------------------------------------------
  passthrough u_passthrough (
    .clk       (clk),
    .reset     (dma_reset),
    .scan_en   (scan_en),
    .in_valid  (dma_in_valid),
    .in_data   (dma_in_data),
    .out_valid (dma_out_valid),
    .out_data  (dma_out_data)
  );

endmodule
