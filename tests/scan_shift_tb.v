// ============================================================================
// scan_shift_tb.v
// Scan shift flush through all sixteen chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam WINDOW = 256;
  localparam MAX_CYCLES = 8192;

  reg          clk;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------
  snapshot_engine dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axil_rst_n    (1'b1),
    .dma_rst_n     (1'b1),
    .axi_clk_en    (1'b0),
    .hw_valid      (1'b0),
    .hw_ready      (),
    .hw_data       (64'd0),
    .hr_valid      (1'b0),
    .hr_ready      (),
    .hr_data       (64'd0),
    .rsp_valid     (),
    .rsp_ready     (1'b1),
    .rsp_data      (),
    .dst_valid     (),
    .dst_ready     (1'b1),
    .dst_data      (),
    .cpl_valid     (1'b0),
    .cpl_ready     (),
    .cpl_data      (64'd0),
    .dma_in_valid  (1'b0),
    .dma_in_data   (576'd0),
    .dma_out_valid (),
    .dma_out_data  (),
    .axil_awvalid  (1'b0),
    .axil_awready  (),
    .axil_awaddr   (12'd0),
    .axil_wvalid   (1'b0),
    .axil_wready   (),
    .axil_wdata    (32'd0),
    .axil_wstrb    (4'd0),
    .axil_bvalid   (),
    .axil_bready   (1'b1),
    .axil_bresp    (),
    .axil_arvalid  (1'b0),
    .axil_arready  (),
    .axil_araddr   (12'd0),
    .axil_rvalid   (),
    .axil_rready   (1'b1),
    .axil_rdata    (),
    .axil_rresp    (),
    .axil_irq      (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------
  reg [16:0] chain_table [0:CHAINS-1];
  reg [15:0] length [0:CHAINS-1];
  reg        inversion [0:CHAINS-1];
  integer    longest;
  integer    chain;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      chain_table[chain] = 17'bx;
    $readmemh("chains.hex", chain_table);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^chain_table[chain] === 1'bx || chain_table[chain][15:0] == 0) begin
        $display("RESULT FAIL no length for chain %0d in chains.hex", chain);
        $finish;
      end
      length[chain] = chain_table[chain][15:0];
      inversion[chain] = chain_table[chain][16];
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (longest + WINDOW > MAX_CYCLES) begin
      $display("RESULT FAIL chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // One 12-bit maximal LFSR for each chain, seeded apart. Any 12 consecutive
  // bits occur once in 4095, so a window of 256 bits has one alignment only.
  reg [11:0] lfsr [0:CHAINS-1];
  reg [15:0] sent [0:MAX_CYCLES-1];

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lfsr[chain] = 12'd1 + 12'd251 * chain;
  end

  task advance;
    integer k;
    begin
      for (k = 0; k < CHAINS; k = k + 1)
        lfsr[k] = {lfsr[k][10:0], lfsr[k][11] ^ lfsr[k][5] ^ lfsr[k][3] ^ lfsr[k][0]};
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // After the edge ending cycle c, flop n of a chain holds the bit sent in
  // cycle c - n + 1, so scan_out shows the bit sent in cycle c - length + 1.
  integer cycle;
  integer total;
  integer errors [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer failed;
  integer k;
  reg     expected;

  initial begin
    clk = 1'b0;
    scan_in = 16'd0;
    #1;
    total = longest + WINDOW;
    for (k = 0; k < CHAINS; k = k + 1) begin
      errors[k] = 0;
      inverted[k] = 0;
      first_error[k] = -1;
    end

    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      for (k = 0; k < CHAINS; k = k + 1)
        scan_in[k] = lfsr[k][11];
      sent[cycle] = scan_in;
      advance;
      #4 clk = 1'b1;
      #5 clk = 1'b0;
      for (k = 0; k < CHAINS; k = k + 1) begin
        if (cycle >= length[k] - 1 && cycle < length[k] - 1 + WINDOW) begin
          expected = sent[cycle - length[k] + 1][k] ^ inversion[k];
          if (scan_out[k] !== expected) begin
            errors[k] = errors[k] + 1;
            if (first_error[k] < 0)
              first_error[k] = cycle;
          end
          if (scan_out[k] === ~expected)
            inverted[k] = inverted[k] + 1;
        end
      end
      #1;
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    failed = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (errors[k] == 0)
        $display("chain %2d  length %4d  inversion %0d  PASS", k, length[k], inversion[k]);
      else if (inverted[k] == WINDOW)
        $display("chain %2d  length %4d  inversion %0d  FAIL output inverted", k, length[k], inversion[k]);
      else
        $display("chain %2d  length %4d  inversion %0d  FAIL %0d of %0d bits wrong, first in cycle %0d",
                 k, length[k], inversion[k], errors[k], WINDOW, first_error[k]);
      if (errors[k] != 0)
        failed = failed + 1;
    end
    if (failed == 0)
      $display("RESULT PASS %0d chains, %0d cycles at 10 ns", CHAINS, total);
    else
      $display("RESULT FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
