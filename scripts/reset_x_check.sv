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
    // Unit offered from the first cycle after the resets
    // =========================================================================
    // A whole unit under the default registers: the header, a cost record
    // for every node word, a chroma cost for every chroma-cost word, the
    // chroma and the end record, four to a beat. Only the 4x4 nodes (words
    // 0 to 255) are cheap, so the tree splits down to them.
    localparam NODE_WORDS   = 1729;
    localparam COST_WORDS   = 2041;
    localparam CHROMA_WORDS = 768;
    localparam RECORDS      = 1 + COST_WORDS + CHROMA_WORDS + 1;
    localparam BEATS        = (RECORDS + 3) / 4;
    localparam TREE_LIMIT   = 30000;
    localparam ACK_LIMIT    = 64;
    localparam ENABLE_DELAY = 1000;

    function [63:0] unit_record;
        input integer index;
        integer       word;
        begin
            word = index - 1;
            if (index == 0)
                unit_record = {4'd1, 12'd0, 8'd0, 8'd0, 16'd0, 16'h0100};
            else if (word < 256)
                unit_record = {4'd2, 1'b0, word[10:0], 22'd0, 18'd0, word[7:0]};
            else if (word < NODE_WORDS)
                unit_record = {4'd2, 1'b0, word[10:0], 22'd0, 26'h100_0000};
            else if (word < COST_WORDS)
                unit_record = {4'd3, 1'b0, word[10:0], 22'd0, 26'd40 + word[7:0]};
            else if (word < COST_WORDS + CHROMA_WORDS)
                unit_record = {4'd4, 30'd0, word[9:0], word[9:0], word[9:0]};
            else if (index == RECORDS - 1)
                unit_record = {4'd5, 60'd0};
            else
                unit_record = 64'd0;
        end
    endfunction

    integer beat        = 0;
    integer tree_words  = 0;
    integer chroma_seen = 0;
    reg     enabled     = 1'b0;

    // The beat offered here is taken at the next rising edge if cin_ready is
    // high now.
    always @(negedge clk) begin
        if (rst_n && beat < BEATS) begin
            cin_valid = 1'b1;
            cin_data  = {unit_record(4 * beat + 3), unit_record(4 * beat + 2),
                         unit_record(4 * beat + 1), unit_record(4 * beat)};
        end else begin
            cin_valid = 1'b0;
            cin_data  = {256{1'bx}};
        end
        if (cin_valid && cin_ready === 1'b1)
            beat = beat + 1;
        if (tree_valid === 1'b1)
            tree_words = tree_words + 1;
        if (chroma_valid === 1'b1)
            chroma_seen = chroma_seen + 1;
    end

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

    // Data is judged while its valid is high, because the data registers
    // have no reset and hold unknowns until their first word.
    always @(negedge clk) begin
        if (clk_judged) begin
            if (tree_valid === 1'b1 && $isunknown(tree_data)) begin
                errors = errors + 1;
                if (errors <= SHOWN)
                    $error("RESETX unknown at %0t: tree_data %h", $time, tree_data);
            end
            if (chroma_valid === 1'b1 && $isunknown(chroma_data)) begin
                errors = errors + 1;
                if (errors <= SHOWN)
                    $error("RESETX unknown at %0t: chroma_data %h", $time, chroma_data);
            end
            if (tree_valid === 1'b1 && !enabled) begin
                errors = errors + 1;
                if (errors <= SHOWN)
                    $error("RESETX tree word at %0t before ENABLE was written", $time);
            end
        end
    end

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
            if ($isunknown(reg_ack) || reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
                errors = errors + 1;
                if (errors <= SHOWN)
                    $error("RESETX unknown at %0t: reg_ack %b reg_rdata %h", $time, reg_ack, reg_rdata);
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
    // Both resets are held with the clocks running and released together.
    // The unit is offered from then on. ENABLE is written 1,000 reg_clk
    // cycles later, longer than a decision takes, and the unit must then
    // come out whole.
    initial begin
        repeat (SETTLE) @(posedge reg_clk);
        clk_judged     = 1'b1;
        reg_clk_judged = 1'b1;
        repeat (4) @(posedge reg_clk);

        @(negedge reg_clk);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        repeat (ENABLE_DELAY) @(posedge reg_clk);

        @(negedge reg_clk);
        reg_write = 1'b1;
        reg_addr  = 16'h0010;
        reg_wdata = 32'h0000_0001;
        reg_req   = 1'b1;
        enabled   = 1'b1;
        for (integer i = 0; i < ACK_LIMIT && reg_ack !== 1'b1; i = i + 1)
            @(negedge reg_clk);
        reg_req   = 1'b0;
        reg_write = 1'bx;
        reg_addr  = {16{1'bx}};
        reg_wdata = {32{1'bx}};
        for (integer i = 0; i < ACK_LIMIT && reg_ack !== 1'b0; i = i + 1)
            @(negedge reg_clk);

        fork
            wait (chroma_seen == 192);
            repeat (TREE_LIMIT) @(posedge clk);
        join_any
        repeat (100) @(posedge reg_clk);

        if (chroma_seen != 192 || tree_words == 0) begin
            $error("RESETX FAIL: the unit gave %0d tree words and %0d chroma beats in %0d clk cycles, %0d of %0d beats taken",
                   tree_words, chroma_seen, clk_cycles, beat, BEATS);
        end else if (errors == 0) begin
            $display("RESETX PASS after %0d clk and %0d reg_clk cycles, %0d tree words and %0d chroma beats",
                     clk_cycles, reg_clk_cycles, tree_words, chroma_seen);
        end else begin
            $display("RESETX FAIL with %0d unknown or active outputs", errors);
        end
        $finish;
    end

endmodule
