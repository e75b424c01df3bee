// ----------------------------------------------------------------------------
// sarissa.v    Partition decision engine top level
// ----------------------------------------------------------------------------

module sarissa #(
    parameter LANES = 2
) (
    input          clk,
    input          rst_n,
    input          reg_clk,
    input          reg_rst_n,

    input          cin_valid,
    input  [255:0] cin_data,
    output         cin_ready,

    output         tree_valid,
    output [63:0]  tree_data,
    input          tree_ready,

    output         chroma_valid,
    output [127:0] chroma_data,
    input          chroma_ready,

    input          reg_req,
    input          reg_write,
    input  [15:0]  reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,

    input          scan_en,
    input          scan_mode,
    input  [31:0]  scan_in,
    output [31:0]  scan_out
);

    localparam SCAN_CHAINS = 32;

    // The chains are stitched after placement.
    assign scan_out = {SCAN_CHAINS{1'b0}};

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire rst;
    wire reg_rst;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst       (rst)
    );

    reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_n     (reg_rst_n),
        .scan_mode (scan_mode),
        .rst       (reg_rst)
    );

    // ------------------------------------------------------------------------
    // Internal nets
    // ------------------------------------------------------------------------

    wire         unit_header;
    wire [15:0]  hdr_lambda;
    wire [7:0]   hdr_ctu_x;
    wire [7:0]   hdr_ctu_y;
    wire         costs_done;
    wire         decision_done;
    wire         decision_busy;

    wire [12:0]  cfg_pic_w;
    wire [12:0]  cfg_pic_h;
    wire [23:0]  cfg_split_rules;
    wire [647:0] cfg_rates;
    wire         cfg_enable;
    wire [698:0] cfg_bits;
    wire         cfg_send;
    wire         cfg_sent;
    wire [31:0]  status_reg;
    wire         status_clear;

    wire [3:0]   ing_wr_valid;
    wire [43:0]  ing_wr_addr;
    wire [127:0] ing_wr_data;

    wire         tree_rd_valid;
    wire [10:0]  tree_rd_addr;
    wire         tree_rd_data_valid;
    wire [31:0]  tree_rd_data;
    wire         lookup_valid;
    wire [10:0]  lookup_addr;
    wire         lookup_resp_valid;
    wire [218:0] lookup_desc;
    wire [15:0]  lookup_child_in;
    wire         lookup_outside;

    wire [3:0]   chroma_wr_valid;
    wire [39:0]  chroma_wr_index;
    wire [239:0] chroma_wr_data;
    wire         chroma_wr_end;
    wire         chroma_loaded;

    wire         commit_clear;
    wire         commit_valid;
    wire [3:0]   commit_x;
    wire [3:0]   commit_y;
    wire [2:0]   commit_log2_w;
    wire [2:0]   commit_log2_h;

    wire         chroma_read_valid;
    wire [7:0]   chroma_read_beat;
    wire [5:0]   chroma_read_tile;
    wire         chroma_read_data_valid;
    wire [7:0]   chroma_read_data_beat;
    wire         chroma_read_data_ancestor;
    wire [119:0] chroma_read_data;

    wire         bank_release;
    wire         chroma_free;
    wire         unit_done;
    wire         format_error;

    // ------------------------------------------------------------------------
    // Record ingress
    // ------------------------------------------------------------------------

    record_ingress u_record_ingress (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .enable          (cfg_enable),
        .cin_valid       (cin_valid),
        .cin_data        (cin_data),
        .cin_ready       (cin_ready),
        .unit_header     (unit_header),
        .hdr_lambda      (hdr_lambda),
        .hdr_ctu_x       (hdr_ctu_x),
        .hdr_ctu_y       (hdr_ctu_y),
        .costs_done      (costs_done),
        .bank_release    (bank_release),
        .chroma_free     (chroma_free),
        .ing_wr_valid    (ing_wr_valid),
        .ing_wr_addr     (ing_wr_addr),
        .ing_wr_data     (ing_wr_data),
        .chroma_wr_valid (chroma_wr_valid),
        .chroma_wr_index (chroma_wr_index),
        .chroma_wr_data  (chroma_wr_data),
        .chroma_wr_end   (chroma_wr_end),
        .format_error    (format_error)
    );

    // ------------------------------------------------------------------------
    // Decision core
    // ------------------------------------------------------------------------

    decision_core #(
        .LANES (LANES)
    ) u_decision_core (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .unit_header        (unit_header),
        .lambda             (hdr_lambda),
        .ctu_x              (hdr_ctu_x),
        .ctu_y              (hdr_ctu_y),
        .pic_w              (cfg_pic_w),
        .pic_h              (cfg_pic_h),
        .split_rules        (cfg_split_rules),
        .rates              (cfg_rates),
        .costs_done         (costs_done),
        .decision_done      (decision_done),
        .decision_busy      (decision_busy),
        .ing_wr_valid       (ing_wr_valid),
        .ing_wr_addr        (ing_wr_addr),
        .ing_wr_data        (ing_wr_data),
        .tree_rd_valid      (tree_rd_valid),
        .tree_rd_addr       (tree_rd_addr),
        .tree_rd_data_valid (tree_rd_data_valid),
        .tree_rd_data       (tree_rd_data),
        .lookup_valid       (lookup_valid),
        .lookup_addr        (lookup_addr),
        .lookup_resp_valid  (lookup_resp_valid),
        .lookup_desc        (lookup_desc),
        .lookup_child_in    (lookup_child_in),
        .lookup_outside     (lookup_outside)
    );

    // ------------------------------------------------------------------------
    // Chroma rollback
    // ------------------------------------------------------------------------

    chroma_rollback u_chroma_rollback (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .write_valid        (chroma_wr_valid),
        .write_index        (chroma_wr_index),
        .write_data         (chroma_wr_data),
        .write_end          (chroma_wr_end),
        .chroma_loaded      (chroma_loaded),
        .commit_clear       (commit_clear),
        .commit_valid       (commit_valid),
        .commit_x           (commit_x),
        .commit_y           (commit_y),
        .commit_log2_w      (commit_log2_w),
        .commit_log2_h      (commit_log2_h),
        .read_valid         (chroma_read_valid),
        .read_beat          (chroma_read_beat),
        .read_tile          (chroma_read_tile),
        .read_data_valid    (chroma_read_data_valid),
        .read_data_beat     (chroma_read_data_beat),
        .read_data_ancestor (chroma_read_data_ancestor),
        .read_data          (chroma_read_data)
    );

    // ------------------------------------------------------------------------
    // Output writer
    // ------------------------------------------------------------------------

    output_writer u_output_writer (
        .clk                       (clk),
        .rst                       (rst),
        .scan_en                   (scan_en),
        .decision_done             (decision_done),
        .hdr_ctu_x                 (hdr_ctu_x),
        .hdr_ctu_y                 (hdr_ctu_y),
        .tree_rd_valid             (tree_rd_valid),
        .tree_rd_addr              (tree_rd_addr),
        .tree_rd_data_valid        (tree_rd_data_valid),
        .tree_rd_data              (tree_rd_data),
        .lookup_valid              (lookup_valid),
        .lookup_addr               (lookup_addr),
        .lookup_resp_valid         (lookup_resp_valid),
        .lookup_desc               (lookup_desc),
        .lookup_child_in           (lookup_child_in),
        .commit_clear              (commit_clear),
        .commit_valid              (commit_valid),
        .commit_x                  (commit_x),
        .commit_y                  (commit_y),
        .commit_log2_w             (commit_log2_w),
        .commit_log2_h             (commit_log2_h),
        .chroma_loaded             (chroma_loaded),
        .chroma_read_valid         (chroma_read_valid),
        .chroma_read_beat          (chroma_read_beat),
        .chroma_read_tile          (chroma_read_tile),
        .chroma_read_data_valid    (chroma_read_data_valid),
        .chroma_read_data_beat     (chroma_read_data_beat),
        .chroma_read_data_ancestor (chroma_read_data_ancestor),
        .chroma_read_data          (chroma_read_data),
        .bank_release              (bank_release),
        .chroma_free               (chroma_free),
        .unit_done                 (unit_done),
        .tree_valid                (tree_valid),
        .tree_data                 (tree_data),
        .tree_ready                (tree_ready),
        .chroma_valid              (chroma_valid),
        .chroma_data               (chroma_data),
        .chroma_ready              (chroma_ready)
    );

    // ------------------------------------------------------------------------
    // Register block and configuration crossing
    // ------------------------------------------------------------------------

    reg_block #(
        .LANES (LANES)
    ) u_reg_block (
        .reg_clk      (reg_clk),
        .reg_rst      (reg_rst),
        .scan_en      (scan_en),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .cfg_bits     (cfg_bits),
        .cfg_send     (cfg_send),
        .cfg_sent     (cfg_sent),
        .status       (status_reg),
        .status_clear (status_clear)
    );

    config_sync u_config_sync (
        .reg_clk      (reg_clk),
        .reg_rst      (reg_rst),
        .cfg_bits     (cfg_bits),
        .cfg_send     (cfg_send),
        .cfg_sent     (cfg_sent),
        .status_reg   (status_reg),
        .status_clear (status_clear),
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .take         (unit_header),
        .pic_w        (cfg_pic_w),
        .pic_h        (cfg_pic_h),
        .split_rules  (cfg_split_rules),
        .rates        (cfg_rates),
        .enable       (cfg_enable),
        .unit_done    (unit_done),
        .format_error (format_error)
    );

endmodule
