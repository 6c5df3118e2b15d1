// ============================================================================
// reset_x_tb.v
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  reg          clk;
  reg          rst_n;
  reg          axil_rst_n;
  reg          dma_rst_n;
  reg          axi_clk_en;

  wire         hw_ready;
  wire         hr_ready;
  wire         rsp_valid;
  wire [39:0]  rsp_data;
  wire         dst_valid;
  wire [47:0]  dst_data;
  wire         cpl_ready;
  wire         dma_out_valid;
  wire [575:0] dma_out_data;
  wire         axil_awready;
  wire         axil_wready;
  wire         axil_bvalid;
  wire [1:0]   axil_bresp;
  wire         axil_arready;
  wire         axil_rvalid;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  wire         axil_irq;
  wire [15:0]  scan_out;

  // --------------------------------------------------------------------------
  // Design with idle inputs
  // --------------------------------------------------------------------------
  snapshot_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .dma_rst_n     (dma_rst_n),
    .axi_clk_en    (axi_clk_en),
    .hw_valid      (1'b0),
    .hw_ready      (hw_ready),
    .hw_data       (64'd0),
    .hr_valid      (1'b0),
    .hr_ready      (hr_ready),
    .hr_data       (64'd0),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (1'b1),
    .rsp_data      (rsp_data),
    .dst_valid     (dst_valid),
    .dst_ready     (1'b1),
    .dst_data      (dst_data),
    .cpl_valid     (1'b0),
    .cpl_ready     (cpl_ready),
    .cpl_data      (64'd0),
    .dma_in_valid  (1'b0),
    .dma_in_data   (576'd0),
    .dma_out_valid (dma_out_valid),
    .dma_out_data  (dma_out_data),
    .axil_awvalid  (1'b0),
    .axil_awready  (axil_awready),
    .axil_awaddr   (12'd0),
    .axil_wvalid   (1'b0),
    .axil_wready   (axil_wready),
    .axil_wdata    (32'd0),
    .axil_wstrb    (4'd0),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (1'b1),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (1'b0),
    .axil_arready  (axil_arready),
    .axil_araddr   (12'd0),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (1'b1),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_irq      (axil_irq),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checked outputs
  // --------------------------------------------------------------------------

  // rsp_data and dst_data are 0 while their valid is 0, so they are checked
  // too. dma_out_data is undefined until the first beat and is not checked.
  // scan_out is left out: once the chains are stitched it shows the last
  // flop of each chain, which is defined only in shift mode.
  localparam SIGNALS = 16;

  wire [47:0]    value [0:SIGNALS-1];
  reg  [8*13:1]  name  [0:SIGNALS-1];

  assign value[0]  = hw_ready;
  assign value[1]  = hr_ready;
  assign value[2]  = rsp_valid;
  assign value[3]  = rsp_data;
  assign value[4]  = dst_valid;
  assign value[5]  = dst_data;
  assign value[6]  = cpl_ready;
  assign value[7]  = dma_out_valid;
  assign value[8]  = axil_awready;
  assign value[9]  = axil_wready;
  assign value[10] = axil_bvalid;
  assign value[11] = axil_bresp;
  assign value[12] = axil_arready;
  assign value[13] = axil_rvalid;
  assign value[14] = axil_rresp;
  assign value[15] = axil_irq;

  initial begin
    name[0]  = "hw_ready";
    name[1]  = "hr_ready";
    name[2]  = "rsp_valid";
    name[3]  = "rsp_data";
    name[4]  = "dst_valid";
    name[5]  = "dst_data";
    name[6]  = "cpl_ready";
    name[7]  = "dma_out_valid";
    name[8]  = "axil_awready";
    name[9]  = "axil_wready";
    name[10] = "axil_bvalid";
    name[11] = "axil_bresp";
    name[12] = "axil_arready";
    name[13] = "axil_rvalid";
    name[14] = "axil_rresp";
    name[15] = "axil_irq";
  end

  // --------------------------------------------------------------------------
  // Clock and AXI4-Lite clock enable
  // --------------------------------------------------------------------------
  integer cycle;
  integer checking;
  integer phase;
  integer unknown [0:SIGNALS-1];
  integer first_cycle [0:SIGNALS-1];
  integer first_phase [0:SIGNALS-1];
  reg [47:0] first_value [0:SIGNALS-1];
  integer i;

  initial begin
    clk = 1'b0;
    cycle = 0;
    checking = 0;
    phase = 0;
    axi_clk_en = 1'b0;
    for (i = 0; i < SIGNALS; i = i + 1) begin
      unknown[i] = 0;
      first_cycle[i] = -1;
      first_phase[i] = -1;
    end
    forever begin
      #0.625 clk = 1'b1;
      #0.625 clk = 1'b0;
      cycle = cycle + 1;
      axi_clk_en = ~axi_clk_en;
      if (checking) begin
        for (i = 0; i < SIGNALS; i = i + 1) begin
          if (^value[i] === 1'bx) begin
            unknown[i] = unknown[i] + 1;
            if (first_cycle[i] < 0) begin
              first_cycle[i] = cycle;
              first_phase[i] = phase;
              first_value[i] = value[i];
            end
          end
        end
        if (axil_rvalid === 1'b1 && ^axil_rdata === 1'bx)
          $display("cycle %0d  axil_rdata unknown while axil_rvalid is 1", cycle);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  // Phase 0 asserts all three resets from power-up, phases 1 to 3 each reset
  // alone. Checking starts four cycles after the first release, because the
  // AXI4-Lite reset acts only at the first axi_clk edge after it.
  task wait_cycles(input integer count);
    begin
      repeat (count) @(negedge clk);
    end
  endtask

  integer failed;

  initial begin
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    dma_rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    dma_rst_n = 1'b1;
    wait_cycles(4);
    checking = 1;
    wait_cycles(400);

    phase = 1;
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(400);

    phase = 2;
    axil_rst_n = 1'b0;
    wait_cycles(4);
    axil_rst_n = 1'b1;
    wait_cycles(100);

    phase = 3;
    dma_rst_n = 1'b0;
    wait_cycles(4);
    dma_rst_n = 1'b1;
    wait_cycles(100);

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    failed = 0;
    for (i = 0; i < SIGNALS; i = i + 1) begin
      if (unknown[i] == 0) begin
        $display("%-13s  PASS", name[i]);
      end else begin
        $display("%-13s  FAIL unknown in %0d cycles, first in cycle %0d of phase %0d as %0h",
                 name[i], unknown[i], first_cycle[i], first_phase[i], first_value[i]);
        failed = failed + 1;
      end
    end
    if (failed == 0)
      $display("RESULT PASS %0d outputs defined over %0d cycles", SIGNALS, cycle);
    else
      $display("RESULT FAIL %0d of %0d outputs unknown", failed, SIGNALS);
    $finish;
  end

endmodule
