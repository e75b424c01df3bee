// ----------------------------------------------------------------------------
// config_sync.v    Configuration and status crossing between clocks
// ----------------------------------------------------------------------------

module config_sync (
    input              reg_clk,
    input              reg_rst,
    input      [698:0] cfg_bits,
    input              cfg_send,
    output reg         cfg_sent,
    output reg [31:0]  status_reg,
    input              status_clear,

    input              clk,
    input              rst,
    input              scan_en,
    input              take,
    output     [12:0]  pic_w,
    output     [12:0]  pic_h,
    output     [23:0]  split_rules,
    output     [647:0] rates,
    output             enable,
    input              unit_done,
    input              format_error
);

    // ------------------------------------------------------------------------
    // Configuration handshake, reg_clk side
    // ------------------------------------------------------------------------

    reg  cfg_req;
    reg  cfg_pending;
    reg  cfg_ack;
    wire cfg_ack_synced;

    sync_cell u_cfg_ack_sync (
        .clk (reg_clk),
        .d   (cfg_ack),
        .q   (cfg_ack_synced)
    );

    // A new request waits for the acknowledge of an interrupted one to fall
    wire cfg_start = (cfg_send | cfg_pending) & ~cfg_req & ~cfg_ack_synced;

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            cfg_req     <= 1'b0;
            cfg_pending <= 1'b0;
            cfg_sent    <= 1'b0;
        end else begin
            cfg_pending <= (cfg_send | cfg_pending) & ~cfg_start;
            cfg_sent    <= cfg_req & cfg_ack_synced;
            if (cfg_start) begin
                cfg_req <= 1'b1;
            end else if (cfg_ack_synced) begin
                cfg_req <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration handshake, clk side
    // ------------------------------------------------------------------------

    wire cfg_req_synced;

    sync_cell u_cfg_req_sync (
        .clk (clk),
        .d   (cfg_req),
        .q   (cfg_req_synced)
    );

    // The acknowledge has no reset so that a clk reset never breaks a
    // transfer. It settles once the reg_clk reset has cleared the request.
    always @(posedge clk) begin
        cfg_ack <= cfg_req_synced;
    end

    // A reg_clk reset returns the held data to its defaults even while a
    // request is up. The capture follows the request by at most four clk
    // periods, well inside the reg_clk period that the reset takes to act,
    // so it never sees the data change.
    wire cfg_capture = cfg_req_synced & ~cfg_ack;

    // ------------------------------------------------------------------------
    // Received copy
    // ------------------------------------------------------------------------

    wire [23:0] sent_split = cfg_bits[49:26];

    reg  [9:0]   received_pic_width;
    reg  [9:0]   received_pic_height;
    reg  [18:0]  received_split;
    reg  [647:0] received_rates;
    wire         received_clk;

    // Both copies hold their value through a clk reset, so their gates are
    // not opened by it.
    clock_gate u_received_gate (
        .clk         (clk),
        .enable      (cfg_capture),
        .rst         (1'b0),
        .test_enable (scan_en),
        .gclk        (received_clk)
    );

    always @(posedge received_clk) begin
        received_pic_width  <= cfg_bits[12:3];
        received_pic_height <= cfg_bits[25:16];
        received_split      <= {sent_split[23:20], sent_split[18:16], sent_split[14:12],
                                sent_split[10:8], sent_split[6:4], sent_split[2:0]};
        received_rates      <= cfg_bits[697:50];
    end

    // ------------------------------------------------------------------------
    // Active copy
    // ------------------------------------------------------------------------

    reg  [9:0]   active_pic_width;
    reg  [9:0]   active_pic_height;
    reg  [18:0]  active_split;
    reg  [647:0] active_rates;
    wire         active_clk;
    wire         active_load = take & ~rst;

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (active_load),
        .rst         (1'b0),
        .test_enable (scan_en),
        .gclk        (active_clk)
    );

    always @(posedge active_clk) begin
        active_pic_width  <= received_pic_width;
        active_pic_height <= received_pic_height;
        active_split      <= received_split;
        active_rates      <= received_rates;
    end

    assign pic_w       = {active_pic_width, 3'b000};
    assign pic_h       = {active_pic_height, 3'b000};
    assign split_rules = {active_split[18:15], 1'b0, active_split[14:12], 1'b0, active_split[11:9], 1'b0,
                          active_split[8:6], 1'b0, active_split[5:3], 1'b0, active_split[2:0]};
    assign rates       = active_rates;

    // ------------------------------------------------------------------------
    // Status reset, clk side
    // ------------------------------------------------------------------------

    // The status counters and their handshake belong to the register block,
    // so they take the reg_clk reset and keep counting through a clk reset.
    wire status_rst;

    sync_cell u_status_reset_sync (
        .clk (clk),
        .d   (reg_rst),
        .q   (status_rst)
    );

    // ------------------------------------------------------------------------
    // Enable, clk side
    // ------------------------------------------------------------------------

    // ENABLE is the one bit of the received copy with a reset. It takes the
    // reg_clk reset through the status synchronizer, so it is 0 from
    // power-on and, like the rest of the configuration, kept through a clk
    // reset.
    reg received_enable;

    always @(posedge clk) begin
        if (status_rst) begin
            received_enable <= 1'b0;
        end else if (cfg_capture) begin
            received_enable <= cfg_bits[698];
        end
    end

    assign enable = received_enable;

    // ------------------------------------------------------------------------
    // Error-count clear, reg_clk side
    // ------------------------------------------------------------------------

    // Each write to STATUS flips the toggle, so that back-to-back writes
    // arrive as two clears however slowly reg_clk runs against clk.
    reg clear_toggle;

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            clear_toggle <= 1'b0;
        end else if (status_clear) begin
            clear_toggle <= ~clear_toggle;
        end
    end

    // ------------------------------------------------------------------------
    // Error-count clear, clk side
    // ------------------------------------------------------------------------

    // No reset, like the configuration acknowledge: a clk reset never drops
    // a clear in flight, and the toggle that a reg_clk reset clears arrives
    // while the status reset still holds the counters.
    wire clear_synced;
    reg  clear_seen;

    sync_cell u_clear_sync (
        .clk (clk),
        .d   (clear_toggle),
        .q   (clear_synced)
    );

    always @(posedge clk) begin
        clear_seen <= clear_synced;
    end

    wire error_clear = clear_synced ^ clear_seen;

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------

    // A format error counted at the edge that clears is cleared with the rest
    reg  [23:0] units_completed;
    reg  [7:0]  format_errors;
    wire        counter_clk;
    wire        count_event = unit_done | format_error | error_clear;

    clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (count_event),
        .rst         (status_rst),
        .test_enable (scan_en),
        .gclk        (counter_clk)
    );

    always @(posedge counter_clk) begin
        if (status_rst) begin
            units_completed <= 24'd0;
            format_errors   <= 8'd0;
        end else begin
            if (unit_done) begin
                units_completed <= units_completed + 24'd1;
            end
            if (error_clear) begin
                format_errors <= 8'd0;
            end else if (format_error && format_errors != 8'hFF) begin
                format_errors <= format_errors + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status handshake, clk side
    // ------------------------------------------------------------------------

    reg  [31:0] status_snapshot;
    reg         status_req;
    reg         status_ack;
    wire        status_ack_synced;
    wire        snapshot_clk;

    sync_cell u_status_ack_sync (
        .clk (clk),
        .d   (status_ack),
        .q   (status_ack_synced)
    );

    wire [31:0] status_now   = {format_errors, units_completed};
    wire        status_start = ~status_req & ~status_ack_synced & (status_now != status_snapshot);

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (status_start),
        .rst         (status_rst),
        .test_enable (scan_en),
        .gclk        (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        if (status_rst) begin
            status_snapshot <= 32'd0;
        end else begin
            status_snapshot <= status_now;
        end
    end

    always @(posedge clk) begin
        if (status_rst) begin
            status_req <= 1'b0;
        end else if (status_start) begin
            status_req <= 1'b1;
        end else if (status_ack_synced) begin
            status_req <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Status handshake, reg_clk side
    // ------------------------------------------------------------------------

    wire status_req_synced;
    wire status_copy_clk;

    sync_cell u_status_req_sync (
        .clk (reg_clk),
        .d   (status_req),
        .q   (status_req_synced)
    );

    wire status_capture = status_req_synced & ~status_ack;

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            status_ack <= 1'b0;
        end else begin
            status_ack <= status_req_synced;
        end
    end

    clock_gate u_status_copy_gate (
        .clk         (reg_clk),
        .enable      (status_capture),
        .rst         (reg_rst),
        .test_enable (scan_en),
        .gclk        (status_copy_clk)
    );

    always @(posedge status_copy_clk) begin
        if (reg_rst) begin
            status_reg <= 32'd0;
        end else begin
            status_reg <= status_snapshot;
        end
    end

endmodule
