// ----------------------------------------------------------------------------
// west_gate_check.sv    West port gates open only on an accepted record
// ----------------------------------------------------------------------------

module west_gate_check (
    input        clk,
    input        rst,
    input        accept,
    input [15:0] group_clk,
    input        stamp_clk
);

    // Every rising edge of a port group's gated clock must come from a clk
    // edge that accepts a record or resets the port. The edges are counted
    // apart, so an extra edge shows even where the data it loads is never
    // read, as with a gate left open.
    integer expected = 0;
    integer edges [0:16];
    integer g;

    initial begin
        for (g = 0; g < 17; g = g + 1) begin
            edges[g] = 0;
        end
    end

    always @(posedge clk) begin
        if (accept | rst) begin
            expected <= expected + 1;
        end
    end

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_count
            always @(posedge group_clk[k]) begin
                edges[k] <= edges[k] + 1;
            end
        end
    endgenerate

    always @(posedge stamp_clk) begin
        edges[16] <= edges[16] + 1;
    end

    final begin
        integer wrong;
        wrong = 0;
        for (g = 0; g < 17; g = g + 1) begin
            if (edges[g] != expected) begin
                $display("GATES FAIL west port gate %0d: %0d clock edges, %0d accepts and reset cycles", g, edges[g], expected);
                wrong = wrong + 1;
            end
        end
        if (wrong == 0) begin
            $display("GATES PASS 17 west port gates, %0d clock edges each, all on accepts and reset cycles", expected);
        end
    end

endmodule

bind record_ingress west_gate_check u_west_gate_check (
    .clk       (clk),
    .rst       (rst),
    .accept    (accept),
    .group_clk ({g_port[15].group_clk, g_port[14].group_clk, g_port[13].group_clk, g_port[12].group_clk,
                 g_port[11].group_clk, g_port[10].group_clk, g_port[9].group_clk, g_port[8].group_clk,
                 g_port[7].group_clk, g_port[6].group_clk, g_port[5].group_clk, g_port[4].group_clk,
                 g_port[3].group_clk, g_port[2].group_clk, g_port[1].group_clk, g_port[0].group_clk}),
    .stamp_clk (stamp_clk)
);
