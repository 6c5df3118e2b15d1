// ============================================================================
// directory.v
// Directory macros, access selection and initialization sweep
// ============================================================================

module directory (
  input          clk,
  input          reset,

  input          read_valid,
  input  [7:0]   read_set,
  output [511:0] read_row,

  input          write_valid,
  input  [7:0]   write_set,
  input  [511:0] write_row,

  output         sweeping,
  output [6:0]   sweep_address
);

  // --------------------------------------------------------------------------
  // Initialization sweep
  // --------------------------------------------------------------------------
  reg       sweep_active;
  reg [7:0] sweep_count;

  always @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_count <= 8'd0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  wire sweep_write = sweep_active & ~reset;

  assign sweeping = sweep_active;
  assign sweep_address = sweep_count[6:0];

  // --------------------------------------------------------------------------
  // Access selection
  // --------------------------------------------------------------------------

  // A write-back owns its issue slot, so a read and a write never meet here.
  wire         chip_enable  = sweep_write | write_valid | read_valid;
  wire         write_enable = sweep_write | write_valid;
  wire [7:0]   address      = sweep_write ? sweep_count : (write_valid ? write_set : read_set);
  wire [511:0] write_data   = write_row & {512{~sweep_active}};

  // --------------------------------------------------------------------------
  // Banks, ways 2k and 2k+1 in bank k
  // --------------------------------------------------------------------------
  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : bank
      directory_sram u_sram (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data[64*k +: 64]),
        .read_data    (read_row[64*k +: 64])
      );
    end
  endgenerate

endmodule
