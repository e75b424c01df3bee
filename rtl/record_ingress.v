// ----------------------------------------------------------------------------
// record_ingress.v    West port, record decode and bank writes
// ----------------------------------------------------------------------------

module record_ingress #(
    parameter BANK_WRITE_EDGES = 2
) (
    input              clk,
    input              rst,
    input              scan_en,

    input              cin_valid,
    input      [255:0] cin_data,
    output reg         cin_ready,

    output reg         unit_header,
    output reg [15:0]  hdr_lambda,
    output reg [7:0]   hdr_ctu_x,
    output reg [7:0]   hdr_ctu_y,
    output reg         costs_done,
    input              bank_release,
    input              chroma_free,

    output     [3:0]   ing_wr_valid,
    output     [43:0]  ing_wr_addr,
    output     [127:0] ing_wr_data,

    output     [3:0]   chroma_wr_valid,
    output     [39:0]  chroma_wr_index,
    output     [239:0] chroma_wr_data,
    output reg         chroma_wr_end,

    output reg         format_error
);

    // ------------------------------------------------------------------------
    // Record kinds
    // ------------------------------------------------------------------------

    localparam [3:0] KIND_EMPTY       = 4'd0;
    localparam [3:0] KIND_HEADER      = 4'd1;
    localparam [3:0] KIND_COST        = 4'd2;
    localparam [3:0] KIND_CHROMA_COST = 4'd3;
    localparam [3:0] KIND_CHROMA      = 4'd4;
    localparam [3:0] KIND_END         = 4'd5;

    localparam [9:0] CHROMA_RECORDS   = 10'd768;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    reg          port_valid;
    reg  [255:0] port_data;
    reg  [7:0]   port_stamp;

    reg          head_valid;
    reg  [255:0] head_data;
    reg  [3:0]   head_pending;
    reg          head_fresh;
    reg          head_first_cycle;
    reg          head_second_cycle;
    reg  [7:0]   head_stamp;

    reg          next_valid;
    reg  [255:0] next_data;
    reg  [3:0]   next_pending;
    reg  [7:0]   next_stamp;

    reg          read_in_flight;
    wire [255:0] fifo_read_data;
    wire [8:0]   fifo_count;

    reg          unit_open;
    reg          cost_phase;
    reg          banks_owned;
    reg          store_busy;
    reg  [9:0]   chroma_count;

    reg  [3:0]   station_cost_valid;
    reg  [3:0]   station_chroma_valid;
    reg  [239:0] station_data;
    reg  [39:0]  station_chroma_index;
    reg          station_clean;
    reg  [7:0]   station_stamp;
    reg          station_close;

    reg  [7:0]   cycle_count;

    // ------------------------------------------------------------------------
    // Clock gate for the beat datapath
    // ------------------------------------------------------------------------

    wire accept = cin_valid & cin_ready;
    wire datapath_enable = accept | port_valid | head_valid | next_valid | read_in_flight | (fifo_count != 9'd0);
    wire datapath_clk;

    clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .rst         (rst),
        .test_enable (scan_en),
        .gclk        (datapath_clk)
    );

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= accept;
        end
    end

    always @(posedge datapath_clk) begin
        if (accept) begin
            port_data  <= cin_data;
            port_stamp <= cycle_count;
        end
    end

    // ------------------------------------------------------------------------
    // Head beat decode
    // ------------------------------------------------------------------------

    reg  [3:0]  kind        [0:3];
    reg  [2:0]  bank        [0:3];
    reg  [3:0]  first_pending;
    reg  [3:0]  first_kind;
    reg         chroma_below_limit [0:3];

    integer s;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            kind[s] = head_data[64*s+60 +: 4];
            bank[s] = head_data[64*s+48 +: 3];
            chroma_below_limit[s] = (chroma_count + s[9:0]) < CHROMA_RECORDS;
        end
    end

    always @(*) begin
        first_pending = 4'b0000;
        if (head_pending[0]) begin
            first_pending = 4'b0001;
        end else if (head_pending[1]) begin
            first_pending = 4'b0010;
        end else if (head_pending[2]) begin
            first_pending = 4'b0100;
        end else if (head_pending[3]) begin
            first_pending = 4'b1000;
        end
        first_kind = ({4{first_pending[0]}} & kind[0])
                   | ({4{first_pending[1]}} & kind[1])
                   | ({4{first_pending[2]}} & kind[2])
                   | ({4{first_pending[3]}} & kind[3]);
    end

    // ------------------------------------------------------------------------
    // Record execution
    // ------------------------------------------------------------------------

    // A cycle executes one class of records, a contiguous run of pending slots
    // from the first one. Header, end and rejected records run alone, so that
    // each format error gives its own pulse.
    wire first_is_header = (first_kind == KIND_HEADER);
    wire first_is_cost   = (first_kind == KIND_COST) | (first_kind == KIND_CHROMA_COST);
    wire first_is_chroma = (first_kind == KIND_CHROMA);
    wire first_is_end    = (first_kind == KIND_END);

    wire take_header     = head_valid & first_is_header & ~unit_open & ~banks_owned;
    wire reject_header   = head_valid & first_is_header & unit_open;
    wire run_costs       = head_valid & first_is_cost & unit_open & cost_phase;
    wire reject_cost     = head_valid & first_is_cost & ~(unit_open & cost_phase);
    wire run_chroma      = head_valid & first_is_chroma & unit_open & chroma_below_limit[0] & ~store_busy;
    wire reject_chroma   = head_valid & first_is_chroma & ~(unit_open & chroma_below_limit[0]);
    wire take_end        = head_valid & first_is_end & unit_open & ~store_busy;
    wire reject_end      = head_valid & first_is_end & ~unit_open;
    wire reject_reserved = head_valid & (first_kind > KIND_END);

    wire reject = reject_header | reject_cost | reject_chroma | reject_end | reject_reserved;
    wire single = take_header | take_end | reject;

    reg [3:0] run_mask;
    reg [3:0] chroma_mask;
    reg [7:0] banks_used;
    reg [2:0] chroma_run;
    reg [39:0] chroma_index;
    reg       run_stopped;

    always @(*) begin
        run_mask     = 4'b0000;
        chroma_mask  = 4'b0000;
        banks_used   = 8'b0;
        chroma_run   = 3'd0;
        chroma_index = 40'b0;
        run_stopped  = 1'b0;
        for (s = 0; s < 4; s = s + 1) begin
            if (head_pending[s] && !run_stopped) begin
                if (run_costs && (kind[s] == KIND_COST || kind[s] == KIND_CHROMA_COST) && !banks_used[bank[s]]) begin
                    run_mask[s] = 1'b1;
                    banks_used[bank[s]] = 1'b1;
                end else if (run_chroma && kind[s] == KIND_CHROMA && chroma_below_limit[chroma_run[1:0]]) begin
                    run_mask[s]    = 1'b1;
                    chroma_mask[s] = 1'b1;
                    chroma_index[10*s +: 10] = chroma_count + {7'b0, chroma_run};
                    chroma_run     = chroma_run + 3'd1;
                end else begin
                    run_stopped = 1'b1;
                end
            end
        end
    end

    wire [3:0] done_mask     = single ? first_pending : run_mask;
    wire [3:0] still_pending = head_pending & ~done_mask;
    wire       head_pop      = head_valid & (still_pending == 4'b0000);
    wire       close_costs   = cost_phase & (run_chroma | take_end);

    // ------------------------------------------------------------------------
    // Beat queue and staging FIFO flow
    // ------------------------------------------------------------------------

    // The queue holds the head beat and one more. A FIFO read lands two
    // cycles after it is issued, so reads are issued only while both landing
    // beats will find room even if the head does not move.
    wire [1:0] queue_count = {1'b0, head_valid} + {1'b0, next_valid};
    wire [2:0] queue_after = {1'b0, queue_count} - {2'b0, head_pop};

    wire bypass     = port_valid & (fifo_count == 9'd0) & ~read_in_flight & (queue_after <= 3'd1);
    wire fifo_write = port_valid & ~bypass;
    wire fifo_read  = (fifo_count != 9'd0) & ~port_valid & (queue_after + {2'b0, read_in_flight} <= 3'd1);

    wire         push         = bypass | read_in_flight;
    wire [255:0] push_data    = read_in_flight ? fifo_read_data : port_data;
    wire [7:0]   push_stamp   = read_in_flight ? cycle_count : port_stamp;

    reg [3:0] push_pending;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            push_pending[s] = (push_data[64*s+60 +: 4] != KIND_EMPTY);
        end
    end

    staging_fifo u_staging_fifo (
        .clk        (datapath_clk),
        .rst        (rst),
        .write      (fifo_write),
        .write_data (port_data),
        .read       (fifo_read),
        .read_data  (fifo_read_data),
        .count      (fifo_count)
    );

    always @(posedge clk) begin
        if (rst) begin
            read_in_flight <= 1'b0;
        end else begin
            read_in_flight <= fifo_read;
        end
    end

    // Queue control
    wire load_head_from_next = head_pop & next_valid;
    wire load_head_from_push = push & (~head_valid | (head_pop & ~next_valid));
    wire load_next_from_push = push & ~load_head_from_push;

    always @(posedge clk) begin
        if (rst) begin
            head_valid        <= 1'b0;
            head_pending      <= 4'b0000;
            head_fresh        <= 1'b0;
            head_first_cycle  <= 1'b0;
            head_second_cycle <= 1'b0;
            next_valid        <= 1'b0;
            next_pending      <= 4'b0000;
        end else begin
            head_second_cycle <= head_valid & head_first_cycle & ~head_pop & (done_mask != 4'b0000);
            if (load_head_from_next) begin
                head_valid       <= 1'b1;
                head_pending     <= next_pending;
                head_fresh       <= 1'b0;
                head_first_cycle <= 1'b1;
            end else if (load_head_from_push) begin
                head_valid       <= 1'b1;
                head_pending     <= push_pending;
                head_fresh       <= bypass;
                head_first_cycle <= 1'b1;
            end else begin
                head_valid       <= head_valid & ~head_pop;
                head_pending     <= still_pending;
                head_first_cycle <= 1'b0;
            end

            if (load_next_from_push) begin
                next_valid   <= 1'b1;
                next_pending <= push_pending;
            end else if (load_head_from_next) begin
                next_valid   <= 1'b0;
            end
        end
    end

    always @(posedge datapath_clk) begin
        if (load_head_from_next) begin
            head_data  <= next_data;
            head_stamp <= next_stamp;
        end else if (load_head_from_push) begin
            head_data  <= push_data;
            head_stamp <= push_stamp;
        end
        if (load_next_from_push) begin
            next_data  <= push_data;
            next_stamp <= push_stamp;
        end
    end

    // The port stays ready while the FIFO is empty, or while the queue is full
    // so that the FIFO fills behind a waiting head. It drops while the FIFO
    // drains, and early enough that a beat in flight still finds room.
    wire [8:0] fifo_count_after = fifo_count + {8'b0, fifo_write} - {8'b0, fifo_read};
    wire [1:0] queue_count_after = queue_after[1:0] + {1'b0, push};

    always @(posedge clk) begin
        if (rst) begin
            cin_ready <= 1'b0;
        end else begin
            cin_ready <= (fifo_count_after <= 9'd253) & ((fifo_count_after == 9'd0) | (queue_count_after == 2'd2));
        end
    end

    // ------------------------------------------------------------------------
    // Unit state and ownership
    // ------------------------------------------------------------------------

    reg [63:0] first_record;

    always @(*) begin
        first_record = ({64{first_pending[0]}} & head_data[63:0])
                     | ({64{first_pending[1]}} & head_data[127:64])
                     | ({64{first_pending[2]}} & head_data[191:128])
                     | ({64{first_pending[3]}} & head_data[255:192]);
    end

    always @(posedge clk) begin
        if (rst) begin
            unit_open     <= 1'b0;
            cost_phase    <= 1'b0;
            banks_owned   <= 1'b0;
            store_busy    <= 1'b0;
            chroma_count  <= 10'd0;
            unit_header   <= 1'b0;
            format_error  <= 1'b0;
            chroma_wr_end <= 1'b0;
        end else begin
            unit_header   <= take_header;
            format_error  <= reject;
            chroma_wr_end <= take_end;

            if (take_header) begin
                unit_open    <= 1'b1;
                cost_phase   <= 1'b1;
                chroma_count <= 10'd0;
            end else if (take_end) begin
                unit_open    <= 1'b0;
                cost_phase   <= 1'b0;
            end else begin
                if (close_costs) begin
                    cost_phase <= 1'b0;
                end
                if (run_chroma) begin
                    chroma_count <= chroma_count + {7'b0, chroma_run};
                end
            end

            if (take_header) begin
                banks_owned <= 1'b1;
            end else if (bank_release) begin
                banks_owned <= 1'b0;
            end

            if (take_end) begin
                store_busy <= 1'b1;
            end else if (chroma_free) begin
                store_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (take_header) begin
            hdr_ctu_x  <= first_record[47:40];
            hdr_ctu_y  <= first_record[39:32];
            hdr_lambda <= first_record[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Station toward the banks and the chroma store
    // ------------------------------------------------------------------------

    wire [3:0] cost_mask = run_costs ? run_mask : 4'b0000;

    always @(posedge clk) begin
        if (rst) begin
            station_cost_valid   <= 4'b0000;
            station_chroma_valid <= 4'b0000;
            station_close        <= 1'b0;
            costs_done           <= 1'b0;
        end else begin
            station_cost_valid   <= cost_mask;
            station_chroma_valid <= chroma_mask;
            station_close        <= close_costs;
            costs_done           <= station_close;
        end
    end

    always @(posedge datapath_clk) begin
        if (run_costs | run_chroma) begin
            station_data         <= {head_data[251:192], head_data[187:128], head_data[123:64], head_data[59:0]};
            station_chroma_index <= chroma_index;
            station_stamp        <= head_stamp;
            station_clean        <= head_fresh & (head_first_cycle | head_second_cycle);
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            assign ing_wr_addr[11*slot +: 11]      = station_data[60*slot+48 +: 11];
            assign ing_wr_data[32*slot +: 32]      = {6'b0, station_data[60*slot +: 26]};
            assign chroma_wr_data[60*slot +: 60]   = station_data[60*slot +: 60];
            assign chroma_wr_index[10*slot +: 10]  = station_chroma_index[10*slot +: 10];
        end
    endgenerate

    assign ing_wr_valid    = station_cost_valid;
    assign chroma_wr_valid = station_chroma_valid;

    // ------------------------------------------------------------------------
    // Latency check
    // ------------------------------------------------------------------------

    // A cost record that bypassed the FIFO and ran in the first two cycles of
    // its beat must reach its bank within five cycles of the port edge.
    always @(posedge clk) begin
        if (rst) begin
            cycle_count <= 8'd0;
        end else begin
            cycle_count <= cycle_count + 8'd1;
        end
    end

    wire [7:0] station_age = cycle_count - station_stamp;

    always @(posedge clk) begin
        if (!rst && station_clean && station_cost_valid != 4'b0000) begin
            assert (station_age - 8'd1 + BANK_WRITE_EDGES <= 8'd5)
                else $error("record_ingress: cost record reached its bank %0d cycles after the port", station_age - 8'd1 + BANK_WRITE_EDGES);
        end
    end

endmodule
