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
    output reg [8*LANES*(LANES-1)-1:0] bank_order,

    input                    lookup_valid,
    input      [10:0]        lookup_addr,
    output reg               lookup_resp_valid,
    output     [218:0]       lookup_desc,
    output     [15:0]        lookup_child_in,
    output                   lookup_outside
);

    localparam [10:0] ROOT = 11'd1728;
    localparam [3:0]  NO_LEVEL = 4'd15;
    localparam integer LAST_LANE = LANES - 1;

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
    reg  [111:0] mul2_parts;
    reg          mul3_valid;
    reg  [2:0]   mul3_cand;
    reg  [27:0]  mul3_low;
    reg  [27:0]  mul3_high;

    // The sums are written as prefix trees so that their depth stays
    // logarithmic whatever structure synthesis would pick.
    function [27:0] prefix_sum;
        input [27:0] a;
        input [27:0] b;
        reg   [27:0] propagate_bits;
        reg   [27:0] group_generate;
        reg   [27:0] group_propagate;
        reg   [27:0] next_generate;
        reg   [27:0] next_propagate;
        integer      span;
        integer      n;
        begin
            propagate_bits = a ^ b;
            group_generate = a & b;
            group_propagate = propagate_bits;
            for (span = 1; span < 28; span = span * 2) begin
                next_generate = group_generate;
                next_propagate = group_propagate;
                for (n = 0; n < 28; n = n + 1) begin
                    if ((n & span) != 0) begin
                        next_generate[n] = group_generate[n] | group_propagate[n] & group_generate[(n & ~(2 * span - 1)) + span - 1];
                        next_propagate[n] = group_propagate[n] & group_propagate[(n & ~(2 * span - 1)) + span - 1];
                    end
                end
                group_generate = next_generate;
                group_propagate = next_propagate;
            end
            prefix_sum = propagate_bits ^ {group_generate[26:0], 1'b0};
        end
    endfunction

    // lambda times a 3-bit digit of the rate
    function [27:0] digit_product;
        input [15:0] factor;
        input [2:0]  digit;
        reg   [27:0] row0;
        reg   [27:0] row1;
        reg   [27:0] row2;
        begin
            row0 = {12'd0, factor & {16{digit[0]}}};
            row1 = {11'd0, factor & {16{digit[1]}}, 1'b0};
            row2 = {10'd0, factor & {16{digit[2]}}, 2'b00};
            digit_product = prefix_sum(prefix_sum(row0, row1), row2);
        end
    endfunction

    wire         rate_issue = (rate_left != 3'd0) & ~unit_header;
    wire [767:0] rate_words = {120'd0, rates};
    wire [27:0]  product = prefix_sum(mul3_low, {mul3_high[21:0], 6'd0});

    always @(posedge gclk) begin
        if (rst) begin
            rate_left <= 3'd0;
            rate_ready <= 1'b0;
            mul1_valid <= 1'b0;
            mul2_valid <= 1'b0;
            mul3_valid <= 1'b0;
        end else begin
            mul1_valid <= rate_issue;
            mul2_valid <= mul1_valid;
            mul3_valid <= mul2_valid;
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
                if (mul3_valid & (mul3_cand == 3'd5)) begin
                    rate_ready <= 1'b1;
                end
            end
        end
    end

    // The product is built over three stages from four 16 x 3 parts.
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_part
            always @(posedge gclk) begin
                mul2_parts[28*p +: 28] <= digit_product(lambda, mul1_rate[3*p +: 3]);
            end
        end
    endgenerate

    always @(posedge gclk) begin
        mul1_cand <= 3'd6 - rate_left;
        mul1_rate <= rate_words[12*rate_index +: 12];
        mul2_cand <= mul1_cand;
        mul3_cand <= mul2_cand;
        mul3_low <= prefix_sum(mul2_parts[27:0], {mul2_parts[52:28], 3'd0});
        mul3_high <= prefix_sum(mul2_parts[83:56], {mul2_parts[108:84], 3'd0});
        if (level_start) begin
            level_rates <= next_rates;
        end
    end

    // Each candidate's rate is written through its own constant select. A
    // part-select on the left with a variable start is lowered to a shift by
    // a negative amount, which Verilator evaluates wrongly in the flattened
    // netlist that the mutation runs simulate.
    genvar c;
    generate
        for (c = 0; c < 6; c = c + 1) begin : g_next_rate
            always @(posedge gclk) begin
                if (mul3_valid & (mul3_cand == c)) begin
                    next_rates[24*c +: 24] <= product[27:4];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Descriptor fetch
    // ------------------------------------------------------------------------
    // A node always goes to lane (bank mod LANES), so that no two lanes write
    // one bank in a cycle. Each lane has its own pointer through the node
    // addresses, and every cycle one lane with a free slot fetches its next
    // node. A node of the next level comes back unused, and its lane waits
    // there until the level barrier opens.

    reg  [10:0]        fetch_addr;
    reg                fetch_valid;
    reg  [2:0]         fetch_lane;
    reg  [10:0]        look_addr;
    reg                look_valid;
    reg  [2:0]         look_lane;
    reg  [3:0]         level;
    reg  [11*LANES-1:0] pointers;
    reg  [LANES-1:0]   level_done;
    reg  [2*LANES-1:0] credits;
    reg  [2:0]         turn;

    wire [218:0] desc;
    wire [3:0]   look_level = desc[41:38];
    wire         look_early = decision_busy & look_valid & (look_level != level);
    wire         take = look_valid & ~look_early;

    reg          job_held;
    reg  [10:0]  held_addr;
    reg  [2:0]   held_lane;
    reg  [218:0] held_desc;
    reg  [5:0]   held_legal;
    reg  [15:0]  held_child_in;
    reg          held_outside;

    // Distance from a lane's node address to its next one
    function [3:0] step_of;
        input integer lane;
        input [2:0]   offset;
        integer       i;
        begin
            step_of = 4'd8;
            for (i = 7; i >= 1; i = i - 1) begin
                if ((({29'd0, offset} + i) % 8) % LANES == lane) begin
                    step_of = i[3:0];
                end
            end
        end
    endfunction

    wire             lanes_idle = ~|lane_busy;
    wire             pipe_empty = ~fetch_valid & ~look_valid & ~job_held;
    wire [LANES-1:0] lane_more;
    wire [LANES-1:0] lane_ready;
    wire [LANES-1:0] fetch_pick;

    assign level_start = decision_busy & costs_seen & rate_ready & (level != 4'd8)
                       & (&(level_done | ~lane_more)) & pipe_empty & lanes_idle;

    // A slot freed in the last cycle counts at once, one cycle ahead of the
    // credit register.
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_ready
            assign lane_more[l] = pointers[11*l +: 11] <= ROOT;
            assign lane_ready[l] = lane_more[l] & ~level_done[l] & ~(look_early & (look_lane == l))
                                 & ((credits[2*l +: 2] != 2'd0) | lane_slot_freed[l]);
        end
    endgenerate

    // Rotating priority among ready lanes
    reg  [2:0] pick_lane;
    reg        pick_any;
    integer    r;
    integer    candidate;
    always @(*) begin
        pick_lane = 3'd0;
        pick_any = 1'b0;
        for (r = LANES - 1; r >= 0; r = r - 1) begin
            candidate = ({29'd0, turn} + r) % LANES;
            if (lane_ready[candidate]) begin
                pick_lane = candidate[2:0];
                pick_any = 1'b1;
            end
        end
    end

    wire fetch_load = decision_busy & costs_seen & (level != NO_LEVEL) & pick_any;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_pick
            assign fetch_pick[l] = fetch_load & (pick_lane == l);
        end
    endgenerate

    always @(posedge gclk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            look_valid <= 1'b0;
            job_held <= 1'b0;
            level <= NO_LEVEL;
            turn <= 3'd0;
        end else if (unit_header) begin
            fetch_valid <= 1'b0;
            look_valid <= 1'b0;
            job_held <= 1'b0;
            level <= NO_LEVEL;
        end else if (decision_busy) begin
            fetch_valid <= fetch_load;
            fetch_addr <= pointers[11*pick_lane +: 11];
            fetch_lane <= pick_lane;
            look_valid <= fetch_valid;
            look_addr <= fetch_addr;
            look_lane <= fetch_lane;
            job_held <= take;
            if (fetch_load) begin
                turn <= ({29'd0, pick_lane} == LAST_LANE) ? 3'd0 : pick_lane + 3'd1;
            end
            if (level_start) begin
                level <= level + 4'd1;
            end
        end else begin
            fetch_addr <= lookup_addr;
            fetch_valid <= lookup_valid;
            look_valid <= fetch_valid;
            look_addr <= fetch_addr;
            job_held <= look_valid;
        end
    end

    // Lane pointers
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_pointer
            wire [10:0] pointer = pointers[11*l +: 11];

            always @(posedge gclk) begin
                if (rst | unit_header) begin
                    pointers[11*l +: 11] <= l;
                    level_done[l] <= 1'b1;
                end else if (level_start) begin
                    level_done[l] <= 1'b0;
                end else if (look_early & (look_lane == l)) begin
                    if (~level_done[l]) begin
                        pointers[11*l +: 11] <= look_addr;
                    end
                    level_done[l] <= 1'b1;
                end else if (fetch_pick[l]) begin
                    pointers[11*l +: 11] <= pointer + {7'd0, step_of(l, pointer[2:0])};
                end
            end
        end
    endgenerate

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
        held_lane <= look_lane;
        held_desc <= desc;
        held_legal <= look_legal;
        held_child_in <= look_child_in;
        held_outside <= look_outside;
    end

    // ------------------------------------------------------------------------
    // Job offer
    // ------------------------------------------------------------------------
    // The fetch took a credit of the lane, so the lane has a free slot and
    // takes the offer at once.

    wire offer = decision_busy & job_held & ~held_outside;
    wire drop = decision_busy & job_held & held_outside;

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
            wire       spend = fetch_pick[l];
            wire       dropped = drop & (held_lane == l);
            wire       returned = look_early & (look_lane == l);
            wire [1:0] count = credits[2*l +: 2];

            always @(posedge gclk) begin
                if (rst) begin
                    credits[2*l +: 2] <= 2'd2;
                end else begin
                    credits[2*l +: 2] <= count - {1'b0, spend} + {1'b0, lane_slot_freed[l]} + {1'b0, dropped} + {1'b0, returned};
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bank order
    // ------------------------------------------------------------------------
    // Bank b starts its priority order at lane (b + phase) mod LANES, and the
    // order turns every cycle. Bit 8 * ((LANES - 1) * l + d - 1) + b is set
    // when the lane d places before lane l comes ahead of it for bank b. The
    // bits are kept in registers so that the grant is a few gates deep.

    reg  [2:0] phase;
    wire [2:0] phase_next = ({29'd0, phase} == LAST_LANE) ? 3'd0 : phase + 3'd1;

    function order_bit;
        input integer lane;
        input integer distance;
        input integer bank;
        input [2:0]   phase_now;
        integer       owner;
        begin
            owner = (bank + {29'd0, phase_now}) % LANES;
            order_bit = ((lane - owner + LANES) % LANES) >= distance;
        end
    endfunction

    integer ol;
    integer od;
    integer ob;
    always @(posedge gclk) begin
        if (rst) begin
            phase <= 3'd0;
            bank_order <= {8*LANES*(LANES-1){1'b0}};
        end else begin
            phase <= phase_next;
            for (ol = 0; ol < LANES; ol = ol + 1) begin
                for (od = 1; od < LANES; od = od + 1) begin
                    for (ob = 0; ob < 8; ob = ob + 1) begin
                        bank_order[8*((LANES-1)*ol + od - 1) + ob] <= order_bit(ol, od, ob, phase_next);
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decision end
    // ------------------------------------------------------------------------

    assign decision_end = decision_busy & (level == 4'd8) & ~|lane_more & pipe_empty & lanes_idle & ~decision_done;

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
        if (!rst) begin
            assert (!offer || (held_desc[41:38] == level)) else $error("node_walker: node %0d of level %0d offered in level %0d", held_addr, held_desc[41:38], level);
            assert (!level_start || lanes_idle) else $error("node_walker: level %0d started before the previous level was written", look_level);
            assert (!decision_busy || !lookup_valid) else $error("node_walker: look-up while the decision runs");
        end
    end

endmodule
