// ============================================================================
// command_queue.v
// Destage command FIFO with output register
// ============================================================================

module command_queue (
  input         clk,
  input         reset,
  input         scan_en,

  input         push,
  input  [47:0] push_data,

  output        dst_valid,
  input         dst_ready,
  output [47:0] dst_data,
  output        pop
);

  // Eight entries: the output register and seven behind it
  localparam STORE = 7;

  reg        out_valid;
  reg [47:0] out_data;
  reg [2:0]  head;
  reg [2:0]  tail;
  reg [2:0]  count;

  wire [48*STORE-1:0] store_data;

  assign pop = dst_valid & dst_ready;

  wire out_free = ~out_valid | pop;
  wire stored = (count != 3'd0);
  wire store_push = push & (stored | ~out_free);
  wire store_pop = out_free & stored;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  genvar entry;

  generate
    for (entry = 0; entry < STORE; entry = entry + 1) begin : store
      localparam [2:0] NUMBER = entry;
      reg  [47:0] data;
      wire        entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (store_push & (tail == NUMBER)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign store_data[48*entry +: 48] = data;
    end
  endgenerate

  wire [47:0] store_head = store_data[48*head +: 48];

  // --------------------------------------------------------------------------
  // Pointers and output register
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= 48'd0;
      head <= 3'd0;
      tail <= 3'd0;
      count <= 3'd0;
    end else begin
      if (out_free) begin
        if (stored) begin
          out_valid <= 1'b1;
          out_data <= store_head;
        end else if (push) begin
          out_valid <= 1'b1;
          out_data <= push_data;
        end else begin
          out_valid <= 1'b0;
          out_data <= 48'd0;
        end
      end
      if (store_pop) begin
        head <= (head == STORE - 1) ? 3'd0 : head + 3'd1;
      end
      if (store_push) begin
        tail <= (tail == STORE - 1) ? 3'd0 : tail + 3'd1;
      end
      count <= count + {2'd0, store_push} - {2'd0, store_pop};
    end
  end

  // Outputs are held at 0 from the first cycle of a core reset
  assign dst_valid = out_valid & ~reset;
  assign dst_data = out_data & {48{~reset}};

endmodule
