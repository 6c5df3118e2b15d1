// ============================================================================
// epoch_control.v
// Current and frozen epochs, fence, seal and retirement
// ============================================================================

module epoch_control (
  input        clk,
  input        reset,

  input        action_fence,
  input        action_seal,
  input  [1:0] action_seal_epoch,
  input        action_destage_enable,

  input        fence_grant,
  input        fence_merge,
  input        fence_write,
  input        scan_done,
  input        destage_busy,
  input  [3:0] table_epoch_busy,

  output       fence_request,
  output [1:0] current_epoch,
  output [2:0] open_epochs,
  output       fence_pending,
  output [3:0] frozen,
  output [3:0] sealed,
  output [1:0] oldest_epoch,
  output       destage_enabled,
  output       scanning,
  output       retire
);

  reg       fence_waiting;
  reg       fence_in_flight;
  reg [1:0] current;
  reg [1:0] freezing;
  reg [1:0] oldest;
  reg [2:0] open_count;
  reg [3:0] frozen_flags;
  reg [3:0] sealed_flags;
  reg       enabled;

  // --------------------------------------------------------------------------
  // Scan and retirement of the oldest frozen epoch
  // --------------------------------------------------------------------------
  assign scanning = frozen_flags[oldest] & sealed_flags[oldest] & enabled;
  assign retire = scanning & scan_done & ~destage_busy & ~table_epoch_busy[oldest];

  wire [3:0] oldest_flag = 4'd1 << oldest;
  wire [3:0] freezing_flag = 4'd1 << freezing;
  wire [3:0] seal_flag = 4'd1 << action_seal_epoch;

  // --------------------------------------------------------------------------
  // Fence
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (reset) begin
      fence_waiting <= 1'b0;
      fence_in_flight <= 1'b0;
    end else begin
      if (action_fence) begin
        fence_waiting <= 1'b1;
      end else if (fence_grant) begin
        fence_waiting <= 1'b0;
      end
      if (fence_grant) begin
        fence_in_flight <= 1'b1;
      end else if (fence_merge) begin
        fence_in_flight <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Epochs
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (reset) begin
      current <= 2'd0;
      freezing <= 2'd0;
      oldest <= 2'd0;
      open_count <= 3'd1;
    end else begin
      if (fence_merge) begin
        current <= current + 2'd1;
        freezing <= current;
      end
      if (retire) begin
        oldest <= oldest + 2'd1;
      end
      open_count <= open_count + {2'd0, fence_merge} - {2'd0, retire};
    end
  end

  // Frozen from the write stage of the fence, when sealing becomes legal
  always @(posedge clk) begin
    if (reset) begin
      frozen_flags <= 4'd0;
      sealed_flags <= 4'd0;
      enabled <= 1'b0;
    end else begin
      frozen_flags <= (frozen_flags | (freezing_flag & {4{fence_write}})) & ~(oldest_flag & {4{retire}});
      sealed_flags <= (sealed_flags | (seal_flag & frozen_flags & {4{action_seal}})) & ~(oldest_flag & {4{retire}});
      if (action_destage_enable) begin
        enabled <= 1'b1;
      end
    end
  end

  assign fence_request = fence_waiting & ~open_count[2];
  assign current_epoch = current;
  assign open_epochs = open_count;
  assign fence_pending = fence_waiting | fence_in_flight;
  assign frozen = frozen_flags;
  assign sealed = sealed_flags;
  assign oldest_epoch = oldest;
  assign destage_enabled = enabled;

endmodule
