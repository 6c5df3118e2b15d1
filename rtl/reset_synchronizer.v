// ============================================================================
// reset_synchronizer.v
// Two-stage reset synchronizer
// ============================================================================

module reset_synchronizer (
  input  clk,
  input  reset_n_in,
  output reset_n_out
);

  reg stage1;
  reg stage2;

  // Assertion is synchronous as well as release, because the scan flip-flops
  // behind it have no asynchronous reset. Keep both stages plain flip-flops
  // with nothing between them, so the crossing check sees a two-stage chain.
  always @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset_n_out = stage2;

endmodule
