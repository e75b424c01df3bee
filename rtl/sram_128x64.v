// ----------------------------------------------------------------------------
// sram_128x64.v    Chroma store, one 128x64 macro
// ----------------------------------------------------------------------------

module sram_128x64 (
    input         clk,
    input         ce,
    input         we,
    input  [6:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
