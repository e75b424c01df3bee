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

    output             tree_valid,
    output     [63:0]  tree_data,
    input              tree_ready,
    output reg         chroma_valid,
    output reg [127:0] chroma_data,
    input              chroma_ready
);

    localparam [10:0] ROOT_ADDRESS = 11'd1728;
    localparam [7:0]  CHROMA_BEATS = 8'd192;
    localparam        STACK_DEPTH  = 8;
    localparam        QUEUE_DEPTH  = 8;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    reg          decided;
    reg          walking;
    reg          walk_ended;
    reg          chroma_stored;
    reg          chroma_running;

    reg  [43:0]  frame_children [0:STACK_DEPTH-1];
    reg  [3:0]   frame_remaining [0:STACK_DEPTH-1];
    reg  [3:0]   frame_count;
    reg  [3:0]   ahead_remaining [0:STACK_DEPTH-1];
    reg  [3:0]   ahead_count;

    reg          live1;
    reg          live2;
    reg          live3;
    reg          live4;
    reg          restart_held;
    reg  [10:0]  restart_address;

    reg  [45:0]  queue_entry [0:QUEUE_DEPTH-1];
    reg  [2:0]   queue_write;
    reg  [2:0]   queue_read;
    reg  [3:0]   queue_count;
    reg          first_pending;
    reg  [7:0]   walk_ctu_x;
    reg  [7:0]   walk_ctu_y;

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

    wire         tree_full;
    wire         skid_full;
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
    wire queue_busy = (queue_count != 4'd0) | skid_full;

    wire control_enable = decision_done | chroma_loaded | tree_rd_data_valid | lookup_resp_valid
                        | chroma_read_data_valid
                        | decided | walking | walk_ended | chroma_stored | chroma_running
                        | live1 | live2 | live3 | live4 | restart_held | queue_busy | tree_full
                        | chroma_full | station_valid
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

    wire output_enable = walk_start | walking | queue_busy | chroma_start | chroma_running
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

    // Reads are issued ahead in pre-order on the guess that every node read
    // is a leaf. The descriptor look-up follows its read by one cycle, so
    // the word and the descriptor return together, in order, four cycles
    // after the read. A node that turns out to have children cancels every
    // read issued after it, which are still on their way, and the walk goes
    // on from its first child.
    wire         resolve       = walking & live4;
    wire [29:0]  node_word     = tree_rd_data[29:0];
    wire [14:0]  node_geometry = lookup_desc[14:0];
    wire [175:0] node_children = lookup_desc[218:43];
    wire [15:0]  node_child_in = lookup_child_in;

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

    // First remaining child of a frame
    function [14:0] take_first;
        input [43:0] children;
        input [3:0]  remaining;
        begin
            if (remaining[0]) begin
                take_first = {children[10:0], 4'b0001};
            end else if (remaining[1]) begin
                take_first = {children[21:11], 4'b0010};
            end else if (remaining[2]) begin
                take_first = {children[32:22], 4'b0100};
            end else begin
                take_first = {children[43:33], 4'b1000};
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Walk stack
    // ------------------------------------------------------------------------
    // The frames hold the children not yet read. The resolved count and
    // remaining bits follow the nodes that have returned. The ahead copies
    // follow the reads issued, and are loaded from the resolved state when
    // a node with children cancels the reads behind it.

    wire [2:0]  top_index     = frame_count[2:0] - 3'd1;
    wire [43:0] top_children  = frame_children[top_index];
    wire [3:0]  top_remaining = frame_remaining[top_index];

    wire [43:0] source_children  = is_leaf ? top_children : split_children;
    wire [3:0]  source_remaining = is_leaf ? top_remaining : split_inside;
    wire [14:0] source_next      = take_first(source_children, source_remaining);
    wire [10:0] next_address     = source_next[14:4];
    wire [3:0]  left_over        = source_remaining & ~source_next[3:0];

    wire        last_node = is_leaf & (frame_count == 4'd0);
    wire        squash    = resolve & ~is_leaf;
    wire        push      = squash & (left_over != 4'b0000);
    wire        pop       = resolve & is_leaf & ~last_node & (left_over == 4'b0000);

    wire [3:0]  frame_count_next = push ? frame_count + 4'd1 : (pop ? frame_count - 4'd1 : frame_count);

    wire [2:0]  ahead_index     = ahead_count[2:0] - 3'd1;
    wire [3:0]  ahead_top       = ahead_remaining[ahead_index];
    wire [14:0] ahead_next      = take_first(frame_children[ahead_index], ahead_top);
    wire [3:0]  ahead_left_over = ahead_top & ~ahead_next[3:0];

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------
    // Every read in flight and every queued node holds a queue place. A node
    // with children is given its first child's read when two places are
    // free, and otherwise the read waits in the restart register.

    // A word in the port's skid still holds its queue place.
    wire [2:0] in_flight  = {2'b0, tree_rd_valid} + {2'b0, live1} + {2'b0, live2} + {2'b0, live3} + {2'b0, live4}
                          + {2'b0, skid_full};
    wire [4:0] held_places = {1'b0, queue_count} + {2'b0, in_flight};
    wire       room        = (held_places < QUEUE_DEPTH);
    wire       room_restart = (queue_count < QUEUE_DEPTH - 2) | ((queue_count == QUEUE_DEPTH - 2) & ~skid_full);

    wire issue_restart = squash & room_restart;
    wire hold_restart  = squash & ~room_restart;
    wire issue_held    = ~squash & restart_held & room;
    wire issue_ahead   = walking & ~squash & ~restart_held & room & (ahead_count != 4'd0);
    wire issue_any     = walk_start | issue_restart | issue_held | issue_ahead;

    reg [10:0] issue_address;

    always @(*) begin
        if (walk_start) begin
            issue_address = ROOT_ADDRESS;
        end else if (squash) begin
            issue_address = next_address;
        end else if (restart_held) begin
            issue_address = restart_address;
        end else begin
            issue_address = ahead_next[14:4];
        end
    end

    // ------------------------------------------------------------------------
    // Walk control
    // ------------------------------------------------------------------------

    assign walk_start = decided & ~walking & ~walk_ended & ~chroma_running & ~queue_busy;

    integer f;

    always @(posedge control_clk) begin
        if (rst) begin
            decided       <= 1'b0;
            walking       <= 1'b0;
            tree_rd_valid <= 1'b0;
            lookup_valid  <= 1'b0;
            live1         <= 1'b0;
            live2         <= 1'b0;
            live3         <= 1'b0;
            live4         <= 1'b0;
            restart_held  <= 1'b0;
            commit_clear  <= 1'b0;
            commit_valid  <= 1'b0;
            bank_release  <= 1'b0;
            frame_count   <= 4'd0;
            ahead_count   <= 4'd0;
        end else begin
            commit_clear  <= walk_start;
            commit_valid  <= resolve & split_flag;
            bank_release  <= resolve & last_node;
            tree_rd_valid <= issue_any;
            lookup_valid  <= tree_rd_valid;

            live1 <= tree_rd_valid & ~squash;
            live2 <= live1 & ~squash;
            live3 <= live2 & ~squash;
            live4 <= live3 & ~squash;

            if (decision_done) begin
                decided <= 1'b1;
            end else if (walk_start) begin
                decided <= 1'b0;
            end

            if (walk_start) begin
                walking <= 1'b1;
            end else if (resolve & last_node) begin
                walking <= 1'b0;
            end

            if (hold_restart) begin
                restart_held <= 1'b1;
            end else if (issue_held) begin
                restart_held <= 1'b0;
            end

            frame_count <= frame_count_next;

            if (squash) begin
                ahead_count <= frame_count_next;
            end else if (issue_ahead & (ahead_left_over == 4'b0000)) begin
                ahead_count <= ahead_count - 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst && push) begin
            assert (frame_count < STACK_DEPTH) else $error("output_writer: walk stack overflow");
        end
        if (!rst && live4) begin
            assert (tree_rd_data_valid && lookup_resp_valid) else $error("output_writer: node response out of step");
        end
        if (!rst && resolve) begin
            assert (queue_count + {3'd0, skid_full} < QUEUE_DEPTH) else $error("output_writer: tree queue overflow");
        end
    end

    always @(posedge output_clk) begin
        if (issue_any) begin
            tree_rd_addr <= issue_address;
        end
        if (tree_rd_valid) begin
            lookup_addr <= tree_rd_addr;
        end
        if (hold_restart) begin
            restart_address <= next_address;
        end

        if (push) begin
            frame_children[frame_count[2:0]] <= split_children;
        end

        // Resolved remaining bits
        if (push) begin
            frame_remaining[frame_count[2:0]] <= left_over;
        end else if (resolve & is_leaf & ~last_node) begin
            frame_remaining[top_index] <= left_over;
        end

        // Issued remaining bits
        for (f = 0; f < STACK_DEPTH; f = f + 1) begin
            if (squash) begin
                if (push && f == frame_count) begin
                    ahead_remaining[f] <= left_over;
                end else begin
                    ahead_remaining[f] <= frame_remaining[f];
                end
            end else if (issue_ahead && f == ahead_index) begin
                ahead_remaining[f] <= ahead_left_over;
            end
        end

        if (resolve & split_flag) begin
            commit_x      <= node_geometry[3:0];
            commit_y      <= node_geometry[7:4];
            commit_log2_w <= node_geometry[10:8];
            commit_log2_h <= node_geometry[13:11];
        end
    end

    // ------------------------------------------------------------------------
    // Tree queue
    // ------------------------------------------------------------------------
    // Resolved nodes wait here for the port stage, so that the walk never
    // waits for tree_ready. The queue gives its head to the stage from
    // registers alone, and the port ready acts only inside the stage.

    wire        queue_take;
    wire        tree_load;
    wire [63:0] tree_load_word;
    wire [45:0] queue_head = queue_entry[queue_read];
    wire        queue_valid = (queue_count != 4'd0);
    wire        load_last   = tree_load & tree_load_word[62];

    always @(posedge control_clk) begin
        if (rst) begin
            queue_write   <= 3'd0;
            queue_read    <= 3'd0;
            queue_count   <= 4'd0;
            first_pending <= 1'b0;
            unit_done     <= 1'b0;
        end else begin
            unit_done <= load_last;
            if (resolve) begin
                queue_write <= queue_write + 3'd1;
            end
            if (queue_take) begin
                queue_read <= queue_read + 3'd1;
            end
            queue_count <= queue_count + {3'd0, resolve} - {3'd0, queue_take};
            if (walk_start) begin
                first_pending <= 1'b1;
            end else if (queue_take) begin
                first_pending <= 1'b0;
            end
        end
    end

    always @(posedge output_clk) begin
        if (resolve) begin
            queue_entry[queue_write] <= {last_node, split, split_flag, node_geometry, node_word[25:0]};
        end
    end

    // The banks are released when the last node returns, and the next
    // header may then arrive while words of this unit are still queued.
    always @(posedge output_clk) begin
        if (walk_start) begin
            walk_ctu_x <= hdr_ctu_x;
            walk_ctu_y <= hdr_ctu_y;
        end
    end

    // ------------------------------------------------------------------------
    // Tree words
    // ------------------------------------------------------------------------

    // A word is formatted as it leaves the queue. A new walk starts only with
    // the queue and the skid empty, so the unit position cannot change under
    // a word in the skid.
    wire [63:0] queue_word = {first_pending, queue_head[45:41], queue_head[40],
                              queue_head[29:26], queue_head[33:30], queue_head[36:34], queue_head[39:37],
                              1'b0, walk_ctu_x, walk_ctu_y, queue_head[25:0]};

    output_stage #(
        .WIDTH (64)
    ) u_tree_stage (
        .control_clk  (control_clk),
        .data_clk     (output_clk),
        .rst          (rst),
        .source_valid (queue_valid),
        .source_word  (queue_word),
        .source_take  (queue_take),
        .port_load    (tree_load),
        .load_word    (tree_load_word),
        .skid_full    (skid_full),
        .port_busy    (tree_full),
        .port_valid   (tree_valid),
        .port_data    (tree_data),
        .port_ready   (tree_ready)
    );

    // ------------------------------------------------------------------------
    // Chroma sequencing
    // ------------------------------------------------------------------------

    assign chroma_start = walk_ended & chroma_stored & ~chroma_running;

    // The port ready comes late in the cycle, so it selects between loads
    // prepared from registers.
    wire station_match  = station_valid & (station_beat == accept_beat);
    wire load_if_ready  = chroma_running & station_match;
    wire load_if_held   = load_if_ready & ~chroma_full;
    wire chroma_free_o  = ~chroma_full | chroma_ready;
    wire chroma_load    = chroma_ready ? load_if_ready : load_if_held;
    wire chroma_drop    = ~chroma_ready & load_if_ready & chroma_full;
    wire last_accepted  = chroma_ready & chroma_full & chroma_last;

    always @(posedge control_clk) begin
        if (rst) begin
            walk_ended     <= 1'b0;
            chroma_stored  <= 1'b0;
            chroma_running <= 1'b0;
            chroma_free    <= 1'b0;
        end else begin
            chroma_free <= last_accepted;

            if (load_last) begin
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
