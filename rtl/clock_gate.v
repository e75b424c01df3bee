// ----------------------------------------------------------------------------
// clock_gate.v    Integrated clock gate wrapper
// ----------------------------------------------------------------------------

module clock_gate (
    input  clk,
    input  enable,
    input  rst,
    input  test_enable,
    output gclk
);

    // A synchronous reset has to reach the flops behind a closed gate, so the
    // reset opens the gate.
    wire gate_enable = enable | rst;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
