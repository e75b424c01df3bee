// ----------------------------------------------------------------------------
// reg_block.v    Register port and configuration registers
// ----------------------------------------------------------------------------

module reg_block #(
    parameter LANES = 4
) (
    input              reg_clk,
    input              reg_rst,
    input              scan_en,

    input              reg_req,
    input              reg_write,
    input      [15:0]  reg_addr,
    input      [31:0]  reg_wdata,
    output reg         reg_ack,
    output reg [31:0]  reg_rdata,

    output     [698:0] cfg_bits,
    output reg         cfg_send,
    input              cfg_sent,
    input      [31:0]  status,
    output             status_clear
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam [13:0] WORD_ID          = 14'h0000;
    localparam [13:0] WORD_PIC_SIZE    = 14'h0001;
    localparam [13:0] WORD_SPLIT_RULES = 14'h0002;
    localparam [13:0] WORD_STATUS      = 14'h0003;
    localparam [13:0] WORD_CONTROL     = 14'h0004;
    localparam [7:0]  RATE_PAGE        = 8'h01;
    localparam        RATE_COUNT       = 54;

    // Version field: base-layer revision above the metal revision
    localparam [3:0]  BASE_REVISION  = 4'h4;
    localparam [3:0]  METAL_REVISION = 4'h0;

    // Picture sizes are kept in units of 8 luma samples
    localparam [9:0]  DEFAULT_PIC_WIDTH  = 10'd480;
    localparam [9:0]  DEFAULT_PIC_HEIGHT = 10'd270;
    localparam [2:0]  DEFAULT_MIN_QT     = 3'd3;
    localparam [2:0]  DEFAULT_MAX_BT     = 3'd6;
    localparam [2:0]  DEFAULT_MIN_BT     = 3'd3;
    localparam [2:0]  DEFAULT_MAX_EQT    = 3'd6;
    localparam [2:0]  DEFAULT_MIN_EQT    = 3'd4;
    localparam [3:0]  DEFAULT_MAX_DEPTH  = 4'd8;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg        request;
    reg        write;
    reg [15:0] address;
    reg [31:0] write_data;

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            request <= 1'b0;
        end else begin
            request <= reg_req;
        end
    end

    always @(posedge reg_clk) begin
        write      <= reg_write;
        address    <= reg_addr;
        write_data <= reg_wdata;
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire [13:0] word      = address[15:2];
    wire [5:0]  rate_word = address[7:2];

    wire hit_pic_size = (word == WORD_PIC_SIZE);
    wire hit_split    = (word == WORD_SPLIT_RULES);
    wire hit_status   = (word == WORD_STATUS);
    wire hit_control  = (word == WORD_CONTROL);
    wire hit_rate     = (address[15:8] == RATE_PAGE) && (rate_word < RATE_COUNT);
    wire hit_config   = hit_pic_size | hit_split | hit_control | hit_rate;

    // ------------------------------------------------------------------------
    // Access sequencer
    // ------------------------------------------------------------------------

    localparam [2:0] STATE_LOAD     = 3'd0;
    localparam [2:0] STATE_DEFAULTS = 3'd1;
    localparam [2:0] STATE_IDLE     = 3'd2;
    localparam [2:0] STATE_WRITE    = 3'd3;
    localparam [2:0] STATE_ACK      = 3'd4;

    reg  [2:0]  state;
    reg  [31:0] read_value;

    wire start         = (state == STATE_IDLE) && request;
    wire config_write  = start && write && hit_config;

    // A write to STATUS is acknowledged at once. Its data is ignored, and the
    // crossing clears the format-error count on the clk side.
    assign status_clear = start && write && hit_status;

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            state    <= STATE_LOAD;
            cfg_send <= 1'b0;
            reg_ack  <= 1'b0;
        end else begin
            case (state)
                STATE_LOAD: begin
                    cfg_send <= 1'b1;
                    state    <= STATE_DEFAULTS;
                end
                STATE_DEFAULTS: begin
                    cfg_send <= 1'b0;
                    if (cfg_sent) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_IDLE: begin
                    if (config_write) begin
                        cfg_send <= 1'b1;
                        state    <= STATE_WRITE;
                    end else if (request) begin
                        reg_ack <= 1'b1;
                        state   <= STATE_ACK;
                    end
                end
                STATE_WRITE: begin
                    cfg_send <= 1'b0;
                    if (cfg_sent) begin
                        reg_ack <= 1'b1;
                        state   <= STATE_ACK;
                    end
                end
                STATE_ACK: begin
                    if (!request) begin
                        reg_ack <= 1'b0;
                        state   <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            reg_rdata <= 32'd0;
        end else if (start) begin
            reg_rdata <= read_value;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    reg  [9:0]   pic_width;
    reg  [9:0]   pic_height;
    reg  [2:0]   min_qt;
    reg  [2:0]   max_bt;
    reg  [2:0]   min_bt;
    reg  [2:0]   max_eqt;
    reg  [2:0]   min_eqt;
    reg  [3:0]   max_depth;
    reg          enable;
    wire [647:0] rates;

    // One gate for each register, so that a write clocks only its own flops
    // and the flops need no hold multiplexer.
    wire pic_size_clk;
    wire split_clk;

    clock_gate u_pic_size_gate (
        .clk         (reg_clk),
        .enable      (config_write & hit_pic_size),
        .rst         (reg_rst),
        .test_enable (scan_en),
        .gclk        (pic_size_clk)
    );

    clock_gate u_split_gate (
        .clk         (reg_clk),
        .enable      (config_write & hit_split),
        .rst         (reg_rst),
        .test_enable (scan_en),
        .gclk        (split_clk)
    );

    always @(posedge pic_size_clk) begin
        if (reg_rst) begin
            pic_width  <= DEFAULT_PIC_WIDTH;
            pic_height <= DEFAULT_PIC_HEIGHT;
        end else begin
            pic_width  <= write_data[12:3];
            pic_height <= write_data[28:19];
        end
    end

    always @(posedge split_clk) begin
        if (reg_rst) begin
            min_qt    <= DEFAULT_MIN_QT;
            max_bt    <= DEFAULT_MAX_BT;
            min_bt    <= DEFAULT_MIN_BT;
            max_eqt   <= DEFAULT_MAX_EQT;
            min_eqt   <= DEFAULT_MIN_EQT;
            max_depth <= DEFAULT_MAX_DEPTH;
        end else begin
            min_qt    <= write_data[2:0];
            max_bt    <= write_data[6:4];
            min_bt    <= write_data[10:8];
            max_eqt   <= write_data[14:12];
            min_eqt   <= write_data[18:16];
            max_depth <= write_data[23:20];
        end
    end

    always @(posedge reg_clk) begin
        if (reg_rst) begin
            enable <= 1'b0;
        end else if (config_write & hit_control) begin
            enable <= write_data[0];
        end
    end

    genvar rate_index;

    generate
        for (rate_index = 0; rate_index < RATE_COUNT; rate_index = rate_index + 1) begin : rate_register
            wire       rate_clk;
            reg [11:0] rate;

            clock_gate u_rate_gate (
                .clk         (reg_clk),
                .enable      (config_write & hit_rate & (rate_word == rate_index)),
                .rst         (reg_rst),
                .test_enable (scan_en),
                .gclk        (rate_clk)
            );

            always @(posedge rate_clk) begin
                if (reg_rst) begin
                    rate <= 12'd0;
                end else begin
                    rate <= write_data[11:0];
                end
            end

            assign rates[12*rate_index +: 12] = rate;
        end
    endgenerate

    wire [23:0] split_rules = {max_depth, 1'b0, min_eqt, 1'b0, max_eqt, 1'b0, min_bt, 1'b0, max_bt, 1'b0, min_qt};

    // ENABLE rides in the same held word, so the write that sets it carries
    // every earlier write across with it.
    assign cfg_bits = {enable, rates, split_rules, pic_height, 3'b000, pic_width, 3'b000};

    // ------------------------------------------------------------------------
    // Metal revision straps
    // ------------------------------------------------------------------------

    wire [3:0] metal_revision;

    genvar strap;
    generate
        for (strap = 0; strap < 4; strap = strap + 1) begin : g_metal_revision
            revision_tie #(
                .VALUE (METAL_REVISION[strap])
            ) u_strap (
                .level (metal_revision[strap])
            );
        end
    endgenerate

    wire [31:0] id_value = {16'h5350, BASE_REVISION, metal_revision, LANES[7:0]};

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    reg [11:0] rate_value;
    integer    index;

    always @(*) begin
        rate_value = 12'd0;
        for (index = 0; index < RATE_COUNT; index = index + 1) begin
            if (rate_word == index[5:0]) begin
                rate_value = rates[12*index +: 12];
            end
        end
    end

    always @(*) begin
        read_value = 32'd0;
        if (word == WORD_ID) begin
            read_value = id_value;
        end
        if (hit_pic_size) begin
            read_value = {3'b000, pic_height, 3'b000, 3'b000, pic_width, 3'b000};
        end
        if (hit_split) begin
            read_value = {8'd0, split_rules};
        end
        if (hit_status) begin
            read_value = status;
        end
        if (hit_control) begin
            read_value = {31'd0, enable};
        end
        if (hit_rate) begin
            read_value = {20'd0, rate_value};
        end
    end

endmodule
