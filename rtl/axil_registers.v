// ============================================================================
// axil_registers.v
// AXI4-Lite control registers, counters and interrupt causes
// ============================================================================

module axil_registers #(
  parameter ORDER_DEPTH = 64
) (
  input         clk,
  input         axi_clk,
  input         core_reset,
  input         axil_reset,

  input         axil_awvalid,
  output        axil_awready,
  input  [11:0] axil_awaddr,
  input         axil_wvalid,
  output        axil_wready,
  input  [31:0] axil_wdata,
  input  [3:0]  axil_wstrb,
  output        axil_bvalid,
  input         axil_bready,
  output [1:0]  axil_bresp,
  input         axil_arvalid,
  output        axil_arready,
  input  [11:0] axil_araddr,
  output        axil_rvalid,
  input         axil_rready,
  output [31:0] axil_rdata,
  output [1:0]  axil_rresp,
  output        axil_irq,

  input  [1:0]  current_epoch,
  input  [2:0]  open_epochs,
  input         fence_pending,
  input         initializing,
  input         destage_enabled,
  input  [3:0]  frozen,
  input  [3:0]  sealed,
  input  [1:0]  oldest_epoch,
  input         scanning,
  input  [7:0]  table_used,

  input         event_lookup,
  input         event_writeback,
  input         event_write,
  input         event_read,
  input         event_copy,
  input         event_set_full,
  input         event_destage,
  input         event_completion,
  input         event_dropped,
  input         event_fence,
  input  [1:0]  event_fence_epoch,
  input         event_retired,
  input         event_host_merged,

  output        action_fence,
  output        action_seal,
  output [1:0]  action_seal_epoch,
  output        action_destage_enable
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam [11:0] ADDRESS_CAPABILITY        = 12'h000;
  localparam [11:0] ADDRESS_STATUS            = 12'h004;
  localparam [11:0] ADDRESS_FENCE             = 12'h008;
  localparam [11:0] ADDRESS_SEAL              = 12'h00C;
  localparam [11:0] ADDRESS_DESTAGE_ENABLE    = 12'h010;
  localparam [11:0] ADDRESS_INT_STATUS        = 12'h014;
  localparam [11:0] ADDRESS_INT_ENABLE        = 12'h018;
  localparam [11:0] ADDRESS_RESPONSE_COUNT    = 12'h020;
  localparam [11:0] ADDRESS_FENCE_RESPONSES0  = 12'h030;
  localparam [11:0] ADDRESS_FENCE_RESPONSES1  = 12'h034;
  localparam [11:0] ADDRESS_FENCE_RESPONSES2  = 12'h038;
  localparam [11:0] ADDRESS_FENCE_RESPONSES3  = 12'h03C;
  localparam [11:0] ADDRESS_COUNT_LOOKUPS     = 12'h040;
  localparam [11:0] ADDRESS_COUNT_WRITEBACKS  = 12'h044;
  localparam [11:0] ADDRESS_COUNT_WRITES      = 12'h048;
  localparam [11:0] ADDRESS_COUNT_READS       = 12'h04C;
  localparam [11:0] ADDRESS_COUNT_COPIES      = 12'h050;
  localparam [11:0] ADDRESS_COUNT_SET_FULL    = 12'h054;
  localparam [11:0] ADDRESS_COUNT_DESTAGES    = 12'h058;
  localparam [11:0] ADDRESS_COUNT_COMPLETIONS = 12'h05C;
  localparam [11:0] ADDRESS_COUNT_DROPPED     = 12'h060;
  localparam [11:0] ADDRESS_COUNT_FENCES      = 12'h064;
  localparam [11:0] ADDRESS_COUNT_RETIRED     = 12'h068;

  localparam        COUNTERS                  = 11;
  localparam        EPOCHS                    = 4;

  localparam [7:0]  DEPTH_FIELD               = ORDER_DEPTH[7:0];
  localparam [3:0]  EPOCHS_FIELD              = EPOCHS;

  // --------------------------------------------------------------------------
  // Event counters, clk domain
  // --------------------------------------------------------------------------

  wire [COUNTERS-1:0]    count_events;
  wire [32*COUNTERS-1:0] counts;
  reg  [31:0]            response_count;
  wire [EPOCHS-1:0]      fence_epoch_select;
  wire [32*EPOCHS-1:0]   fence_responses;

  // Ordered as the counter offsets
  assign count_events = {
    event_retired,
    event_fence,
    event_dropped,
    event_completion,
    event_destage,
    event_set_full,
    event_copy,
    event_read,
    event_write,
    event_writeback,
    event_lookup
  };

  genvar i;

  generate
    for (i = 0; i < COUNTERS; i = i + 1) begin : event_counter
      reg [31:0] count;

      always @(posedge clk) begin
        if (core_reset)
          count <= 32'd0;
        else if (count_events[i])
          count <= count + 32'd1;
      end

      assign counts[32*i +: 32] = count;
    end
  endgenerate

  // Host lookups merged
  always @(posedge clk) begin
    if (core_reset)
      response_count <= 32'd0;
    else if (event_host_merged)
      response_count <= response_count + 32'd1;
  end

  // Response count at each fence
  assign fence_epoch_select = 4'b0001 << event_fence_epoch;

  generate
    for (i = 0; i < EPOCHS; i = i + 1) begin : fence_snapshot
      reg [31:0] responses;

      always @(posedge clk) begin
        if (core_reset)
          responses <= 32'd0;
        else if (event_fence & fence_epoch_select[i])
          responses <= response_count;
      end

      assign fence_responses[32*i +: 32] = responses;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Actions, axi_clk to clk
  // --------------------------------------------------------------------------

  // Each request is a level held for exactly one axi_clk cycle, and clk turns
  // its rising edge into one pulse. The previous-level registers have no
  // reset, because a core reset under a held request would otherwise clear
  // them and fire the action a second time.
  reg        fence_request;
  reg        seal_request;
  reg        destage_request;
  reg        clear_request;
  reg  [1:0] seal_epoch;
  reg  [3:0] clear_mask;

  reg        fence_request_previous;
  reg        seal_request_previous;
  reg        destage_request_previous;
  reg        clear_request_previous;

  wire       clear_pulse;

  always @(posedge clk) begin
    fence_request_previous   <= fence_request;
    seal_request_previous    <= seal_request;
    destage_request_previous <= destage_request;
    clear_request_previous   <= clear_request;
  end

  assign action_fence          = fence_request & ~fence_request_previous;
  assign action_seal           = seal_request & ~seal_request_previous;
  assign action_seal_epoch     = seal_epoch;
  assign action_destage_enable = destage_request & ~destage_request_previous;
  assign clear_pulse           = clear_request & ~clear_request_previous;

  // --------------------------------------------------------------------------
  // Interrupt causes, clk domain
  // --------------------------------------------------------------------------

  reg  [3:0] interrupt_status;
  reg  [3:0] interrupt_enable;
  wire [3:0] interrupt_causes;
  wire [3:0] interrupt_clear;

  assign interrupt_causes = {event_fence, event_set_full, event_dropped, event_retired};
  assign interrupt_clear  = {4{clear_pulse}} & clear_mask;

  // A cause raised in the cycle of its clear stays set
  always @(posedge clk) begin
    if (core_reset)
      interrupt_status <= 4'd0;
    else
      interrupt_status <= (interrupt_status & ~interrupt_clear) | interrupt_causes;
  end

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------

  // Values kept on clk are sampled straight into the axi_clk read register.
  // axi_clk is clk gated, so this is a single-cycle path of 1.25 ns from the
  // clk edge between two axi_clk edges, and needs no synchronizer.
  wire [31:0] capability;
  wire [31:0] status;
  reg  [31:0] read_value;
  reg         read_unmapped;

  assign capability = {20'd0, EPOCHS_FIELD, DEPTH_FIELD};

  assign status = {
    table_used,
    5'd0,
    scanning,
    oldest_epoch,
    sealed,
    frozen,
    destage_enabled,
    initializing,
    fence_pending,
    open_epochs,
    current_epoch
  };

  always @* begin
    read_value    = 32'd0;
    read_unmapped = 1'b0;
    case (axil_araddr)
      ADDRESS_CAPABILITY        : read_value = capability;
      ADDRESS_STATUS            : read_value = status;
      ADDRESS_FENCE             : read_value = 32'd0;
      ADDRESS_SEAL              : read_value = 32'd0;
      ADDRESS_DESTAGE_ENABLE    : read_value = 32'd0;
      ADDRESS_INT_STATUS        : read_value = {28'd0, interrupt_status};
      ADDRESS_INT_ENABLE        : read_value = {28'd0, interrupt_enable};
      ADDRESS_RESPONSE_COUNT    : read_value = response_count;
      ADDRESS_FENCE_RESPONSES0  : read_value = fence_responses[32*0 +: 32];
      ADDRESS_FENCE_RESPONSES1  : read_value = fence_responses[32*1 +: 32];
      ADDRESS_FENCE_RESPONSES2  : read_value = fence_responses[32*2 +: 32];
      ADDRESS_FENCE_RESPONSES3  : read_value = fence_responses[32*3 +: 32];
      ADDRESS_COUNT_LOOKUPS     : read_value = counts[32*0 +: 32];
      ADDRESS_COUNT_WRITEBACKS  : read_value = counts[32*1 +: 32];
      ADDRESS_COUNT_WRITES      : read_value = counts[32*2 +: 32];
      ADDRESS_COUNT_READS       : read_value = counts[32*3 +: 32];
      ADDRESS_COUNT_COPIES      : read_value = counts[32*4 +: 32];
      ADDRESS_COUNT_SET_FULL    : read_value = counts[32*5 +: 32];
      ADDRESS_COUNT_DESTAGES    : read_value = counts[32*6 +: 32];
      ADDRESS_COUNT_COMPLETIONS : read_value = counts[32*7 +: 32];
      ADDRESS_COUNT_DROPPED     : read_value = counts[32*8 +: 32];
      ADDRESS_COUNT_FENCES      : read_value = counts[32*9 +: 32];
      ADDRESS_COUNT_RETIRED     : read_value = counts[32*10 +: 32];
      default                   : read_unmapped = 1'b1;
    endcase
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  // SLVERR by register
  reg write_refused;

  always @* begin
    case (axil_awaddr)
      ADDRESS_FENCE          : write_refused = fence_pending | initializing;
      ADDRESS_SEAL           : write_refused = ~frozen[axil_wdata[1:0]] | sealed[axil_wdata[1:0]] | initializing;
      ADDRESS_DESTAGE_ENABLE : write_refused = initializing;
      ADDRESS_INT_STATUS     : write_refused = 1'b0;
      ADDRESS_INT_ENABLE     : write_refused = 1'b0;
      default                : write_refused = 1'b1;
    endcase
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite slave, axi_clk domain
  // --------------------------------------------------------------------------

  reg         write_ready;
  reg         write_response;
  reg         write_error;
  reg         read_response;
  reg         read_error;
  reg  [31:0] read_data;
  reg         interrupt;

  wire        slave_idle;
  wire        take_read;
  wire        take_write;
  wire        write_accepted;

  // One transfer at a time
  assign slave_idle = ~write_ready & ~write_response & ~read_response;

  // Handshakes
  assign take_read      = axil_arvalid & axil_arready;
  assign take_write     = axil_awvalid & axil_wvalid & axil_awready;
  assign write_accepted = take_write & ~write_refused;

  // Transfer state and requests
  // A read presented together with a write is taken first, so it returns the
  // value from before the write.
  always @(posedge axi_clk) begin
    if (axil_reset) begin
      write_ready      <= 1'b0;
      write_response   <= 1'b0;
      read_response    <= 1'b0;
      fence_request    <= 1'b0;
      seal_request     <= 1'b0;
      destage_request  <= 1'b0;
      clear_request    <= 1'b0;
      interrupt_enable <= 4'd0;
      interrupt        <= 1'b0;
      write_error      <= 1'b0;
      read_error       <= 1'b0;
    end else begin
      write_ready <= slave_idle & ~axil_arvalid & axil_awvalid & axil_wvalid;

      if (take_write)
        write_response <= 1'b1;
      else if (axil_bready)
        write_response <= 1'b0;

      if (take_read)
        read_response <= 1'b1;
      else if (axil_rready)
        read_response <= 1'b0;

      fence_request   <= write_accepted & (axil_awaddr == ADDRESS_FENCE);
      seal_request    <= write_accepted & (axil_awaddr == ADDRESS_SEAL);
      destage_request <= write_accepted & (axil_awaddr == ADDRESS_DESTAGE_ENABLE) & axil_wdata[0];
      clear_request   <= write_accepted & (axil_awaddr == ADDRESS_INT_STATUS);

      if (write_accepted & (axil_awaddr == ADDRESS_INT_ENABLE))
        interrupt_enable <= axil_wdata[3:0];

      interrupt <= |(interrupt_status & interrupt_enable);

      if (take_read)
        read_error <= read_unmapped;

      if (take_write)
        write_error <= write_refused;
    end
  end

  // Response data and request arguments
  always @(posedge axi_clk) begin
    if (take_read)
      read_data <= read_value;

    if (write_accepted & (axil_awaddr == ADDRESS_SEAL))
      seal_epoch <= axil_wdata[1:0];

    if (write_accepted & (axil_awaddr == ADDRESS_INT_STATUS))
      clear_mask <= axil_wdata[3:0];
  end

  // Outputs
  // Every ready and valid and the interrupt are held at 0 by axil_reset
  // itself, from its first cycle rather than from the next axi_clk edge.
  assign axil_awready = write_ready & ~axil_reset;
  assign axil_wready  = write_ready & ~axil_reset;
  assign axil_bvalid  = write_response & ~axil_reset;
  assign axil_bresp   = {write_error, 1'b0};
  assign axil_arready = slave_idle & ~axil_reset;
  assign axil_rvalid  = read_response & ~axil_reset;
  assign axil_rdata   = read_data;
  assign axil_rresp   = {read_error, 1'b0};
  assign axil_irq     = interrupt & ~axil_reset;

endmodule
