// ============================================================================
// skid_buffer.v
// Two-entry input buffer with registered ready
// ============================================================================

module skid_buffer #(
  parameter WIDTH = 64
) (
  input              clk,
  input              reset,

  input              in_valid,
  output             in_ready,
  input  [WIDTH-1:0] in_data,

  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  reg             head_valid;
  reg [WIDTH-1:0] head_data;
  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;

  wire take = in_valid & ~spare_valid;
  wire head_free = ~head_valid | out_ready;

  // Control
  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | take;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // Data, qualified by the valid bits
  always @(posedge clk) begin
    if (head_free) begin
      head_data <= spare_valid ? spare_data : in_data;
    end
    if (~spare_valid) begin
      spare_data <= in_data;
    end
  end

  assign in_ready = ~spare_valid;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
