// ============================================================================
// destage_scanner.v
// Bitmap walk of the oldest sealed epoch
// ============================================================================

module destage_scanner (
  input         clk,
  input         reset,

  input         scanning,
  input  [1:0]  epoch,
  input         retire,

  output        read_enable,
  output [1:0]  read_epoch,
  output [5:0]  read_word,
  input  [63:0] read_data,

  output        request_valid,
  output [11:0] request_slot,
  output [1:0]  request_epoch,
  input         grant,

  output        done
);

  reg  [6:0]  word;
  reg         reading;
  reg  [5:0]  pending_word;
  reg  [63:0] pending;
  reg         request;
  reg  [11:0] slot;

  genvar bit_index;
  integer index;

  // --------------------------------------------------------------------------
  // Lowest pending bit
  // --------------------------------------------------------------------------
  wire [63:0] pending_below;
  wire [7:0]  group_any;
  wire [7:0]  group_below;

  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : group
      assign group_any[bit_index] = |pending[8*bit_index +: 8];
      if (bit_index == 0) begin : first
        assign group_below[bit_index] = 1'b0;
      end else begin : later
        assign group_below[bit_index] = |group_any[bit_index-1:0];
      end
    end
  endgenerate

  generate
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : below
      if (bit_index % 8 == 0) begin : lead
        assign pending_below[bit_index] = group_below[bit_index/8];
      end else begin : follow
        assign pending_below[bit_index] = group_below[bit_index/8] | (|pending[bit_index-1:(bit_index/8)*8]);
      end
    end
  endgenerate

  wire [63:0] lowest = pending & ~pending_below;
  wire        pending_any = |group_any;

  reg [5:0] lowest_number;

  always @(*) begin
    lowest_number = 6'd0;
    for (index = 0; index < 64; index = index + 1) begin
      lowest_number = lowest_number | (index[5:0] & {6{lowest[index]}});
    end
  end

  // --------------------------------------------------------------------------
  // Word reads and destage requests
  // --------------------------------------------------------------------------
  wire take = pending_any & (~request | grant);

  assign read_enable = scanning & ~reading & ~word[6] & ~pending_any;
  assign done = word[6] & ~reading & ~pending_any & ~request;

  always @(posedge clk) begin
    if (reset | retire | ~scanning) begin
      word <= 7'd0;
      reading <= 1'b0;
      pending <= 64'd0;
      request <= 1'b0;
    end else begin
      reading <= read_enable;
      if (read_enable) begin
        word <= word + 7'd1;
      end
      if (reading) begin
        pending <= read_data;
      end else if (take) begin
        pending <= pending & ~lowest;
      end
      if (take) begin
        request <= 1'b1;
      end else if (grant) begin
        request <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (read_enable) begin
      pending_word <= word[5:0];
    end
    if (take) begin
      slot <= {pending_word, lowest_number};
    end
  end

  assign read_epoch = epoch;
  assign read_word = word[5:0];
  assign request_valid = request;
  assign request_slot = slot;
  assign request_epoch = epoch;

endmodule
