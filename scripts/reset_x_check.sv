// -----------------------------------------------------------------------------
// reset_x_check.sv : four-state reset check of the control outputs
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_check;

    // =========================================================================
    // Clocks and ports
    // =========================================================================
    reg          clk          = 1'b0;
    reg          reg_clk      = 1'b0;
    reg          rst_n        = 1'b0;
    reg          reg_rst_n    = 1'b0;
    reg          cin_valid    = 1'b0;
    reg  [255:0] cin_data     = {256{1'bx}};
    reg          tree_ready   = 1'b1;
    reg          chroma_ready = 1'b1;
    reg          reg_req      = 1'b0;
    reg          reg_write    = 1'bx;
    reg  [15:0]  reg_addr     = {16{1'bx}};
    reg  [31:0]  reg_wdata    = {32{1'bx}};
    reg          scan_en      = 1'b0;
    reg          scan_mode    = 1'b0;
    reg  [31:0]  scan_in      = {32{1'bx}};

    wire         cin_ready;
    wire         tree_valid;
    wire [63:0]  tree_data;
    wire         chroma_valid;
    wire [127:0] chroma_data;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [31:0]  scan_out;

    always #0.5 clk = ~clk;
    always #5 reg_clk = ~reg_clk;

    sarissa dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .cin_valid    (cin_valid),
        .cin_data     (cin_data),
        .cin_ready    (cin_ready),
        .tree_valid   (tree_valid),
        .tree_data    (tree_data),
        .tree_ready   (tree_ready),
        .chroma_valid (chroma_valid),
        .chroma_data  (chroma_data),
        .chroma_ready (chroma_ready),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // =========================================================================
    // Checks
    // =========================================================================
    // The synchronizer is two flops deep and a reset must be held for two
    // more cycles of its clock before the outputs are judged.
    localparam SETTLE = 4;
    localparam SHOWN  = 10;

    integer clk_cycles     = 0;
    integer reg_clk_cycles = 0;
    integer errors         = 0;
    reg     clk_judged     = 1'b0;
    reg     reg_clk_judged = 1'b0;

    always @(posedge clk) clk_cycles <= clk_cycles + 1;
    always @(posedge reg_clk) reg_clk_cycles <= reg_clk_cycles + 1;

    always @(negedge clk) begin
        if (clk_judged) begin
            if ($isunknown({cin_ready, tree_valid, chroma_valid})) begin
                errors = errors + 1;
                if (errors <= SHOWN)
                    $error("RESETX unknown at %0t: cin_ready %b tree_valid %b chroma_valid %b",
                       $time, cin_ready, tree_valid, chroma_valid);
            end else if (!rst_n && (cin_ready || tree_valid || chroma_valid)) begin
                errors = errors + 1;
                if (errors <= SHOWN)
                    $error("RESETX active in reset at %0t: cin_ready %b tree_valid %b chroma_valid %b",
                       $time, cin_ready, tree_valid, chroma_valid);
            end
        end
    end

    always @(negedge reg_clk) begin
        if (reg_clk_judged) begin
            if ($isunknown(reg_ack)) begin
                errors = errors + 1;
                if (errors <= SHOWN)
                    $error("RESETX unknown at %0t: reg_ack %b", $time, reg_ack);
            end else if (!reg_rst_n && reg_ack) begin
                errors = errors + 1;
                if (errors <= SHOWN)
                    $error("RESETX active in reset at %0t: reg_ack %b", $time, reg_ack);
            end
        end
    end

    // =========================================================================
    // Sequence
    // =========================================================================
    // Both resets are held with the clocks running, then released while the
    // inputs stay idle and the data inputs unknown.
    initial begin
        repeat (SETTLE) @(posedge reg_clk);
        clk_judged     = 1'b1;
        reg_clk_judged = 1'b1;
        repeat (4) @(posedge reg_clk);

        @(negedge reg_clk);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        repeat (100) @(posedge reg_clk);

        if (errors == 0) begin
            $display("RESETX PASS after %0d clk and %0d reg_clk cycles", clk_cycles, reg_clk_cycles);
        end else begin
            $display("RESETX FAIL with %0d unknown or active control outputs", errors);
        end
        $finish;
    end

endmodule
