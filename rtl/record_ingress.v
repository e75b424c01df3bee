// ----------------------------------------------------------------------------
// record_ingress.v    West port, record decode and bank writes
// ----------------------------------------------------------------------------

module record_ingress #(
    parameter BANK_WRITE_EDGES = 1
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

    localparam QUEUE_DEPTH = 3;

    reg          port_valid;
    reg  [255:0] port_data;
    reg  [7:0]   port_stamp;

    reg  [1:0]   queue_count;
    reg  [1:0]   queue_head;
    reg  [1:0]   queue_tail;
    reg  [255:0] queue_data    [0:QUEUE_DEPTH-1];
    reg  [3:0]   queue_pending [0:QUEUE_DEPTH-1];
    reg  [25:0]  queue_kinds   [0:QUEUE_DEPTH-1];
    reg  [7:0]   queue_stamp   [0:QUEUE_DEPTH-1];
    reg          head_fresh;
    reg          head_first_cycle;
    reg          head_second_cycle;

    wire         bypass;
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

    integer s;
    integer r;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    wire accept = cin_valid & cin_ready;
    wire port_clk;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (accept),
        .rst         (rst),
        .test_enable (scan_en),
        .gclk        (port_clk)
    );

    wire datapath_enable = port_valid | (queue_count != 2'd0) | read_in_flight | (fifo_count != 9'd0);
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

    always @(posedge port_clk) begin
        port_data  <= cin_data;
        port_stamp <= cycle_count;
    end

    // ------------------------------------------------------------------------
    // Beat decode on entry to the queue
    // ------------------------------------------------------------------------

    wire         push       = bypass | read_in_flight;
    wire [255:0] push_data  = read_in_flight ? fifo_read_data : port_data;
    wire [7:0]   push_stamp = read_in_flight ? cycle_count : port_stamp;

    // Kinds are kept one-hot per slot, {reserved, end, chroma, cost, header},
    // and the last six bits mark cost slots that share a bank with an
    // earlier cost slot.
    reg  [3:0]  push_pending;
    reg  [25:0] push_kinds;
    reg  [3:0]  push_kind [0:3];
    reg  [3:0]  push_cost;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            push_kind[s]        = push_data[64*s+60 +: 4];
            push_pending[s]     = (push_kind[s] != KIND_EMPTY);
            push_cost[s]        = (push_kind[s] == KIND_COST) | (push_kind[s] == KIND_CHROMA_COST);
            push_kinds[5*s]     = (push_kind[s] == KIND_HEADER);
            push_kinds[5*s+1]   = push_cost[s];
            push_kinds[5*s+2]   = (push_kind[s] == KIND_CHROMA);
            push_kinds[5*s+3]   = (push_kind[s] == KIND_END);
            push_kinds[5*s+4]   = (push_kind[s] > KIND_END);
        end
        push_kinds[20] = push_cost[1] & push_cost[0] & (push_data[112 +: 3] == push_data[48 +: 3]);
        push_kinds[21] = push_cost[2] & push_cost[0] & (push_data[176 +: 3] == push_data[48 +: 3]);
        push_kinds[22] = push_cost[2] & push_cost[1] & (push_data[176 +: 3] == push_data[112 +: 3]);
        push_kinds[23] = push_cost[3] & push_cost[0] & (push_data[240 +: 3] == push_data[48 +: 3]);
        push_kinds[24] = push_cost[3] & push_cost[1] & (push_data[240 +: 3] == push_data[112 +: 3]);
        push_kinds[25] = push_cost[3] & push_cost[2] & (push_data[240 +: 3] == push_data[176 +: 3]);
    end

    // ------------------------------------------------------------------------
    // Head beat
    // ------------------------------------------------------------------------

    wire         head_valid   = (queue_count != 2'd0);
    wire [255:0] head_data    = queue_data[queue_head];
    wire [3:0]   head_pending = queue_pending[queue_head];
    wire [25:0]  head_kinds   = queue_kinds[queue_head];

    reg [3:0] is_header;
    reg [3:0] is_cost;
    reg [3:0] is_chroma;
    reg [3:0] is_end;
    reg [3:0] is_reserved;
    reg [3:0] same_bank [0:3];

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            is_header[s]   = head_kinds[5*s];
            is_cost[s]     = head_kinds[5*s+1];
            is_chroma[s]   = head_kinds[5*s+2];
            is_end[s]      = head_kinds[5*s+3];
            is_reserved[s] = head_kinds[5*s+4];
        end
        same_bank[0] = 4'b0000;
        same_bank[1] = {3'b000, head_kinds[20]};
        same_bank[2] = {2'b00, head_kinds[22], head_kinds[21]};
        same_bank[3] = {1'b0, head_kinds[25], head_kinds[24], head_kinds[23]};
    end

    reg [3:0] first_pending;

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
    end

    // Room left in the chroma store, and the record index of each chroma
    // record of the cycle
    reg [9:0] chroma_next [0:4];
    reg [4:0] chroma_room;

    always @(*) begin
        for (s = 0; s < 5; s = s + 1) begin
            chroma_next[s] = chroma_count + s[9:0];
            chroma_room[s] = (chroma_count < CHROMA_RECORDS - s[9:0]);
        end
    end

    // ------------------------------------------------------------------------
    // Record execution
    // ------------------------------------------------------------------------

    // A cycle executes one class of records, a run of pending slots from the
    // first one. Header, end and rejected records run alone, so that each
    // format error gives its own pulse.
    wire first_is_header   = |(first_pending & is_header);
    wire first_is_cost     = |(first_pending & is_cost);
    wire first_is_chroma   = |(first_pending & is_chroma);
    wire first_is_end      = |(first_pending & is_end);
    wire first_is_reserved = |(first_pending & is_reserved);

    wire take_header     = head_valid & first_is_header & ~unit_open & ~banks_owned;
    wire reject_header   = head_valid & first_is_header & unit_open;
    wire run_costs       = head_valid & first_is_cost & unit_open & cost_phase;
    wire reject_cost     = head_valid & first_is_cost & ~(unit_open & cost_phase);
    wire run_chroma      = head_valid & first_is_chroma & unit_open & chroma_room[0] & ~store_busy;
    wire reject_chroma   = head_valid & first_is_chroma & ~(unit_open & chroma_room[0]);
    wire take_end        = head_valid & first_is_end & unit_open & ~store_busy;
    wire reject_end      = head_valid & first_is_end & ~unit_open;
    wire reject_reserved = head_valid & first_is_reserved;

    wire reject = reject_header | reject_cost | reject_chroma | reject_end | reject_reserved;
    wire single = take_header | take_end | reject;

    reg [3:0]  run_mask;
    reg [3:0]  chroma_mask;
    reg [4:0]  chroma_run;
    reg [39:0] chroma_index;
    reg        run_stopped;

    // chroma_run is one-hot in the number of chroma records taken so far.
    always @(*) begin
        run_mask     = 4'b0000;
        chroma_mask  = 4'b0000;
        chroma_run   = 5'b00001;
        chroma_index = 40'b0;
        run_stopped  = 1'b0;
        for (s = 0; s < 4; s = s + 1) begin
            if (head_pending[s] && !run_stopped) begin
                if (run_costs && is_cost[s] && (same_bank[s] & run_mask) == 4'b0000) begin
                    run_mask[s] = 1'b1;
                end else if (run_chroma && is_chroma[s] && (chroma_run & chroma_room) != 5'b00000) begin
                    run_mask[s]    = 1'b1;
                    chroma_mask[s] = 1'b1;
                    for (r = 0; r < 4; r = r + 1) begin
                        if (chroma_run[r]) begin
                            chroma_index[10*s +: 10] = chroma_next[r];
                        end
                    end
                    chroma_run = {chroma_run[3:0], 1'b0};
                end else begin
                    run_stopped = 1'b1;
                end
            end
        end
    end

    reg [9:0] chroma_count_after;

    always @(*) begin
        chroma_count_after = chroma_count;
        for (r = 1; r < 5; r = r + 1) begin
            if (chroma_run[r]) begin
                chroma_count_after = chroma_next[r];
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

    // A FIFO read lands two cycles after it is issued. Reads, the bypass and
    // the port ready are decided without the head's progress in the same
    // cycle, which keeps the record decode off these paths. Three entries
    // then let the FIFO drain at one beat a cycle.
    assign bypass   = port_valid & (fifo_count == 9'd0) & ~read_in_flight & (queue_count != 2'd3);
    wire fifo_write = port_valid & ~bypass;
    wire fifo_read  = (fifo_count != 9'd0) & ~port_valid & ({1'b0, queue_count} + {2'b0, read_in_flight} <= 3'd2);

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

    // Queue ring. The head's progress moves only the head pointer, so the
    // wide entries are written from the tail pointer alone.
    function [1:0] ring_next;
        input [1:0] index;
        begin
            ring_next = (index == QUEUE_DEPTH - 1) ? 2'd0 : index + 2'd1;
        end
    endfunction

    wire becomes_head = (push & (queue_count == 2'd0)) | (head_pop & (queue_count != 2'd1 | push));

    always @(posedge clk) begin
        if (rst) begin
            queue_count       <= 2'd0;
            queue_head        <= 2'd0;
            queue_tail        <= 2'd0;
            queue_pending[0]  <= 4'b0000;
            queue_pending[1]  <= 4'b0000;
            queue_pending[2]  <= 4'b0000;
            head_fresh        <= 1'b0;
            head_first_cycle  <= 1'b0;
            head_second_cycle <= 1'b0;
        end else begin
            queue_count <= queue_count + {1'b0, push} - {1'b0, head_pop};
            if (push) begin
                queue_tail                <= ring_next(queue_tail);
                queue_pending[queue_tail] <= push_pending;
            end
            if (head_pop) begin
                queue_head <= ring_next(queue_head);
            end else if (head_valid) begin
                queue_pending[queue_head] <= still_pending;
            end
            head_fresh        <= bypass & ((queue_count == 2'd0) | (head_pop & queue_count == 2'd1));
            head_first_cycle  <= becomes_head;
            head_second_cycle <= head_valid & head_first_cycle & ~head_pop & (done_mask != 4'b0000);
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(push && queue_count == 2'd3)) else $error("record_ingress: beat queue overflow");
        end
    end

    always @(posedge datapath_clk) begin
        if (push) begin
            queue_data[queue_tail]  <= push_data;
            queue_kinds[queue_tail] <= push_kinds;
            queue_stamp[queue_tail] <= push_stamp;
        end
    end

    // The port stays ready while the FIFO is empty, or while the queue is full
    // so that the FIFO fills behind a waiting head. It drops while the FIFO
    // drains, and early enough that a beat in flight still finds room.
    wire [8:0] fifo_count_after = fifo_count + {8'b0, fifo_write} - {8'b0, fifo_read};
    wire       queue_filling    = ({1'b0, queue_count} + {2'b0, push}) >= 3'd3;

    always @(posedge clk) begin
        if (rst) begin
            cin_ready <= 1'b0;
        end else begin
            cin_ready <= (fifo_count_after <= 9'd253) & ((fifo_count_after == 9'd0) | queue_filling);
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
                    chroma_count <= chroma_count_after;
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
            station_stamp        <= queue_stamp[queue_head];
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
