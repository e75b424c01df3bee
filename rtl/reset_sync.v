// ----------------------------------------------------------------------------
// reset_sync.v    Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module reset_sync (
    input  clk,
    input  rst_n,
    input  scan_mode,
    output rst
);

    reg first_stage;
    reg second_stage;

    // Both edges of the pin reset are sampled, because the scan flops have no
    // asynchronous reset. The clock must run while the reset is held.
    always @(posedge clk) begin
        first_stage  <= ~rst_n;
        second_stage <= first_stage;
    end

    // Scan bypass
    assign rst = scan_mode ? ~rst_n : second_stage;

endmodule
