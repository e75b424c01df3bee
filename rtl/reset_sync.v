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
    // The multiplexer is a kit cell because synthesis otherwise adds the
    // consensus term, which leaves the pin a path to every register in
    // functional mode.
    wire pin_reset  = ~rst_n;
    wire functional = ~scan_mode;

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (scan_mode),
        .A2 (pin_reset),
        .B1 (functional),
        .B2 (second_stage),
        .Y  (rst)
    );

endmodule
