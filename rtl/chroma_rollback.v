// ----------------------------------------------------------------------------
// chroma_rollback.v    Chroma store with per-tile copy select
// ----------------------------------------------------------------------------

module chroma_rollback (
    input              clk,
    input              rst,
    input              scan_en,

    input      [3:0]   write_valid,
    input      [39:0]  write_index,
    input      [239:0] write_data,
    input              write_end,
    output reg         chroma_loaded,

    input              commit_clear,
    input              commit_valid,
    input      [3:0]   commit_x,
    input      [3:0]   commit_y,
    input      [2:0]   commit_log2_w,
    input      [2:0]   commit_log2_h,

    input              read_valid,
    input      [7:0]   read_beat,
    input      [5:0]   read_tile,
    output reg         read_data_valid,
    output reg [7:0]   read_data_beat,
    output reg         read_data_ancestor,
    output reg [119:0] read_data
);

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    reg  [3:0]   station_valid;
    reg  [39:0]  station_index;
    reg  [239:0] station_data;
    reg          station_end;

    reg          commit_clear_q;
    reg          commit_valid_q;
    reg  [2:0]   commit_column;
    reg  [2:0]   commit_row;
    reg  [2:0]   commit_log2_w_q;
    reg  [2:0]   commit_log2_h_q;

    reg  [63:0]  ancestor_select;

    reg          read_pending;
    reg  [7:0]   read_pending_beat;
    reg          read_pending_copy;
    reg          read_pending_pair;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // Every register of the unit, control included, is behind this gate.
    // It wakes on each input event and holds on while a pulse is pending.
    wire store_enable = (write_valid != 4'b0000) | write_end | (station_valid != 4'b0000) | station_end
                      | commit_clear | commit_valid | commit_clear_q | commit_valid_q
                      | read_valid | read_pending | read_data_valid | chroma_loaded;
    wire store_clk;

    clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store_enable),
        .rst         (rst),
        .test_enable (scan_en),
        .gclk        (store_clk)
    );

    // ------------------------------------------------------------------------
    // Write station
    // ------------------------------------------------------------------------

    always @(posedge store_clk) begin
        if (rst) begin
            station_valid <= 4'b0000;
            station_end   <= 1'b0;
            chroma_loaded <= 1'b0;
        end else begin
            station_valid <= write_valid;
            station_end   <= write_end;
            chroma_loaded <= station_end;
        end
    end

    always @(posedge store_clk) begin
        if (write_valid != 4'b0000) begin
            station_index <= write_index;
            station_data  <= write_data;
        end
    end

    // Record j of the unit is word j mod 384 of copy j / 384. Word i of a copy
    // is placed in macro i mod 4, row i / 4.
    reg [2:0] slot_macro [0:3];
    reg [6:0] slot_row   [0:3];
    reg [9:0] slot_word;
    integer s;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            slot_word = station_index[10*s +: 10];
            if (slot_word >= 10'd384) begin
                slot_word = slot_word - 10'd384;
                slot_macro[s] = {1'b1, slot_word[1:0]};
            end else begin
                slot_macro[s] = {1'b0, slot_word[1:0]};
            end
            slot_row[s] = slot_word[8:2];
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    // Reads and writes never meet, because records of a unit are written only
    // after the previous unit's last beat has been accepted.
    wire [5:0] read_tile_index = read_tile;
    wire       read_copy       = ~ancestor_select[read_tile_index];
    wire       read_pair       = read_beat[0];
    wire [6:0] read_row        = read_beat[7:1];

    wire [63:0] macro_read_data [0:7];

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_macro
            reg        macro_write;
            reg [6:0]  macro_row;
            reg [59:0] macro_data;
            integer    k;

            always @(*) begin
                macro_write = 1'b0;
                macro_row   = 7'd0;
                macro_data  = 60'd0;
                for (k = 0; k < 4; k = k + 1) begin
                    if (station_valid[k] && slot_macro[k] == m) begin
                        macro_write = 1'b1;
                        macro_row   = macro_row | slot_row[k];
                        macro_data  = macro_data | station_data[60*k +: 60];
                    end
                end
            end

            wire macro_read = read_valid & (read_copy == m[2]) & (read_pair == m[1]);

            sram_128x64 u_sram (
                .clk   (store_clk),
                .ce    (macro_write | macro_read),
                .we    (macro_write),
                .addr  (macro_write ? macro_row : read_row),
                .wdata ({4'b0, macro_data}),
                .rdata (macro_read_data[m])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(read_valid && station_valid != 4'b0000)) else $error("chroma_rollback: read and write in one cycle");
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always @(posedge store_clk) begin
        if (rst) begin
            read_pending    <= 1'b0;
            read_data_valid <= 1'b0;
        end else begin
            read_pending    <= read_valid;
            read_data_valid <= read_pending;
        end
    end

    always @(posedge store_clk) begin
        if (read_valid) begin
            read_pending_beat <= read_beat;
            read_pending_copy <= read_copy;
            read_pending_pair <= read_pair;
        end
    end

    wire [2:0] first_macro  = {read_pending_copy, read_pending_pair, 1'b0};
    wire [2:0] second_macro = {read_pending_copy, read_pending_pair, 1'b1};

    always @(posedge store_clk) begin
        if (read_pending) begin
            read_data_beat     <= read_pending_beat;
            read_data_ancestor <= ~read_pending_copy;
            read_data          <= {macro_read_data[second_macro][59:0], macro_read_data[first_macro][59:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Copy select
    // ------------------------------------------------------------------------

    always @(posedge store_clk) begin
        if (rst) begin
            commit_clear_q <= 1'b0;
            commit_valid_q <= 1'b0;
        end else begin
            commit_clear_q <= commit_clear;
            commit_valid_q <= commit_valid;
        end
    end

    always @(posedge store_clk) begin
        if (commit_valid) begin
            commit_column   <= commit_x[3:1];
            commit_row      <= commit_y[3:1];
            commit_log2_w_q <= commit_log2_w;
            commit_log2_h_q <= commit_log2_h;
        end
    end

    // A committed node is at least one tile on each side and tile aligned.
    wire [3:0] column_end = {1'b0, commit_column} + (4'd1 << (commit_log2_w_q - 3'd3));
    wire [3:0] row_end    = {1'b0, commit_row} + (4'd1 << (commit_log2_h_q - 3'd3));

    reg [7:0]  column_mask;
    reg [7:0]  row_mask;
    reg [63:0] commit_mask;
    integer t;

    always @(*) begin
        for (t = 0; t < 8; t = t + 1) begin
            column_mask[t] = (t[3:0] >= {1'b0, commit_column}) && (t[3:0] < column_end);
            row_mask[t]    = (t[3:0] >= {1'b0, commit_row}) && (t[3:0] < row_end);
        end
        for (t = 0; t < 64; t = t + 1) begin
            commit_mask[t] = row_mask[t / 8] & column_mask[t % 8];
        end
    end

    always @(posedge store_clk) begin
        if (rst) begin
            ancestor_select <= 64'b0;
        end else if (commit_clear_q) begin
            ancestor_select <= 64'b0;
        end else if (commit_valid_q) begin
            ancestor_select <= ancestor_select | commit_mask;
        end
    end

endmodule
