// ----------------------------------------------------------------------------
// decision_core.v    Node walker, cost lanes and cost banks
// ----------------------------------------------------------------------------

module decision_core #(
    parameter LANES = 4
) (
    input          clk,
    input          rst,
    input          scan_en,

    input          unit_header,
    input  [15:0]  lambda,
    input  [7:0]   ctu_x,
    input  [7:0]   ctu_y,
    input  [12:0]  pic_w,
    input  [12:0]  pic_h,
    input  [23:0]  split_rules,
    input  [647:0] rates,
    input          costs_done,
    output         decision_done,
    output         decision_busy,

    input  [3:0]   ing_wr_valid,
    input  [43:0]  ing_wr_addr,
    input  [127:0] ing_wr_data,

    input          tree_rd_valid,
    input  [10:0]  tree_rd_addr,
    output         tree_rd_data_valid,
    output [31:0]  tree_rd_data,
    input          lookup_valid,
    input  [10:0]  lookup_addr,
    output         lookup_resp_valid,
    output [218:0] lookup_desc,
    output [15:0]  lookup_child_in,
    output         lookup_outside
);

    // ------------------------------------------------------------------------
    // Walker
    // ------------------------------------------------------------------------

    wire [LANES-1:0]    lane_busy;
    wire [LANES-1:0]    lane_slot_freed;
    wire [LANES-1:0]    job_valid;
    wire [10:0]         job_node;
    wire [17:0]         job_reads;
    wire [10:0]         job_chroma_addr;
    wire [175:0]        job_child_addr;
    wire [5:0]          job_legal;
    wire [4:0]          job_flagged;
    wire [143:0]        level_rates;
    wire [8*LANES*(LANES-1)-1:0] bank_order;

    node_walker #(
        .LANES (LANES)
    ) u_node_walker (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .unit_header       (unit_header),
        .lambda            (lambda),
        .ctu_x             (ctu_x),
        .ctu_y             (ctu_y),
        .pic_w             (pic_w),
        .pic_h             (pic_h),
        .split_rules       (split_rules),
        .rates             (rates),
        .costs_done        (costs_done),
        .decision_done     (decision_done),
        .decision_busy     (decision_busy),
        .lane_busy         (lane_busy),
        .lane_slot_freed   (lane_slot_freed),
        .job_valid         (job_valid),
        .job_node          (job_node),
        .job_reads         (job_reads),
        .job_chroma_addr   (job_chroma_addr),
        .job_child_addr    (job_child_addr),
        .job_legal         (job_legal),
        .job_flagged       (job_flagged),
        .level_rates       (level_rates),
        .bank_order        (bank_order),
        .lookup_valid      (lookup_valid),
        .lookup_addr       (lookup_addr),
        .lookup_resp_valid (lookup_resp_valid),
        .lookup_desc       (lookup_desc),
        .lookup_child_in   (lookup_child_in),
        .lookup_outside    (lookup_outside)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [8*LANES-1:0]  lane_read_banks;
    wire [8*LANES-1:0]  lane_write_bank;
    wire [8*LANES-1:0]  lane_grant;
    wire [LANES-1:0]    rd_valid;
    wire [11*LANES-1:0] rd_addr;
    wire [32*LANES-1:0] rd_data;
    wire [LANES-1:0]    wr_valid;
    wire [11*LANES-1:0] wr_addr;
    wire [32*LANES-1:0] wr_data;

    reg  [7:0] write_banks;
    integer n;
    always @(*) begin
        write_banks = 8'd0;
        for (n = 0; n < LANES; n = n + 1) begin
            write_banks = write_banks | lane_write_bank[8*n +: 8];
        end
    end

    // ------------------------------------------------------------------------
    // Bank grant
    // ------------------------------------------------------------------------
    // A lane is granted a bank when it has a read for it and no lane ahead of
    // it in the bank's order has one. Banks taken by parent writes are
    // granted to nobody.

    genvar l;
    genvar b;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_grant
            for (b = 0; b < 8; b = b + 1) begin : g_bank
                reg blocked;
                integer d;
                always @(*) begin
                    blocked = write_banks[b];
                    for (d = 1; d < LANES; d = d + 1) begin
                        blocked = blocked | lane_read_banks[8*((l - d + LANES) % LANES) + b] & bank_order[8*((LANES-1)*l + d - 1) + b];
                    end
                end
                assign lane_grant[8*l + b] = lane_read_banks[8*l + b] & ~blocked;
            end
        end
    endgenerate

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            cost_lane #(
                .LANES (LANES),
                .LANE  (l)
            ) u_cost_lane (
                .clk             (clk),
                .rst             (rst),
                .scan_en         (scan_en),
                .job_valid       (job_valid[l]),
                .job_node        (job_node),
                .job_reads       (job_reads),
                .job_chroma_addr (job_chroma_addr),
                .job_child_addr  (job_child_addr),
                .job_legal       (job_legal),
                .job_flagged     (job_flagged),
                .level_rates     (level_rates),
                .grant           (lane_grant[8*l +: 8]),
                .read_banks      (lane_read_banks[8*l +: 8]),
                .write_bank      (lane_write_bank[8*l +: 8]),
                .slot_freed      (lane_slot_freed[l]),
                .busy            (lane_busy[l]),
                .rd_valid        (rd_valid[l]),
                .rd_addr         (rd_addr[11*l +: 11]),
                .rd_data         (rd_data[32*l +: 32]),
                .wr_valid        (wr_valid[l]),
                .wr_addr         (wr_addr[11*l +: 11]),
                .wr_data         (wr_data[32*l +: 32])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    cost_banks #(
        .LANES (LANES)
    ) u_cost_banks (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .rd_valid           (rd_valid),
        .rd_addr            (rd_addr),
        .rd_data            (rd_data),
        .wr_valid           (wr_valid),
        .wr_addr            (wr_addr),
        .wr_data            (wr_data),
        .ing_wr_valid       (ing_wr_valid),
        .ing_wr_addr        (ing_wr_addr),
        .ing_wr_data        (ing_wr_data),
        .tree_rd_valid      (tree_rd_valid),
        .tree_rd_addr       (tree_rd_addr),
        .tree_rd_data_valid (tree_rd_data_valid),
        .tree_rd_data       (tree_rd_data)
    );

endmodule
