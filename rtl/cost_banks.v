// ----------------------------------------------------------------------------
// cost_banks.v    Eight cost banks and their access steering
// ----------------------------------------------------------------------------

module cost_banks #(
    parameter LANES = 4
) (
    input                        clk,
    input                        rst,
    input                        scan_en,

    input      [LANES-1:0]       rd_valid,
    input      [11*LANES-1:0]    rd_addr,
    output reg [32*LANES-1:0]    rd_data,
    input      [LANES-1:0]       wr_valid,
    input      [11*LANES-1:0]    wr_addr,
    input      [32*LANES-1:0]    wr_data,

    input      [3:0]             ing_wr_valid,
    input      [43:0]            ing_wr_addr,
    input      [127:0]           ing_wr_data,

    input                        tree_rd_valid,
    input      [10:0]            tree_rd_addr,
    output reg                   tree_rd_data_valid,
    output reg [31:0]            tree_rd_data
);

    wire gclk;

    // ------------------------------------------------------------------------
    // Tree read station
    // ------------------------------------------------------------------------

    reg        tree_valid;
    reg [10:0] tree_addr;

    always @(posedge gclk) begin
        if (rst) begin
            tree_valid <= 1'b0;
        end else begin
            tree_valid <= tree_rd_valid;
        end
    end

    always @(posedge gclk) begin
        tree_addr <= tree_rd_addr;
    end

    // ------------------------------------------------------------------------
    // Bank steering
    // ------------------------------------------------------------------------
    // Ingress writes, parent writes, lane reads and tree reads never meet on a
    // bank by construction, so each bank takes the OR of its selected sources.

    wire [7:0]   bank_ce;
    wire [7:0]   bank_we;
    wire [255:0] bank_rdata;

    reg  [7:0]   bank_read;
    reg  [255:0] bank_data;

    genvar b;
    genvar s;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [3:0]       ing_hit;
            wire [LANES-1:0] wr_hit;
            wire [LANES-1:0] rd_hit;
            wire             tree_hit = tree_valid & (tree_addr[2:0] == b);

            reg  [7:0]  row;
            reg  [31:0] wdata;
            reg  [4:0]  source_count;

            for (s = 0; s < 4; s = s + 1) begin : g_ingress
                assign ing_hit[s] = ing_wr_valid[s] & (ing_wr_addr[11*s +: 3] == b);
            end
            for (s = 0; s < LANES; s = s + 1) begin : g_lane
                assign wr_hit[s] = wr_valid[s] & (wr_addr[11*s +: 3] == b);
                assign rd_hit[s] = rd_valid[s] & (rd_addr[11*s +: 3] == b);
            end

            integer n;
            always @(*) begin
                row = {8{tree_hit}} & tree_addr[10:3];
                wdata = 32'd0;
                for (n = 0; n < 4; n = n + 1) begin
                    row = row | ({8{ing_hit[n]}} & ing_wr_addr[11*n+3 +: 8]);
                    wdata = wdata | ({32{ing_hit[n]}} & ing_wr_data[32*n +: 32]);
                end
                for (n = 0; n < LANES; n = n + 1) begin
                    row = row | ({8{wr_hit[n]}} & wr_addr[11*n+3 +: 8]) | ({8{rd_hit[n]}} & rd_addr[11*n+3 +: 8]);
                    wdata = wdata | ({32{wr_hit[n]}} & wr_data[32*n +: 32]);
                end
            end

            assign bank_we[b] = |ing_hit | |wr_hit;
            assign bank_ce[b] = bank_we[b] | |rd_hit | tree_hit;

            sram_256x32 u_sram (
                .clk   (gclk),
                .ce    (bank_ce[b]),
                .we    (bank_we[b]),
                .addr  (row),
                .wdata (wdata),
                .rdata (bank_rdata[32*b +: 32])
            );

            // Read data register next to the macro
            always @(posedge gclk) begin
                if (bank_read[b]) begin
                    bank_data[32*b +: 32] <= bank_rdata[32*b +: 32];
                end
            end

            always @(*) begin
                source_count = 5'd0;
                for (n = 0; n < 4; n = n + 1) begin
                    source_count = source_count + ing_hit[n];
                end
                for (n = 0; n < LANES; n = n + 1) begin
                    source_count = source_count + wr_hit[n] + rd_hit[n];
                end
                source_count = source_count + tree_hit;
            end

            always @(posedge clk) begin
                if (!rst) begin
                    assert (source_count <= 5'd1) else $error("cost_banks: %0d accesses to bank %0d in one cycle", source_count, b);
                end
            end
        end
    endgenerate

    always @(posedge gclk) begin
        if (rst) begin
            bank_read <= 8'd0;
        end else begin
            bank_read <= bank_ce & ~bank_we;
        end
    end

    // ------------------------------------------------------------------------
    // Read return stations
    // ------------------------------------------------------------------------
    // Data of a read granted in cycle T reaches its lane in cycle T + 4.

    reg [LANES-1:0] lane_sel1_valid;
    reg [3*LANES-1:0] lane_sel1_bank;
    reg [LANES-1:0] lane_sel2_valid;
    reg [3*LANES-1:0] lane_sel2_bank;
    reg             tree_sel1_valid;
    reg [2:0]       tree_sel1_bank;
    reg             tree_sel2_valid;
    reg [2:0]       tree_sel2_bank;

    integer l;
    integer m;

    always @(posedge gclk) begin
        if (rst) begin
            lane_sel1_valid <= {LANES{1'b0}};
            lane_sel2_valid <= {LANES{1'b0}};
            tree_sel1_valid <= 1'b0;
            tree_sel2_valid <= 1'b0;
            tree_rd_data_valid <= 1'b0;
        end else begin
            lane_sel1_valid <= rd_valid;
            lane_sel2_valid <= lane_sel1_valid;
            tree_sel1_valid <= tree_valid;
            tree_sel2_valid <= tree_sel1_valid;
            tree_rd_data_valid <= tree_sel2_valid;
        end
    end

    always @(posedge gclk) begin
        for (l = 0; l < LANES; l = l + 1) begin
            lane_sel1_bank[3*l +: 3] <= rd_addr[11*l +: 3];
        end
        lane_sel2_bank <= lane_sel1_bank;
        tree_sel1_bank <= tree_addr[2:0];
        tree_sel2_bank <= tree_sel1_bank;
    end

    always @(posedge gclk) begin
        for (m = 0; m < LANES; m = m + 1) begin
            if (lane_sel2_valid[m]) begin
                rd_data[32*m +: 32] <= bank_data[32*lane_sel2_bank[3*m +: 3] +: 32];
            end
        end
        if (tree_sel2_valid) begin
            tree_rd_data <= bank_data[32*tree_sel2_bank +: 32];
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    wire active = |ing_wr_valid | |rd_valid | |wr_valid | tree_rd_valid | tree_valid
                | |lane_sel1_valid | |lane_sel2_valid | tree_sel1_valid | tree_sel2_valid
                | tree_rd_data_valid | |bank_read;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active),
        .rst         (rst),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

endmodule
