// ----------------------------------------------------------------------------
// legality_unit.v    Depth, size and picture-boundary rules per node
// ----------------------------------------------------------------------------

module legality_unit (
    input              clk,
    input              rst,
    input              scan_en,

    input              load,
    input      [7:0]   ctu_x,
    input      [7:0]   ctu_y,
    input      [12:0]  pic_w,
    input      [12:0]  pic_h,
    input      [23:0]  split_rules,

    input      [218:0] desc,
    output             outside,
    output     [5:0]   legal,
    output     [15:0]  child_in
);

    wire gclk;

    // ------------------------------------------------------------------------
    // Unit constants
    // ------------------------------------------------------------------------
    // A unit that does not overlap the picture gets a remainder of 0, so every
    // node of it is outside.

    wire [14:0] left_w = {2'b00, pic_w[12:3], 3'b000} - {1'b0, ctu_x, 6'd0};
    wire [14:0] left_h = {2'b00, pic_h[12:3], 3'b000} - {1'b0, ctu_y, 6'd0};

    reg  [6:0] rem_w;
    reg  [6:0] rem_h;
    reg  [2:0] min_qt;
    reg  [2:0] max_bt;
    reg  [2:0] min_bt;
    reg  [2:0] max_eqt;
    reg  [2:0] min_eqt;
    reg  [3:0] max_depth;

    always @(posedge gclk) begin
        if (load) begin
            if (left_w[14]) begin
                rem_w <= 7'd0;
            end else if (left_w[13:6] != 8'd0) begin
                rem_w <= 7'd64;
            end else begin
                rem_w <= left_w[6:0];
            end
            if (left_h[14]) begin
                rem_h <= 7'd0;
            end else if (left_h[13:6] != 8'd0) begin
                rem_h <= 7'd64;
            end else begin
                rem_h <= left_h[6:0];
            end
            min_qt <= split_rules[2:0];
            max_bt <= split_rules[6:4];
            min_bt <= split_rules[10:8];
            max_eqt <= split_rules[14:12];
            min_eqt <= split_rules[18:16];
            max_depth <= split_rules[23:20];
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load),
        .rst         (rst),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Node geometry
    // ------------------------------------------------------------------------

    wire [6:0] x = {1'b0, desc[3:0], 2'b00};
    wire [6:0] y = {1'b0, desc[7:4], 2'b00};
    wire [2:0] log_w = desc[10:8];
    wire [2:0] log_h = desc[13:11];
    wire [4:0] exists = desc[20:16];
    wire [3:0] level = desc[41:38];

    wire [6:0] quarter_w = 7'd1 << (log_w - 3'd2);
    wire [6:0] quarter_h = 7'd1 << (log_h - 3'd2);

    // ------------------------------------------------------------------------
    // Placement
    // ------------------------------------------------------------------------
    // Column i of a node starts at x + i * w/4, row j at y + j * h/4.

    wire [7:0] col0 = {1'b0, x};
    wire [7:0] col1 = x + quarter_w;
    wire [7:0] col2 = x + {quarter_w[5:0], 1'b0};
    wire [7:0] col3 = x + {quarter_w[5:0], 1'b0} + quarter_w;
    wire [7:0] col4 = x + {quarter_w[4:0], 2'b00};
    wire [7:0] row0 = {1'b0, y};
    wire [7:0] row1 = y + quarter_h;
    wire [7:0] row2 = y + {quarter_h[5:0], 1'b0};
    wire [7:0] row3 = y + {quarter_h[5:0], 1'b0} + quarter_h;
    wire [7:0] row4 = y + {quarter_h[4:0], 2'b00};

    wire [3:0] col_out;
    wire [3:0] row_out;
    assign col_out[0] = col0 >= {1'b0, rem_w};
    assign col_out[1] = col1 >= {1'b0, rem_w};
    assign col_out[2] = col2 >= {1'b0, rem_w};
    assign col_out[3] = col3 >= {1'b0, rem_w};
    assign row_out[0] = row0 >= {1'b0, rem_h};
    assign row_out[1] = row1 >= {1'b0, rem_h};
    assign row_out[2] = row2 >= {1'b0, rem_h};
    assign row_out[3] = row3 >= {1'b0, rem_h};

    wire cross_right = col4 > {1'b0, rem_w};
    wire cross_bottom = row4 > {1'b0, rem_h};

    assign outside = col_out[0] | row_out[0];

    // ------------------------------------------------------------------------
    // Child slots
    // ------------------------------------------------------------------------

    wire qt_exists = exists[0];
    wire bth_exists = exists[1];
    wire btv_exists = exists[2];
    wire eqth_exists = exists[3];
    wire eqtv_exists = exists[4];

    assign child_in[0]  = qt_exists & ~col_out[0] & ~row_out[0];
    assign child_in[1]  = qt_exists & ~col_out[2] & ~row_out[0];
    assign child_in[2]  = qt_exists & ~col_out[0] & ~row_out[2];
    assign child_in[3]  = qt_exists & ~col_out[2] & ~row_out[2];
    assign child_in[4]  = bth_exists & ~col_out[0] & ~row_out[0];
    assign child_in[5]  = bth_exists & ~col_out[0] & ~row_out[2];
    assign child_in[6]  = btv_exists & ~col_out[0] & ~row_out[0];
    assign child_in[7]  = btv_exists & ~col_out[2] & ~row_out[0];
    assign child_in[8]  = eqth_exists & ~col_out[0] & ~row_out[0];
    assign child_in[9]  = eqth_exists & ~col_out[0] & ~row_out[1];
    assign child_in[10] = eqth_exists & ~col_out[2] & ~row_out[1];
    assign child_in[11] = eqth_exists & ~col_out[0] & ~row_out[3];
    assign child_in[12] = eqtv_exists & ~col_out[0] & ~row_out[0];
    assign child_in[13] = eqtv_exists & ~col_out[1] & ~row_out[0];
    assign child_in[14] = eqtv_exists & ~col_out[1] & ~row_out[2];
    assign child_in[15] = eqtv_exists & ~col_out[3] & ~row_out[0];

    // ------------------------------------------------------------------------
    // Split rules
    // ------------------------------------------------------------------------
    // Depth is 8 - level, so depth < max_depth is level + max_depth > 8.

    wire [2:0] log_max = (log_w > log_h) ? log_w : log_h;
    wire [4:0] depth_sum = {1'b0, level} + {1'b0, max_depth};
    wire       may_split = depth_sum > 5'd8;

    wire [4:0] rule;
    assign rule[0] = log_w >= min_qt;
    assign rule[1] = (log_max <= max_bt) & (log_h >= min_bt);
    assign rule[2] = (log_max <= max_bt) & (log_w >= min_bt);
    assign rule[3] = (log_max <= max_eqt) & (log_h >= min_eqt);
    assign rule[4] = (log_max <= max_eqt) & (log_w >= min_eqt);

    // ------------------------------------------------------------------------
    // Boundary splits
    // ------------------------------------------------------------------------

    wire crossing = cross_right | cross_bottom;
    wire corner = cross_right & cross_bottom;

    wire [4:0] forced;
    assign forced[0] = corner & qt_exists;
    assign forced[1] = cross_bottom & ~cross_right | corner & ~qt_exists;
    assign forced[2] = cross_right & ~cross_bottom | corner & ~qt_exists;
    assign forced[3] = 1'b0;
    assign forced[4] = 1'b0;

    assign legal[0] = ~crossing;
    assign legal[5:1] = exists & (rule & {5{may_split}} | forced);

endmodule
