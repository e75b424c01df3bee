// ----------------------------------------------------------------------------
// node_walker.v    Level walk, weighted rates, descriptor look-ups
// ----------------------------------------------------------------------------

module node_walker #(
    parameter LANES = 4
) (
    input                    clk,
    input                    rst,
    input                    scan_en,

    input                    unit_header,
    input      [15:0]        lambda,
    input      [7:0]         ctu_x,
    input      [7:0]         ctu_y,
    input      [12:0]        pic_w,
    input      [12:0]        pic_h,
    input      [23:0]        split_rules,
    input      [647:0]       rates,
    input                    costs_done,
    output reg               decision_done,
    output reg               decision_busy,

    input      [LANES-1:0]   lane_busy,
    input      [LANES-1:0]   lane_slot_freed,
    output     [LANES-1:0]   job_valid,
    output     [10:0]        job_node,
    output     [17:0]        job_reads,
    output     [10:0]        job_chroma_addr,
    output     [175:0]       job_child_addr,
    output     [5:0]         job_legal,
    output     [4:0]         job_flagged,
    output reg [143:0]       level_rates,
    output reg [2:0]         phase,

    input                    lookup_valid,
    input      [10:0]        lookup_addr,
    output reg               lookup_resp_valid,
    output     [218:0]       lookup_desc,
    output     [15:0]        lookup_child_in,
    output                   lookup_outside
);

    localparam [10:0] ROOT = 11'd1728;
    localparam [3:0]  NO_LEVEL = 4'd15;

    wire gclk;

    // ------------------------------------------------------------------------
    // Decision state
    // ------------------------------------------------------------------------

    wire decision_end;

    always @(posedge clk) begin
        if (rst) begin
            decision_busy <= 1'b0;
            decision_done <= 1'b0;
        end else begin
            decision_done <= decision_end;
            if (unit_header) begin
                decision_busy <= 1'b1;
            end else if (decision_end) begin
                decision_busy <= 1'b0;
            end
        end
    end

    reg header_seen;
    reg costs_seen;

    always @(posedge gclk) begin
        if (rst) begin
            header_seen <= 1'b0;
            costs_seen <= 1'b0;
        end else begin
            header_seen <= unit_header;
            if (unit_header) begin
                costs_seen <= 1'b0;
            end else if (costs_done & decision_busy) begin
                costs_seen <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Weighted rates
    // ------------------------------------------------------------------------
    // One level of t[L][c] = (lambda * rate[L][c]) >> 4 is made ahead of the
    // level that uses it. The rate index runs through all 54 entries in order.

    wire level_start;

    reg  [5:0]   rate_index;
    reg  [2:0]   rate_left;
    reg          rate_ready;
    reg  [143:0] next_rates;

    reg          mul1_valid;
    reg  [2:0]   mul1_cand;
    reg  [11:0]  mul1_rate;
    reg          mul2_valid;
    reg  [2:0]   mul2_cand;
    reg  [21:0]  mul2_low;
    reg  [21:0]  mul2_high;

    wire         rate_issue = (rate_left != 3'd0) & ~unit_header;
    wire [27:0]  product = {6'd0, mul2_low} + {mul2_high, 6'd0};

    always @(posedge gclk) begin
        if (rst) begin
            rate_left <= 3'd0;
            rate_ready <= 1'b0;
            mul1_valid <= 1'b0;
            mul2_valid <= 1'b0;
        end else begin
            mul1_valid <= rate_issue;
            mul2_valid <= mul1_valid;
            if (unit_header) begin
                rate_left <= 3'd6;
                rate_index <= 6'd0;
                rate_ready <= 1'b0;
            end else if (level_start) begin
                rate_left <= (rate_index == 6'd54) ? 3'd0 : 3'd6;
                rate_ready <= 1'b0;
            end else begin
                if (rate_issue) begin
                    rate_left <= rate_left - 3'd1;
                    rate_index <= rate_index + 6'd1;
                end
                if (mul2_valid & (mul2_cand == 3'd5)) begin
                    rate_ready <= 1'b1;
                end
            end
        end
    end

    always @(posedge gclk) begin
        mul1_cand <= 3'd6 - rate_left;
        mul1_rate <= rates[12*rate_index +: 12];
        mul2_cand <= mul1_cand;
        mul2_low <= lambda * mul1_rate[5:0];
        mul2_high <= lambda * mul1_rate[11:6];
        if (mul2_valid) begin
            next_rates[24*mul2_cand +: 24] <= product[27:4];
        end
        if (level_start) begin
            level_rates <= next_rates;
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor fetch
    // ------------------------------------------------------------------------
    // The ROM has a registered address and a registered output. The fetch runs
    // one node ahead of the descriptor register and stops at a level end, so
    // that the first node of the next level can be held there until the level
    // barrier opens.

    reg  [10:0]  fetch_addr;
    reg          fetch_valid;
    reg  [10:0]  look_addr;
    reg          look_valid;
    reg          frozen;
    reg          all_issued;
    reg  [3:0]   level;
    reg  [2*LANES-1:0] credits;

    wire [218:0] desc;
    wire         look_last = desc[42];
    wire [3:0]   look_level = desc[41:38];

    reg          job_held;
    reg  [10:0]  held_addr;
    reg  [218:0] held_desc;
    reg  [5:0]   held_legal;
    reg  [15:0]  held_child_in;
    reg          held_outside;

    wire lanes_idle = ~|lane_busy;
    assign level_start = frozen & look_valid & ~job_held & lanes_idle & rate_ready & decision_busy;

    wire take = look_valid & (~frozen | level_start);
    wire next_frozen = take ? look_last : frozen;

    wire [10:0] fetch_next = fetch_addr + 11'd1;
    wire        fetch_more = fetch_addr != ROOT;

    function [2:0] lane_of;
        input [10:0] addr;
        begin
            lane_of = addr[2:0] % LANES;
        end
    endfunction

    wire [1:0] fetch_credit = credits[2*lane_of(fetch_next) +: 2];
    wire       fetch_room = ~next_frozen | ~fetch_valid & (~look_valid | take);
    wire       fetch_load = decision_busy & costs_seen & fetch_more & (fetch_credit != 2'd0) & fetch_room;

    always @(posedge gclk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            look_valid <= 1'b0;
            frozen <= 1'b1;
            job_held <= 1'b0;
            all_issued <= 1'b0;
            level <= NO_LEVEL;
        end else if (unit_header) begin
            fetch_addr <= 11'h7ff;
            fetch_valid <= 1'b0;
            look_valid <= 1'b0;
            frozen <= 1'b1;
            job_held <= 1'b0;
            all_issued <= 1'b0;
            level <= NO_LEVEL;
        end else if (decision_busy) begin
            if (fetch_load) begin
                fetch_addr <= fetch_next;
            end
            fetch_valid <= fetch_load;
            look_valid <= fetch_valid | look_valid & ~take;
            look_addr <= fetch_addr;
            frozen <= next_frozen;
            job_held <= take;
            if (job_held & (held_addr == ROOT)) begin
                all_issued <= 1'b1;
            end
            if (level_start) begin
                level <= look_level;
            end
        end else begin
            fetch_addr <= lookup_addr;
            fetch_valid <= lookup_valid;
            look_valid <= fetch_valid;
            look_addr <= fetch_addr;
            job_held <= look_valid;
        end
    end

    node_table u_node_table (
        .clk  (gclk),
        .addr (fetch_addr),
        .desc (desc)
    );

    // ------------------------------------------------------------------------
    // Legality
    // ------------------------------------------------------------------------

    wire [5:0]  look_legal;
    wire [15:0] look_child_in;
    wire        look_outside;

    legality_unit u_legality_unit (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .load        (header_seen),
        .ctu_x       (ctu_x),
        .ctu_y       (ctu_y),
        .pic_w       (pic_w),
        .pic_h       (pic_h),
        .split_rules (split_rules),
        .desc        (desc),
        .outside     (look_outside),
        .legal       (look_legal),
        .child_in    (look_child_in)
    );

    always @(posedge gclk) begin
        held_addr <= look_addr;
        held_desc <= desc;
        held_legal <= look_legal;
        held_child_in <= look_child_in;
        held_outside <= look_outside;
    end

    // ------------------------------------------------------------------------
    // Job offer
    // ------------------------------------------------------------------------
    // A node always goes to lane (bank mod LANES), so that no two lanes write
    // one bank in a cycle. The fetch took a credit of that lane, so the lane
    // has a free slot and the offer is taken at once.

    wire       offer = decision_busy & job_held & ~held_outside;
    wire       drop = decision_busy & job_held & held_outside;
    wire [2:0] held_lane = lane_of(held_addr);

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_offer
            assign job_valid[l] = offer & (held_lane == l);
        end
    endgenerate

    wire [4:0] held_flagged = held_desc[25:21];
    wire       held_chroma = held_desc[26];

    assign job_node = held_addr;
    assign job_chroma_addr = held_desc[37:27];
    assign job_child_addr = held_desc[218:43];
    assign job_legal = held_legal;
    assign job_flagged = held_flagged;
    assign job_reads[0] = held_legal[0];
    assign job_reads[1] = held_chroma & |(held_flagged & held_legal[5:1]);
    assign job_reads[5:2] = {4{held_legal[1]}} & held_child_in[3:0];
    assign job_reads[7:6] = {2{held_legal[2]}} & held_child_in[5:4];
    assign job_reads[9:8] = {2{held_legal[3]}} & held_child_in[7:6];
    assign job_reads[13:10] = {4{held_legal[4]}} & held_child_in[11:8];
    assign job_reads[17:14] = {4{held_legal[5]}} & held_child_in[15:12];

    // ------------------------------------------------------------------------
    // Lane credits
    // ------------------------------------------------------------------------

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_credit
            wire       spend = fetch_load & (lane_of(fetch_next) == l);
            wire       refund = drop & (held_lane == l);
            wire [1:0] count = credits[2*l +: 2];

            always @(posedge gclk) begin
                if (rst) begin
                    credits[2*l +: 2] <= 2'd2;
                end else begin
                    credits[2*l +: 2] <= count - {1'b0, spend} + {1'b0, lane_slot_freed[l]} + {1'b0, refund};
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bank phase
    // ------------------------------------------------------------------------

    always @(posedge gclk) begin
        if (rst) begin
            phase <= 3'd0;
        end else if (phase == LANES - 1) begin
            phase <= 3'd0;
        end else begin
            phase <= phase + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Decision end
    // ------------------------------------------------------------------------

    assign decision_end = decision_busy & all_issued & ~job_held & lanes_idle & ~decision_done;

    // ------------------------------------------------------------------------
    // Look-ups
    // ------------------------------------------------------------------------

    always @(posedge gclk) begin
        if (rst) begin
            lookup_resp_valid <= 1'b0;
        end else begin
            lookup_resp_valid <= ~decision_busy & look_valid;
        end
    end

    assign lookup_desc = held_desc;
    assign lookup_child_in = held_child_in;
    assign lookup_outside = held_outside;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    wire active = unit_header | decision_busy | header_seen | lookup_valid | fetch_valid
                | look_valid | job_held | lookup_resp_valid;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active),
        .rst         (rst),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst && offer && (held_desc[41:38] != level)) $error("node_walker: node %0d of level %0d offered in level %0d", held_addr, held_desc[41:38], level);
        if (!rst && level_start && !lanes_idle) $error("node_walker: level %0d started before the previous level was written", look_level);
        if (!rst && decision_busy && lookup_valid) $error("node_walker: look-up while the decision runs");
    end

endmodule
