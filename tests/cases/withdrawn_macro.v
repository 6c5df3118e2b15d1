// ============================================================================
// withdrawn_macro.v
// Netlist holding the withdrawn directory macro
// ============================================================================

module withdrawn_macro (
    input  wire         clk,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    input  wire         write_enable,
    output wire [127:0] read_data
);

    fakeram_256x128 u_macro (
        .clk(clk),
        .addr_in(address),
        .wd_in(write_data),
        .we_in(write_enable),
        .ce_in(1'b1),
        .rd_out(read_data)
    );

endmodule
