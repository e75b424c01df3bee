// ----------------------------------------------------------------------------
// output_writer.v    Tree walk, tree words and chroma beats
// ----------------------------------------------------------------------------

module output_writer (
    input              clk,
    input              rst,
    input              scan_en,

    input              decision_done,
    input      [7:0]   hdr_ctu_x,
    input      [7:0]   hdr_ctu_y,

    output reg         tree_rd_valid,
    output reg [10:0]  tree_rd_addr,
    input              tree_rd_data_valid,
    input      [31:0]  tree_rd_data,
    output reg         lookup_valid,
    output reg [10:0]  lookup_addr,
    input              lookup_resp_valid,
    input      [218:0] lookup_desc,
    input      [15:0]  lookup_child_in,

    output reg         commit_clear,
    output reg         commit_valid,
    output reg [3:0]   commit_x,
    output reg [3:0]   commit_y,
    output reg [2:0]   commit_log2_w,
    output reg [2:0]   commit_log2_h,

    input              chroma_loaded,
    output reg         chroma_read_valid,
    output reg [7:0]   chroma_read_beat,
    output reg [5:0]   chroma_read_tile,
    input              chroma_read_data_valid,
    input      [7:0]   chroma_read_data_beat,
    input              chroma_read_data_ancestor,
    input      [119:0] chroma_read_data,

    output reg         bank_release,
    output reg         chroma_free,
    output reg         unit_done,

    output reg         tree_valid,
    output reg [63:0]  tree_data,
    input              tree_ready,
    output reg         chroma_valid,
    output reg [127:0] chroma_data,
    input              chroma_ready
);

    localparam [10:0] ROOT_ADDRESS = 11'd1728;
    localparam [7:0]  CHROMA_BEATS = 8'd192;
    localparam        STACK_DEPTH  = 8;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    reg          decided;
    reg          walking;
    reg          walk_first;
    reg          word_ready;
    reg          desc_ready;
    reg          walk_ended;
    reg          chroma_stored;
    reg          chroma_running;

    reg  [29:0]  held_word;
    reg  [14:0]  held_geometry;
    reg  [175:0] held_children;
    reg  [15:0]  held_child_in;

    reg  [43:0]  frame_children [0:STACK_DEPTH-1];
    reg  [3:0]   frame_remaining [0:STACK_DEPTH-1];
    reg  [3:0]   frame_count;

    wire         walk_start;
    wire         chroma_start;
    reg          chroma_rewind;

    reg  [7:0]   issue_beat;
    reg  [5:0]   issue_tile;
    reg  [1:0]   issue_part;
    reg  [7:0]   accept_beat;
    reg  [5:0]   accept_tile;
    reg  [1:0]   accept_part;

    reg          station_valid;

    reg          tree_full;
    reg          chroma_full;
    reg          chroma_last;
    reg  [7:0]   station_beat;
    reg          station_ancestor;
    reg  [119:0] station_data;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // The control gate wakes on every input event and stays on while any
    // state or pulse register is set, so the writer clock stops when idle.
    wire control_enable = decision_done | chroma_loaded | tree_rd_data_valid | lookup_resp_valid
                        | chroma_read_data_valid
                        | decided | walking | walk_ended | chroma_stored | chroma_running
                        | word_ready | desc_ready | tree_full | chroma_full | station_valid
                        | tree_rd_valid | lookup_valid | chroma_read_valid | chroma_rewind
                        | commit_clear | commit_valid | bank_release | unit_done | chroma_free;
    wire control_clk;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .rst         (rst),
        .test_enable (scan_en),
        .gclk        (control_clk)
    );

    wire output_enable = walk_start | walking | chroma_start | chroma_running
                       | tree_full | chroma_full | station_valid
                       | chroma_read_data_valid | tree_rd_data_valid | lookup_resp_valid;
    wire output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_enable),
        .rst         (rst),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    // ------------------------------------------------------------------------
    // Node responses
    // ------------------------------------------------------------------------

    always @(posedge output_clk) begin
        if (tree_rd_data_valid) begin
            held_word <= tree_rd_data[29:0];
        end
        if (lookup_resp_valid) begin
            held_geometry <= lookup_desc[14:0];
            held_children <= lookup_desc[218:43];
            held_child_in <= lookup_child_in;
        end
    end

    // A response is used in the cycle it arrives, or later from the held copy
    // when the other response or the tree register is late. The held flags
    // select the copy, which keeps the response valids off the wide muxes.
    wire [29:0]  node_word     = word_ready ? held_word : tree_rd_data[29:0];
    wire [14:0]  node_geometry = desc_ready ? held_geometry : lookup_desc[14:0];
    wire [175:0] node_children = desc_ready ? held_children : lookup_desc[218:43];
    wire [15:0]  node_child_in = desc_ready ? held_child_in : lookup_child_in;

    // ------------------------------------------------------------------------
    // Chosen split and its children
    // ------------------------------------------------------------------------

    wire [2:0] split      = node_word[28:26];
    wire       split_flag = node_word[29];
    wire       is_leaf    = (split == 3'd0);

    reg [43:0] split_children;
    reg [3:0]  split_inside;

    always @(*) begin
        case (split)
            3'd1: begin
                split_children = node_children[43:0];
                split_inside   = node_child_in[3:0];
            end
            3'd2: begin
                split_children = {22'b0, node_children[65:44]};
                split_inside   = {2'b0, node_child_in[5:4]};
            end
            3'd3: begin
                split_children = {22'b0, node_children[87:66]};
                split_inside   = {2'b0, node_child_in[7:6]};
            end
            3'd4: begin
                split_children = node_children[131:88];
                split_inside   = node_child_in[11:8];
            end
            3'd5: begin
                split_children = node_children[175:132];
                split_inside   = node_child_in[15:12];
            end
            default: begin
                split_children = 44'b0;
                split_inside   = 4'b0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Next node in pre-order
    // ------------------------------------------------------------------------

    wire [2:0]  top_index     = frame_count[2:0] - 3'd1;
    wire [43:0] top_children  = frame_children[top_index];
    wire [3:0]  top_remaining = frame_remaining[top_index];

    wire [43:0] source_children  = is_leaf ? top_children : split_children;
    wire [3:0]  source_remaining = is_leaf ? top_remaining : split_inside;

    reg [3:0]  next_bit;
    reg [10:0] next_address;

    always @(*) begin
        if (source_remaining[0]) begin
            next_bit     = 4'b0001;
            next_address = source_children[10:0];
        end else if (source_remaining[1]) begin
            next_bit     = 4'b0010;
            next_address = source_children[21:11];
        end else if (source_remaining[2]) begin
            next_bit     = 4'b0100;
            next_address = source_children[32:22];
        end else begin
            next_bit     = 4'b1000;
            next_address = source_children[43:33];
        end
    end

    wire [3:0] left_over = source_remaining & ~next_bit;

    // ------------------------------------------------------------------------
    // Walk control
    // ------------------------------------------------------------------------

    // A node waits for an empty tree register rather than for tree_ready,
    // which keeps the port input off the walk logic. The next node is not
    // ready before the word has left, so no cycle is lost.
    assign walk_start = decided & ~walking & ~walk_ended & ~chroma_running;

    wire node_ready = walking & (word_ready | tree_rd_data_valid) & (desc_ready | lookup_resp_valid);
    wire node_step  = node_ready & ~tree_full;
    wire last_node  = is_leaf & (frame_count == 4'd0);

    always @(posedge control_clk) begin
        if (rst) begin
            decided       <= 1'b0;
            walking       <= 1'b0;
            walk_first    <= 1'b0;
            word_ready    <= 1'b0;
            desc_ready    <= 1'b0;
            tree_rd_valid <= 1'b0;
            lookup_valid  <= 1'b0;
            commit_clear  <= 1'b0;
            commit_valid  <= 1'b0;
            bank_release  <= 1'b0;
            unit_done     <= 1'b0;
            frame_count   <= 4'd0;
        end else begin
            commit_clear  <= walk_start;
            commit_valid  <= node_step & split_flag;
            bank_release  <= node_step & last_node;
            unit_done     <= node_step & last_node;
            tree_rd_valid <= walk_start | (node_step & ~last_node);
            lookup_valid  <= walk_start | (node_step & ~last_node);

            if (decision_done) begin
                decided <= 1'b1;
            end else if (walk_start) begin
                decided <= 1'b0;
            end

            if (walk_start) begin
                walking    <= 1'b1;
                walk_first <= 1'b1;
            end else if (node_step) begin
                walking    <= ~last_node;
                walk_first <= 1'b0;
            end

            if (node_step) begin
                word_ready <= 1'b0;
            end else if (tree_rd_data_valid) begin
                word_ready <= 1'b1;
            end

            if (node_step) begin
                desc_ready <= 1'b0;
            end else if (lookup_resp_valid) begin
                desc_ready <= 1'b1;
            end

            if (node_step) begin
                if (!is_leaf && left_over != 4'b0000) begin
                    frame_count <= frame_count + 4'd1;
                end else if (is_leaf && left_over == 4'b0000 && !last_node) begin
                    frame_count <= frame_count - 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst && node_step && !is_leaf && left_over != 4'b0000) begin
            assert (frame_count < STACK_DEPTH) else $error("output_writer: walk stack overflow");
        end
    end

    always @(posedge output_clk) begin
        if (walk_start) begin
            tree_rd_addr <= ROOT_ADDRESS;
            lookup_addr  <= ROOT_ADDRESS;
        end else if (node_step) begin
            tree_rd_addr <= next_address;
            lookup_addr  <= next_address;
        end

        if (node_step) begin
            if (!is_leaf && left_over != 4'b0000) begin
                frame_children[frame_count[2:0]]  <= split_children;
                frame_remaining[frame_count[2:0]] <= left_over;
            end else if (is_leaf && !last_node) begin
                frame_remaining[top_index] <= left_over;
            end
        end

        if (node_step && split_flag) begin
            commit_x      <= node_geometry[3:0];
            commit_y      <= node_geometry[7:4];
            commit_log2_w <= node_geometry[10:8];
            commit_log2_h <= node_geometry[13:11];
        end
    end

    // ------------------------------------------------------------------------
    // Tree words
    // ------------------------------------------------------------------------

    // The port valid registers drive the ports alone. The logic inside reads
    // twins with the same next state, which keeps its load off the port path.
    always @(posedge control_clk) begin
        if (rst) begin
            tree_valid <= 1'b0;
            tree_full  <= 1'b0;
        end else if (node_step) begin
            tree_valid <= 1'b1;
            tree_full  <= 1'b1;
        end else if (tree_ready) begin
            tree_valid <= 1'b0;
            tree_full  <= 1'b0;
        end
    end

    always @(posedge output_clk) begin
        if (node_step) begin
            tree_data <= {walk_first, last_node, split, split_flag, node_geometry[14],
                          node_geometry[3:0], node_geometry[7:4], node_geometry[10:8], node_geometry[13:11],
                          1'b0, hdr_ctu_x, hdr_ctu_y, node_word[25:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Chroma sequencing
    // ------------------------------------------------------------------------

    assign chroma_start = walk_ended & chroma_stored & ~chroma_running;

    wire station_match  = station_valid & (station_beat == accept_beat);
    wire chroma_free_o  = ~chroma_full | chroma_ready;
    wire chroma_load    = chroma_running & station_match & chroma_free_o;
    wire chroma_drop    = chroma_running & station_match & ~chroma_free_o;
    wire last_accepted  = chroma_full & chroma_ready & chroma_last;

    always @(posedge control_clk) begin
        if (rst) begin
            walk_ended     <= 1'b0;
            chroma_stored  <= 1'b0;
            chroma_running <= 1'b0;
            chroma_free    <= 1'b0;
        end else begin
            chroma_free <= last_accepted;

            if (node_step & last_node) begin
                walk_ended <= 1'b1;
            end else if (chroma_start) begin
                walk_ended <= 1'b0;
            end

            if (chroma_loaded) begin
                chroma_stored <= 1'b1;
            end else if (chroma_start) begin
                chroma_stored <= 1'b0;
            end

            if (chroma_start) begin
                chroma_running <= 1'b1;
            end else if (last_accepted) begin
                chroma_running <= 1'b0;
            end
        end
    end

    // Beats are read ahead without back-pressure. A beat that arrives while
    // the output register is held is dropped, and reading restarts from it
    // one cycle later, which keeps chroma_ready off the read counters. Beats
    // already on their way are dropped too, because they are not the next.
    wire issue_more = chroma_running & (issue_beat != CHROMA_BEATS) & ~chroma_rewind;

    always @(posedge control_clk) begin
        if (rst) begin
            chroma_read_valid <= 1'b0;
            chroma_rewind     <= 1'b0;
        end else begin
            chroma_read_valid <= issue_more;
            chroma_rewind     <= chroma_drop;
        end
    end

    always @(posedge output_clk) begin
        if (chroma_start) begin
            issue_beat  <= 8'd0;
            issue_tile  <= 6'd0;
            issue_part  <= 2'd0;
            accept_beat <= 8'd0;
            accept_tile <= 6'd0;
            accept_part <= 2'd0;
        end else begin
            if (chroma_rewind) begin
                issue_beat <= accept_beat;
                issue_tile <= accept_tile;
                issue_part <= accept_part;
            end else if (issue_more) begin
                issue_beat <= issue_beat + 8'd1;
                if (issue_part == 2'd2) begin
                    issue_part <= 2'd0;
                    issue_tile <= issue_tile + 6'd1;
                end else begin
                    issue_part <= issue_part + 2'd1;
                end
            end
            if (chroma_load) begin
                accept_beat <= accept_beat + 8'd1;
                if (accept_part == 2'd2) begin
                    accept_part <= 2'd0;
                    accept_tile <= accept_tile + 6'd1;
                end else begin
                    accept_part <= accept_part + 2'd1;
                end
            end
        end

        if (issue_more) begin
            chroma_read_beat <= issue_beat;
            chroma_read_tile <= issue_tile;
        end
    end

    // Station
    always @(posedge control_clk) begin
        if (rst) begin
            station_valid <= 1'b0;
        end else begin
            station_valid <= chroma_read_data_valid;
        end
    end

    always @(posedge output_clk) begin
        if (chroma_read_data_valid) begin
            station_beat     <= chroma_read_data_beat;
            station_ancestor <= chroma_read_data_ancestor;
            station_data     <= chroma_read_data;
        end
    end

    // Output register
    always @(posedge control_clk) begin
        if (rst) begin
            chroma_valid <= 1'b0;
            chroma_full  <= 1'b0;
        end else if (chroma_load) begin
            chroma_valid <= 1'b1;
            chroma_full  <= 1'b1;
        end else if (chroma_ready) begin
            chroma_valid <= 1'b0;
            chroma_full  <= 1'b0;
        end
    end

    // The data register follows the station whenever it is free or leaving,
    // so the port ready drives a plain enable, and valid marks a real beat.
    always @(posedge output_clk) begin
        if (chroma_free_o) begin
            chroma_data <= {4'b0, station_data[119:60],
                            station_beat == 8'd0, station_beat == CHROMA_BEATS - 8'd1, station_ancestor, 1'b0,
                            station_data[59:0]};
            chroma_last <= (station_beat == CHROMA_BEATS - 8'd1);
        end
    end

endmodule
