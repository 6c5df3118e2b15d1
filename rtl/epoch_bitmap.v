// ============================================================================
// epoch_bitmap.v
// Dirty-slot bitmaps of the four epochs
// ============================================================================

module epoch_bitmap (
  input         clk,
  input         reset,

  input         sweep,
  input  [6:0]  sweep_address,

  input         request_valid,
  input         request_set,
  input  [1:0]  request_epoch,
  input  [11:0] request_slot,

  input         read_enable,
  input  [1:0]  read_epoch,
  input  [5:0]  read_word,
  output [63:0] read_data
);

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------
  reg        write_enable0;
  reg        write_enable1;
  reg [6:0]  write_address;
  reg [63:0] write_data;
  reg [63:0] write_mask;
  reg        read_select;

  wire [63:0] slot_bit = 64'd1 << request_slot[5:0];

  always @(posedge clk) begin
    if (reset) begin
      write_enable0 <= 1'b0;
      write_enable1 <= 1'b0;
    end else begin
      write_enable0 <= sweep | (request_valid & ~request_epoch[1]);
      write_enable1 <= sweep | (request_valid & request_epoch[1]);
    end
  end

  always @(posedge clk) begin
    write_address <= sweep ? sweep_address : {request_epoch[0], request_slot[11:6]};
    write_mask <= slot_bit | {64{sweep}};
    write_data <= slot_bit & {64{request_set & ~sweep}};
    read_select <= read_epoch[1];
  end

  // --------------------------------------------------------------------------
  // Macros, epochs 2m and 2m+1 in macro m
  // --------------------------------------------------------------------------
  wire [63:0] read_data0;
  wire [63:0] read_data1;

  bitmap_sram u_sram0 (
    .clk           (clk),
    .read_enable   (read_enable & ~read_epoch[1]),
    .read_address  ({read_epoch[0], read_word}),
    .read_data     (read_data0),
    .write_enable  (write_enable0),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  bitmap_sram u_sram1 (
    .clk           (clk),
    .read_enable   (read_enable & read_epoch[1]),
    .read_address  ({read_epoch[0], read_word}),
    .read_data     (read_data1),
    .write_enable  (write_enable1),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  assign read_data = read_select ? read_data1 : read_data0;

endmodule
