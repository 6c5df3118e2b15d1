// ============================================================================
// intake_arbiter.v
// Request intake, credits and round-robin issue
// ============================================================================

module intake_arbiter #(
  parameter ORDER_DEPTH = 64
) (
  input                    clk,
  input                    reset,
  input                    initializing,

  input                    hw_valid,
  output                   hw_ready,
  input  [63:0]            hw_data,
  input                    hr_valid,
  output                   hr_ready,
  input  [63:0]            hr_data,
  input                    cpl_valid,
  output                   cpl_ready,
  input  [63:0]            cpl_data,

  input                    fence_request,
  output                   fence_grant,
  input                    destage_request,
  input  [11:0]            destage_slot,
  input  [1:0]             destage_epoch,
  output                   destage_grant,
  input                    destage_enabled,

  input                    response_pop,
  input                    command_pop,
  input                    write_busy,
  input                    merge_dropped,

  output [11:0]            match_slot,
  output [1:0]             match_epoch,
  input  [ORDER_DEPTH-1:0] match_hit,
  input  [25:0]            match_tag,
  output [ORDER_DEPTH-1:0] table_release,
  input                    table_full,
  input  [6:0]             table_free_index,

  output                   issue_valid,
  output [4:0]             issue_kind,
  output [7:0]             issue_set,
  output [25:0]            issue_tag,
  output [11:0]            issue_id,
  output [3:0]             issue_way,
  output [1:0]             issue_epoch,
  output [6:0]             issue_index,

  output                   event_lookup,
  output                   event_write,
  output                   event_read,
  output                   event_destage,
  output                   event_dropped
);

  localparam KIND_WRITE      = 0;
  localparam KIND_READ       = 1;
  localparam KIND_COMPLETION = 2;
  localparam KIND_FENCE      = 3;
  localparam KIND_DESTAGE    = 4;

  // --------------------------------------------------------------------------
  // Port buffers
  // --------------------------------------------------------------------------
  reg accepting;

  always @(posedge clk) begin
    if (reset) begin
      accepting <= 1'b0;
    end else begin
      accepting <= ~initializing;
    end
  end

  wire open = accepting & ~reset;

  wire        hw_skid_ready;
  wire        hw_head_valid;
  wire [45:0] hw_head;
  wire        hr_skid_ready;
  wire        hr_head_valid;
  wire [45:0] hr_head;
  wire        cpl_skid_ready;
  wire        cpl_head_valid;
  wire [13:0] cpl_head;
  wire [4:0]  grant;
  wire        completion_load;

  skid_buffer #(.WIDTH(46)) u_hw_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (hw_valid & open),
    .in_ready  (hw_skid_ready),
    .in_data   (hw_data[45:0]),
    .out_valid (hw_head_valid),
    .out_ready (grant[KIND_WRITE]),
    .out_data  (hw_head)
  );

  skid_buffer #(.WIDTH(46)) u_hr_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (hr_valid & open),
    .in_ready  (hr_skid_ready),
    .in_data   (hr_data[45:0]),
    .out_valid (hr_head_valid),
    .out_ready (grant[KIND_READ]),
    .out_data  (hr_head)
  );

  skid_buffer #(.WIDTH(14)) u_cpl_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (cpl_valid & open),
    .in_ready  (cpl_skid_ready),
    .in_data   (cpl_data[13:0]),
    .out_valid (cpl_head_valid),
    .out_ready (completion_load),
    .out_data  (cpl_head)
  );

  assign hw_ready = hw_skid_ready & open;
  assign hr_ready = hr_skid_ready & open;
  assign cpl_ready = cpl_skid_ready & open;

  // --------------------------------------------------------------------------
  // Completion match
  // --------------------------------------------------------------------------

  // The ordering table is searched for the completion at the buffer head and
  // the result is registered here, to keep the search out of the issue path.
  // The entry released by the completion issuing in the same cycle is masked
  // off, so that a duplicate directly behind its original is dropped. No
  // other release can happen while a completion waits here.
  reg                   completion_valid;
  reg [11:0]            completion_slot;
  reg [1:0]             completion_epoch;
  reg [25:0]            completion_tag;
  reg [ORDER_DEPTH-1:0] completion_hit;
  reg                   completion_found;

  wire [ORDER_DEPTH-1:0] match_remaining = match_hit & ~table_release;
  wire completion_matched = destage_enabled & completion_found;
  wire completion_drop = completion_valid & ~completion_matched & ~merge_dropped;
  wire completion_leave = grant[KIND_COMPLETION] | completion_drop;

  assign completion_load = cpl_head_valid & (~completion_valid | completion_leave);
  assign match_slot = cpl_head[11:0];
  assign match_epoch = cpl_head[13:12];

  always @(posedge clk) begin
    if (reset) begin
      completion_valid <= 1'b0;
    end else if (completion_load) begin
      completion_valid <= 1'b1;
    end else if (completion_leave) begin
      completion_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (completion_load) begin
      completion_slot <= cpl_head[11:0];
      completion_epoch <= cpl_head[13:12];
      completion_tag <= match_tag;
      completion_hit <= match_remaining;
      completion_found <= |match_remaining;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  reg [3:0] responses_out;
  reg [3:0] commands_out;

  wire host_issue = grant[KIND_WRITE] | grant[KIND_READ];

  always @(posedge clk) begin
    if (reset) begin
      responses_out <= 4'd0;
      commands_out <= 4'd0;
    end else begin
      responses_out <= responses_out + {3'd0, host_issue} - {3'd0, response_pop};
      commands_out <= commands_out + {3'd0, grant[KIND_DESTAGE]} - {3'd0, command_pop};
    end
  end

  wire response_credit = ~responses_out[3];
  wire command_credit = ~commands_out[3];

  // --------------------------------------------------------------------------
  // Round-robin arbitration
  // --------------------------------------------------------------------------

  // Sources above the last grant come first. The write stage of a
  // write-back owns the directory, so nothing issues in that cycle.
  reg  [4:0] pointer_mask;
  wire [4:0] eligible;

  assign eligible[KIND_WRITE] = hw_head_valid & response_credit;
  assign eligible[KIND_READ] = hr_head_valid & response_credit;
  assign eligible[KIND_COMPLETION] = completion_valid & completion_matched;
  assign eligible[KIND_FENCE] = fence_request;
  assign eligible[KIND_DESTAGE] = destage_request & command_credit & ~table_full;

  wire [4:0] candidates = eligible & {5{accepting & ~write_busy}};
  wire [4:0] upper = candidates & pointer_mask;
  wire [4:0] choice = (|upper) ? upper : candidates;
  wire [4:0] choice_below;

  assign choice_below[0] = 1'b0;
  assign choice_below[1] = choice[0];
  assign choice_below[2] = |choice[1:0];
  assign choice_below[3] = |choice[2:0];
  assign choice_below[4] = |choice[3:0];
  assign grant = choice & ~choice_below;

  wire [4:0] grant_below;

  assign grant_below[0] = 1'b0;
  assign grant_below[1] = grant[0];
  assign grant_below[2] = |grant[1:0];
  assign grant_below[3] = |grant[2:0];
  assign grant_below[4] = |grant[3:0];

  always @(posedge clk) begin
    if (reset) begin
      pointer_mask <= 5'b11111;
    end else if (|grant) begin
      pointer_mask <= grant_below;
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  assign issue_valid = |grant;
  assign issue_kind = grant;
  assign issue_set = (hw_head[7:0] & {8{grant[KIND_WRITE]}})
                   | (hr_head[7:0] & {8{grant[KIND_READ]}})
                   | (completion_slot[11:4] & {8{grant[KIND_COMPLETION]}})
                   | (destage_slot[11:4] & {8{grant[KIND_DESTAGE]}});
  assign issue_tag = (hw_head[33:8] & {26{grant[KIND_WRITE]}})
                   | (hr_head[33:8] & {26{grant[KIND_READ]}})
                   | (completion_tag & {26{grant[KIND_COMPLETION]}});
  assign issue_id = (hw_head[45:34] & {12{grant[KIND_WRITE]}})
                  | (hr_head[45:34] & {12{grant[KIND_READ]}});
  assign issue_way = (completion_slot[3:0] & {4{grant[KIND_COMPLETION]}})
                   | (destage_slot[3:0] & {4{grant[KIND_DESTAGE]}});
  assign issue_epoch = (completion_epoch & {2{grant[KIND_COMPLETION]}})
                     | (destage_epoch & {2{grant[KIND_DESTAGE]}});
  assign issue_index = table_free_index;

  assign fence_grant = grant[KIND_FENCE];
  assign destage_grant = grant[KIND_DESTAGE];
  assign table_release = completion_hit & {ORDER_DEPTH{grant[KIND_COMPLETION]}};

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  assign event_lookup = issue_valid;
  assign event_write = grant[KIND_WRITE];
  assign event_read = grant[KIND_READ];
  assign event_destage = grant[KIND_DESTAGE];
  assign event_dropped = completion_drop;

endmodule
