// ============================================================================
// passthrough.v
// Two register stages for the host-DMA write bus
// ============================================================================

module passthrough (
  input          clk,
  input          reset,
  input          scan_en,
  input          in_valid,
  input  [575:0] in_data,
  output         out_valid,
  output [575:0] out_data
);

  reg          stage1_valid;
  reg  [575:0] stage1_data;
  reg          stage2_valid;
  reg  [575:0] stage2_data;

  wire         stage1_load;
  wire         stage2_load;
  wire         stage1_clk;
  wire         stage2_clk;

  // Each gate enable is the next state of its valid stage. A beat dropped
  // from stage 1 by reset then never reaches out_data, which must hold the
  // last beat delivered.
  assign stage1_load = in_valid & ~reset;
  assign stage2_load = stage1_valid & ~reset;

  // Valid stages
  always @(posedge clk) begin
    stage1_valid <= stage1_load;
    stage2_valid <= stage2_load;
  end

  // Stage 1 data, west column
  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  // Stage 2 data, east column
  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data  = stage2_data;

endmodule
