// ----------------------------------------------------------------------------
// cost_lane.v    Child reads, accumulate, compare-select, parent write
// ----------------------------------------------------------------------------

module cost_lane #(
    parameter LANES = 4,
    parameter LANE  = 0
) (
    input                clk,
    input                rst,
    input                scan_en,

    input                job_valid,
    input      [10:0]    job_node,
    input      [17:0]    job_reads,
    input      [10:0]    job_chroma_addr,
    input      [175:0]   job_child_addr,
    input      [5:0]     job_legal,
    input      [4:0]     job_flagged,
    input      [143:0]   level_rates,
    input      [7:0]     grant,
    output reg [7:0]     read_banks,
    output reg [7:0]     write_bank,
    output reg           slot_freed,
    output               busy,

    output reg           rd_valid,
    output reg [10:0]    rd_addr,
    input      [31:0]    rd_data,
    output reg           wr_valid,
    output reg [10:0]    wr_addr,
    output reg [31:0]    wr_data
);

    localparam [25:0] MAX_COST = 26'h3ff_ffff;

    wire gclk;

    // ------------------------------------------------------------------------
    // Job slots
    // ------------------------------------------------------------------------
    // Read k of a slot: 0 own word, 1 chroma-cost word, 2 + j child slot j.

    reg  [17:0]  pend0;
    reg  [17:0]  pend1;
    reg  [197:0] addr0;
    reg  [197:0] addr1;
    reg  [5:0]   legal0;
    reg  [5:0]   legal1;
    reg  [4:0]   flagged0;
    reg  [4:0]   flagged1;
    reg          older1;
    reg  [1:0]   slot_ending;

    // A job goes to a slot whose reads have all been added up, and whose sums
    // are being compared at most. The walker returns a slot's credit three
    // cycles after its last read and the fetch takes four cycles, so such a
    // slot always exists.
    wire slot0_in_flight;
    wire slot1_in_flight;
    wire empty0 = ~|pend0;
    wire empty1 = ~|pend1;
    wire ready0 = empty0 & ~slot0_in_flight;
    wire ready1 = empty1 & ~slot1_in_flight;
    wire load0  = job_valid & ready0;
    wire load1  = job_valid & ~ready0;

    // ------------------------------------------------------------------------
    // Read pick
    // ------------------------------------------------------------------------
    // Each slot picks its first read in a granted bank, and the older slot
    // goes first.

    wire [17:0] elig0;
    wire [17:0] elig1;

    genvar k;
    generate
        for (k = 0; k < 18; k = k + 1) begin : g_elig
            assign elig0[k] = pend0[k] & grant[addr0[11*k +: 3]];
            assign elig1[k] = pend1[k] & grant[addr1[11*k +: 3]];
        end
    endgenerate

    // Lowest set bit, from a prefix OR of the bits below it
    function [17:0] lowest;
        input [17:0] bits;
        reg   [17:0] below;
        integer      span;
        begin
            below = {bits[16:0], 1'b0};
            for (span = 1; span < 18; span = span * 2) begin
                below = below | (below << span);
            end
            lowest = bits & ~below;
        end
    endfunction

    wire [17:0] first0 = lowest(elig0);
    wire [17:0] first1 = lowest(elig1);
    wire        any0 = |elig0;
    wire        any1 = |elig1;
    wire        take1 = any1 & (older1 | ~any0);
    wire        fire = any0 | any1;
    wire [17:0] pick0 = {18{~take1}} & first0;
    wire [17:0] pick1 = {18{take1}} & first1;

    reg  [10:0] slot0_addr;
    reg  [10:0] slot1_addr;
    integer i;
    always @(*) begin
        slot0_addr = 11'd0;
        slot1_addr = 11'd0;
        for (i = 0; i < 18; i = i + 1) begin
            slot0_addr = slot0_addr | ({11{first0[i]}} & addr0[11*i +: 11]);
            slot1_addr = slot1_addr | ({11{first1[i]}} & addr1[11*i +: 11]);
        end
    end

    // Read targets
    function [5:0] target_of;
        input [17:0] read;
        input [4:0]  chroma;
        begin
            target_of[0] = read[0];
            target_of[1] = read[1] & chroma[0] | (|read[5:2]);
            target_of[2] = read[1] & chroma[1] | (|read[7:6]);
            target_of[3] = read[1] & chroma[2] | (|read[9:8]);
            target_of[4] = read[1] & chroma[3] | (|read[13:10]);
            target_of[5] = read[1] & chroma[4] | (|read[17:14]);
        end
    endfunction

    wire [5:0]  slot0_target = target_of(first0, flagged0 & legal0[5:1]);
    wire [5:0]  slot1_target = target_of(first1, flagged1 & legal1[5:1]);
    wire        slot0_last = ~|(pend0 & ~first0);
    wire        slot1_last = ~|(pend1 & ~first1);

    wire [10:0] pick_addr = take1 ? slot1_addr : slot0_addr;
    wire [5:0]  pick_target = take1 ? slot1_target : slot0_target;
    wire        pick_last = take1 ? slot1_last : slot0_last;
    wire [10:0] pick_node = take1 ? addr1[10:0] : addr0[10:0];
    wire [5:0]  pick_legal = take1 ? legal1 : legal0;
    wire [4:0]  pick_flagged = take1 ? flagged1 : flagged0;

    // ------------------------------------------------------------------------
    // Slot update
    // ------------------------------------------------------------------------
    // The bank requests for the next cycle are taken before this cycle's
    // pick, which keeps the pick off the request path. A bank granted for a
    // read that has just left is lost for one cycle.

    wire [197:0] job_addr = {job_child_addr, job_chroma_addr, job_node};

    function [7:0] bank_mask;
        input [17:0]  reads;
        input [197:0] addrs;
        integer       r;
        begin
            bank_mask = 8'd0;
            for (r = 0; r < 18; r = r + 1) begin
                bank_mask = bank_mask | ({8{reads[r]}} & (8'd1 << addrs[11*r +: 3]));
            end
        end
    endfunction

    wire [7:0] banks_next = bank_mask(pend0, addr0)
                          | bank_mask(pend1, addr1)
                          | ({8{job_valid}} & bank_mask(job_reads, job_addr));

    always @(posedge gclk) begin
        if (rst) begin
            pend0 <= 18'd0;
            pend1 <= 18'd0;
            older1 <= 1'b0;
            slot_ending <= 2'd0;
            slot_freed <= 1'b0;
            read_banks <= 8'd0;
        end else begin
            read_banks <= banks_next;
            if (load0) begin
                pend0 <= job_reads;
            end else begin
                pend0 <= pend0 & ~pick0;
            end
            if (load1) begin
                pend1 <= job_reads;
            end else begin
                pend1 <= pend1 & ~pick1;
            end
            if (load0) begin
                older1 <= ~empty1;
            end else if (load1) begin
                older1 <= 1'b0;
            end
            slot_ending <= {slot_ending[0], fire & pick_last};
            slot_freed <= slot_ending[1];
        end
    end

    // Station gates of the two slots
    wire slot0_clk;
    wire slot1_clk;

    clock_gate u_slot0_gate (
        .clk         (gclk),
        .enable      (load0),
        .rst         (rst),
        .test_enable (scan_en),
        .gclk        (slot0_clk)
    );

    clock_gate u_slot1_gate (
        .clk         (gclk),
        .enable      (load1),
        .rst         (rst),
        .test_enable (scan_en),
        .gclk        (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        addr0 <= job_addr;
        legal0 <= job_legal;
        flagged0 <= job_flagged;
    end

    always @(posedge slot1_clk) begin
        addr1 <= job_addr;
        legal1 <= job_legal;
        flagged1 <= job_flagged;
    end

    // ------------------------------------------------------------------------
    // Address station and read tags
    // ------------------------------------------------------------------------
    // Read data returns four cycles after the grant, in issue order, so the
    // tags of a read simply travel behind it. The data takes one more
    // station at the lane, a copy for each slot's adders, which keeps the
    // wire from the banks off the adder path.

    reg        tag1_slot;
    reg        tag1_last;
    reg [5:0]  tag1_target;
    reg [21:0] tag1_meta;
    reg        tag2_valid;
    reg        tag2_slot;
    reg        tag2_last;
    reg [5:0]  tag2_target;
    reg [21:0] tag2_meta;
    reg        tag3_valid;
    reg        tag3_slot;
    reg        tag3_last;
    reg [5:0]  tag3_target;
    reg [21:0] tag3_meta;
    reg        tag4_valid;
    reg        tag4_slot;
    reg        tag4_last;
    reg [5:0]  tag4_target;
    reg [21:0] tag4_meta;
    reg        tag5_valid;
    reg        tag5_slot;
    reg        tag5_last;
    reg [5:0]  tag5_target;
    reg [21:0] tag5_meta;

    assign slot0_in_flight = rd_valid & ~tag1_slot | tag2_valid & ~tag2_slot | tag3_valid & ~tag3_slot
                           | tag4_valid & ~tag4_slot | tag5_valid & ~tag5_slot;
    assign slot1_in_flight = rd_valid & tag1_slot | tag2_valid & tag2_slot | tag3_valid & tag3_slot
                           | tag4_valid & tag4_slot | tag5_valid & tag5_slot;

    always @(posedge gclk) begin
        if (rst) begin
            rd_valid <= 1'b0;
            tag2_valid <= 1'b0;
            tag3_valid <= 1'b0;
            tag4_valid <= 1'b0;
            tag5_valid <= 1'b0;
        end else begin
            rd_valid <= fire;
            tag2_valid <= rd_valid;
            tag3_valid <= tag2_valid;
            tag4_valid <= tag3_valid;
            tag5_valid <= tag4_valid;
        end
    end

    always @(posedge gclk) begin
        rd_addr <= pick_addr;
        tag1_slot <= take1;
        tag1_last <= pick_last;
        tag1_target <= pick_target;
        tag1_meta <= {pick_flagged, pick_legal, pick_node};
        tag2_slot <= tag1_slot;
        tag2_last <= tag1_last;
        tag2_target <= tag1_target;
        tag2_meta <= tag1_meta;
        tag3_slot <= tag2_slot;
        tag3_last <= tag2_last;
        tag3_target <= tag2_target;
        tag3_meta <= tag2_meta;
        tag4_slot <= tag3_slot;
        tag4_last <= tag3_last;
        tag4_target <= tag3_target;
        tag4_meta <= tag3_meta;
        tag5_slot <= tag4_slot;
        tag5_last <= tag4_last;
        tag5_target <= tag4_target;
        tag5_meta <= tag4_meta;
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------
    // Each slot has its own sums and adders, so that the slot select stays off
    // the carry path. A job starts its sums at the weighted rates of its
    // level. The slot keeps its sums until they have been compared.

    reg  [155:0] acc0;
    reg  [155:0] acc1;
    reg  [25:0]  read_cost0;
    reg  [25:0]  read_cost1;

    always @(posedge gclk) begin
        read_cost0 <= rd_data[25:0];
        read_cost1 <= rd_data[25:0];
    end

    wire [155:0] acc0_next;
    wire [155:0] acc1_next;
    wire [155:0] start_sums;

    // The adders and compares are written as prefix and binary trees so
    // that their depth stays logarithmic whatever structure synthesis picks.
    function [25:0] sat_add;
        input [25:0] a;
        input [25:0] b;
        reg   [25:0] generate_bits;
        reg   [25:0] propagate_bits;
        reg   [25:0] group_generate;
        reg   [25:0] group_propagate;
        reg   [25:0] next_generate;
        reg   [25:0] next_propagate;
        reg   [25:0] sum;
        integer      span;
        integer      n;
        begin
            generate_bits = a & b;
            propagate_bits = a ^ b;
            group_generate = generate_bits;
            group_propagate = propagate_bits;
            for (span = 1; span < 26; span = span * 2) begin
                next_generate = group_generate;
                next_propagate = group_propagate;
                for (n = 0; n < 26; n = n + 1) begin
                    if ((n & span) != 0) begin
                        next_generate[n] = group_generate[n] | group_propagate[n] & group_generate[(n & ~(2 * span - 1)) + span - 1];
                        next_propagate[n] = group_propagate[n] & group_propagate[(n & ~(2 * span - 1)) + span - 1];
                    end
                end
                group_generate = next_generate;
                group_propagate = next_propagate;
            end
            sum = propagate_bits ^ {group_generate[24:0], 1'b0};
            sat_add = group_generate[25] ? MAX_COST : sum;
        end
    endfunction

    function less_than;
        input [26:0] a;
        input [26:0] b;
        reg   [31:0] lower;
        reg   [31:0] equal;
        integer      width;
        integer      n;
        begin
            lower = {5'd0, ~a & b};
            equal = {5'b11111, ~(a ^ b)};
            for (width = 16; width >= 1; width = width / 2) begin
                for (n = 0; n < width; n = n + 1) begin
                    lower[n] = lower[2 * n + 1] | equal[2 * n + 1] & lower[2 * n];
                    equal[n] = equal[2 * n + 1] & equal[2 * n];
                end
            end
            less_than = lower[0];
        end
    endfunction

    genvar c;
    generate
        for (c = 0; c < 6; c = c + 1) begin : g_acc
            assign acc0_next[26*c +: 26] = sat_add(acc0[26*c +: 26], read_cost0);
            assign acc1_next[26*c +: 26] = sat_add(acc1[26*c +: 26], read_cost1);
            assign start_sums[26*c +: 26] = {2'b00, level_rates[24*c +: 24]};
        end
    endgenerate

    reg        done_valid;
    reg        done_slot;
    reg [21:0] done_meta;

    always @(posedge gclk) begin
        if (rst) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= tag5_valid & tag5_last;
        end
    end

    // A read adds to the candidates it targets and leaves the others.
    generate
        for (c = 0; c < 6; c = c + 1) begin : g_sum
            wire add0 = tag5_valid & ~tag5_slot & tag5_target[c];
            wire add1 = tag5_valid & tag5_slot & tag5_target[c];

            always @(posedge gclk) begin
                if (load0) begin
                    acc0[26*c +: 26] <= start_sums[26*c +: 26];
                end else if (add0) begin
                    acc0[26*c +: 26] <= acc0_next[26*c +: 26];
                end
                if (load1) begin
                    acc1[26*c +: 26] <= start_sums[26*c +: 26];
                end else if (add1) begin
                    acc1[26*c +: 26] <= acc1_next[26*c +: 26];
                end
            end
        end
    endgenerate

    always @(posedge gclk) begin
        done_slot <= tag5_slot;
        done_meta <= tag5_meta;
    end

    // ------------------------------------------------------------------------
    // Compare, pairs
    // ------------------------------------------------------------------------
    // The key is a legal bit above the cost, so an illegal candidate never
    // wins against a saturated legal one.

    wire [5:0]   done_legal = done_meta[16:11];
    wire [161:0] key;

    generate
        for (c = 0; c < 6; c = c + 1) begin : g_key
            wire [25:0] sum = done_slot ? acc1[26*c +: 26] : acc0[26*c +: 26];
            wire [25:0] cost = done_legal[c] ? sum : MAX_COST;
            assign key[27*c +: 27] = {~done_legal[c], cost};
        end
    endgenerate

    wire [26:0] key_ns   = key[26:0];
    wire [26:0] key_qt   = key[53:27];
    wire [26:0] key_bth  = key[80:54];
    wire [26:0] key_btv  = key[107:81];
    wire [26:0] key_eqth = key[134:108];
    wire [26:0] key_eqtv = key[161:135];

    wire pair0_high = less_than(key_qt, key_ns);
    wire pair1_high = less_than(key_btv, key_bth);
    wire pair2_high = less_than(key_eqtv, key_eqth);

    reg        pair_valid;
    reg [26:0] pair0_key;
    reg [26:0] pair1_key;
    reg [26:0] pair2_key;
    reg        pair0_code;
    reg        pair1_code;
    reg        pair2_code;
    reg [15:0] pair_meta;

    always @(posedge gclk) begin
        if (rst) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= done_valid;
        end
    end

    always @(posedge gclk) begin
        pair0_key <= pair0_high ? key_qt : key_ns;
        pair1_key <= pair1_high ? key_btv : key_bth;
        pair2_key <= pair2_high ? key_eqtv : key_eqth;
        pair0_code <= pair0_high;
        pair1_code <= pair1_high;
        pair2_code <= pair2_high;
        pair_meta <= {done_meta[21:17], done_meta[10:0]};
    end

    // ------------------------------------------------------------------------
    // Compare, final
    // ------------------------------------------------------------------------
    // Ties go to the lower candidate, and the pairs are already in that order.

    wire pick_pair0 = ~less_than(pair1_key, pair0_key) & ~less_than(pair2_key, pair0_key);
    wire pick_pair1 = ~pick_pair0 & ~less_than(pair2_key, pair1_key);

    reg [2:0]  best_code;
    reg [25:0] best_cost;
    always @(*) begin
        if (pick_pair0) begin
            best_code = {2'b00, pair0_code};
            best_cost = pair0_key[25:0];
        end else if (pick_pair1) begin
            best_code = {2'b01, pair1_code};
            best_cost = pair1_key[25:0];
        end else begin
            best_code = {2'b10, pair2_code};
            best_cost = pair2_key[25:0];
        end
    end

    wire [7:0] flag_by_code = {2'b00, pair_meta[15:11], 1'b0};
    wire       best_flag = flag_by_code[best_code];

    reg        decided_valid;
    reg [10:0] decided_addr;
    reg [31:0] decided_word;

    always @(posedge gclk) begin
        if (rst) begin
            decided_valid <= 1'b0;
        end else begin
            decided_valid <= pair_valid;
        end
    end

    always @(posedge gclk) begin
        decided_addr <= pair_meta[10:0];
        decided_word <= {2'b00, best_flag, best_code, best_cost};
    end

    // ------------------------------------------------------------------------
    // Write station
    // ------------------------------------------------------------------------
    // The bank of a decided word is taken away from every lane's reads in the
    // cycle before it is written.

    always @(posedge gclk) begin
        if (rst) begin
            write_bank <= 8'd0;
            wr_valid <= 1'b0;
        end else begin
            write_bank <= {8{pair_valid}} & (8'd1 << pair_meta[2:0]);
            wr_valid <= decided_valid;
        end
    end

    always @(posedge gclk) begin
        wr_addr <= decided_addr;
        wr_data <= decided_word;
    end

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    assign busy = ~empty0 | ~empty1 | rd_valid | tag2_valid | tag3_valid | tag4_valid
                | tag5_valid | done_valid | pair_valid | decided_valid | wr_valid;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy | job_valid),
        .rst         (rst),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // A node whose last read was granted in cycle T has its word in the write
    // station in cycle T + 9 and in the bank for a read granted in that cycle.

    reg [7:0] last_history;

    always @(posedge gclk) begin
        if (rst) begin
            last_history <= 8'd0;
        end else begin
            last_history <= {last_history[6:0], fire & pick_last};
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (last_history[7] == decided_valid) else $error("cost_lane %0d: parent write is not 9 cycles after the last read", LANE);
            assert (!job_valid || ready0 || ready1) else $error("cost_lane %0d: job offered with no free slot", LANE);
            assert (!decided_valid || ({29'd0, decided_addr[2:0]} % LANES == LANE)) else $error("cost_lane %0d: parent word of another lane's bank", LANE);
        end
    end

endmodule
