// ----------------------------------------------------------------------------
// record_ingress.v    West port, record decode and bank writes
// ----------------------------------------------------------------------------

module record_ingress #(
    parameter BANK_WRITE_EDGES = 1
) (
    input              clk,
    input              rst,
    input              scan_en,
    input              enable,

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
    // Record kinds and classes
    // ------------------------------------------------------------------------

    localparam [3:0] KIND_EMPTY       = 4'd0;
    localparam [3:0] KIND_HEADER      = 4'd1;
    localparam [3:0] KIND_COST        = 4'd2;
    localparam [3:0] KIND_CHROMA_COST = 4'd3;
    localparam [3:0] KIND_CHROMA      = 4'd4;
    localparam [3:0] KIND_END         = 4'd5;

    localparam [9:0] CHROMA_RECORDS   = 10'd768;

    // Classes, one-hot {reserved, end, chroma, cost, header}
    localparam CLASS_HEADER   = 0;
    localparam CLASS_COST     = 1;
    localparam CLASS_CHROMA   = 2;
    localparam CLASS_END      = 3;
    localparam CLASS_RESERVED = 4;

    function [3:0] first_of;
        input [3:0] mask;
        begin
            first_of = mask & ~{|mask[2:0], |mask[1:0], mask[0], 1'b0};
        end
    endfunction

    function [4:0] class_of;
        input [3:0]  slot;
        input [25:0] kinds;
        integer k;
        begin
            class_of = 5'b00000;
            for (k = 0; k < 4; k = k + 1) begin
                class_of = class_of | ({5{slot[k]}} & kinds[5*k +: 5]);
            end
        end
    endfunction

    // Kinds are kept one-hot per slot, {reserved, end, chroma, cost, header},
    // and the last six bits mark cost slots that share a bank with an
    // earlier cost slot.
    function [25:0] beat_kinds;
        input [255:0] data;
        reg   [3:0]   kind;
        reg   [3:0]   cost;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                kind                  = data[64*k+60 +: 4];
                cost[k]               = (kind == KIND_COST) | (kind == KIND_CHROMA_COST);
                beat_kinds[5*k]       = (kind == KIND_HEADER);
                beat_kinds[5*k+1]     = cost[k];
                beat_kinds[5*k+2]     = (kind == KIND_CHROMA);
                beat_kinds[5*k+3]     = (kind == KIND_END);
                beat_kinds[5*k+4]     = (kind > KIND_END);
            end
            beat_kinds[20] = cost[1] & cost[0] & (data[112 +: 3] == data[48 +: 3]);
            beat_kinds[21] = cost[2] & cost[0] & (data[176 +: 3] == data[48 +: 3]);
            beat_kinds[22] = cost[2] & cost[1] & (data[176 +: 3] == data[112 +: 3]);
            beat_kinds[23] = cost[3] & cost[0] & (data[240 +: 3] == data[48 +: 3]);
            beat_kinds[24] = cost[3] & cost[1] & (data[240 +: 3] == data[112 +: 3]);
            beat_kinds[25] = cost[3] & cost[2] & (data[240 +: 3] == data[176 +: 3]);
        end
    endfunction

    function [3:0] pending_of;
        input [25:0] kinds;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                pending_of[k] = |kinds[5*k +: 5];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    localparam QUEUE_DEPTH = 3;

    reg          port_valid;
    wire [255:0] port_data;
    wire [7:0]   port_stamp;

    reg  [1:0]   queue_count;
    reg  [1:0]   queue_head;
    reg  [1:0]   queue_tail;
    wire [255:0] queue_data    [0:QUEUE_DEPTH-1];
    reg  [3:0]   queue_pending [0:QUEUE_DEPTH-1];
    wire [25:0]  queue_kinds   [0:QUEUE_DEPTH-1];
    wire [7:0]   queue_stamp   [0:QUEUE_DEPTH-1];
    reg  [3:0]   head_pending;
    reg  [3:0]   head_first;
    reg  [4:0]   head_class;
    reg  [25:0]  head_kinds;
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
    reg  [3:0]   chroma_room;
    reg          header_enable;
    reg          discarding;

    reg  [3:0]   station_cost_valid;
    reg  [3:0]   station_chroma_valid;
    reg  [239:0] station_data;
    reg  [39:0]  station_chroma_index;
    reg          station_clean;
    reg  [7:0]   station_stamp;
    reg          station_close;

    reg  [7:0]   cycle_count;

    integer s;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    // The port registers are clocked only in a cycle that accepts a record,
    // by one gate for each group of 16 bits at the leaves of the clock tree.
    // A single gate at the root of all 264 registers sat early in the tree,
    // where cin_valid missed its enable setup.
    localparam PORT_GROUPS = 16;

    wire accept = cin_valid & cin_ready;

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

    genvar group;
    generate
        for (group = 0; group < PORT_GROUPS; group = group + 1) begin : g_port
            wire        group_clk;
            reg  [15:0] data;

            clock_gate u_port_gate (
                .clk         (clk),
                .enable      (accept),
                .rst         (rst),
                .test_enable (scan_en),
                .gclk        (group_clk)
            );

            always @(posedge group_clk) begin
                data <= cin_data[16*group +: 16];
            end

            assign port_data[16*group +: 16] = data;
        end
    endgenerate

    // Stamp of the accepted record
    wire stamp_clk;

    clock_gate u_stamp_gate (
        .clk         (clk),
        .enable      (accept),
        .rst         (rst),
        .test_enable (scan_en),
        .gclk        (stamp_clk)
    );

    reg [7:0] stamp;

    always @(posedge stamp_clk) begin
        stamp <= cycle_count;
    end

    assign port_stamp = stamp;

    // ------------------------------------------------------------------------
    // Beat decode on entry to the queue
    // ------------------------------------------------------------------------

    wire         push       = bypass | read_in_flight;
    wire [255:0] push_data  = read_in_flight ? fifo_read_data : port_data;
    wire [7:0]   push_stamp = read_in_flight ? cycle_count : port_stamp;

    // The port register and the FIFO are decoded apart, so that the source
    // select sits behind the decode.
    wire [25:0] port_kinds   = beat_kinds(port_data);
    wire [3:0]  port_pending = pending_of(port_kinds);
    wire [3:0]  port_first   = first_of(port_pending);
    wire [4:0]  port_class   = class_of(port_first, port_kinds);

    wire [25:0] fifo_kinds   = beat_kinds(fifo_read_data);
    wire [3:0]  fifo_pending = pending_of(fifo_kinds);
    wire [3:0]  fifo_first   = first_of(fifo_pending);
    wire [4:0]  fifo_class   = class_of(fifo_first, fifo_kinds);

    wire [25:0] push_kinds   = read_in_flight ? fifo_kinds : port_kinds;
    wire [3:0]  push_pending = read_in_flight ? fifo_pending : port_pending;
    wire [3:0]  push_first   = read_in_flight ? fifo_first : port_first;
    wire [4:0]  push_class   = read_in_flight ? fifo_class : port_class;

    // ------------------------------------------------------------------------
    // Head beat
    // ------------------------------------------------------------------------

    // The head's pending slots, kinds, first pending slot and the class of
    // that slot are registers of their own, so that the outcome of a cycle
    // comes straight from registers. Only the record data is read from the
    // ring.
    wire         head_valid = (queue_count != 2'd0);
    wire [255:0] head_data  = queue_data[queue_head];

    reg [3:0] is_cost;
    reg [3:0] is_chroma;
    reg [3:0] same_bank [0:3];

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            is_cost[s]   = head_kinds[5*s+CLASS_COST];
            is_chroma[s] = head_kinds[5*s+CLASS_CHROMA];
        end
        same_bank[0] = 4'b0000;
        same_bank[1] = {3'b000, head_kinds[20]};
        same_bank[2] = {2'b00, head_kinds[22], head_kinds[21]};
        same_bank[3] = {1'b0, head_kinds[25], head_kinds[24], head_kinds[23]};
    end

    // Number of pending slots ahead of each slot
    reg [1:0] slot_rank [0:3];

    always @(*) begin
        slot_rank[0] = 2'd0;
        slot_rank[1] = {1'b0, head_pending[0]};
        slot_rank[2] = {1'b0, head_pending[0]} + {1'b0, head_pending[1]};
        slot_rank[3] = {1'b0, head_pending[0]} + {1'b0, head_pending[1]} + {1'b0, head_pending[2]};
    end

    // Chroma store, record index of each slot and room flags. The flags are
    // registers, set from the count that a run leaves, because a compare of
    // the count itself would sit behind the run.
    reg [9:0] chroma_next [0:4];
    reg [7:0] room_ahead;

    always @(*) begin
        for (s = 0; s < 5; s = s + 1) begin
            chroma_next[s] = chroma_count + s[9:0];
        end
        for (s = 0; s < 8; s = s + 1) begin
            room_ahead[s] = (chroma_count < CHROMA_RECORDS - s[9:0]);
        end
    end

    // ------------------------------------------------------------------------
    // Record execution
    // ------------------------------------------------------------------------

    // A cycle executes one class of records, a run of pending slots from the
    // first one. Header, end and rejected records run alone, so that each
    // format error gives its own pulse.
    wire first_is_header   = head_class[CLASS_HEADER];
    wire first_is_cost     = head_class[CLASS_COST];
    wire first_is_chroma   = head_class[CLASS_CHROMA];
    wire first_is_end      = head_class[CLASS_END];
    wire first_is_reserved = head_class[CLASS_RESERVED];

    wire take_header     = head_valid & first_is_header & ~unit_open & ~banks_owned & header_enable;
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

    // Records dropped while no unit is open form one run up to the next
    // header, and the run counts as one format error. A clk reset in
    // mid-unit would otherwise add one for every record of the cut unit.
    wire reject_orphan = (reject_cost | reject_chroma | reject_end) & ~unit_open;

    // Every pending slot ahead of a run member is in the run too, so each slot
    // is judged against all pending slots ahead of it, and a run is the prefix
    // of slots that pass.
    reg [3:0] cost_fits;
    reg [3:0] chroma_fits;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            cost_fits[s]   = ~head_pending[s] | (is_cost[s] & ((same_bank[s] & head_pending) == 4'b0000));
            chroma_fits[s] = ~head_pending[s] | (is_chroma[s] & chroma_room[slot_rank[s]]);
        end
    end

    wire [3:0] cost_run   = head_pending & {&cost_fits[3:0], &cost_fits[2:0], &cost_fits[1:0], cost_fits[0]};
    wire [3:0] chroma_run = head_pending & {&chroma_fits[3:0], &chroma_fits[2:0], &chroma_fits[1:0], chroma_fits[0]};

    wire [3:0] run_mask    = ({4{run_costs}} & cost_run) | ({4{run_chroma}} & chroma_run);
    wire [3:0] chroma_mask = {4{run_chroma}} & chroma_run;
    wire [3:0] done_mask   = single ? head_first : run_mask;

    wire [2:0] chroma_taken = {2'b00, chroma_mask[0]} + {2'b00, chroma_mask[1]}
                            + {2'b00, chroma_mask[2]} + {2'b00, chroma_mask[3]};

    reg [39:0] chroma_index;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            chroma_index[10*s +: 10] = chroma_next[{1'b0, slot_rank[s]}];
        end
    end

    // What is left of the head after each outcome is worked out beside the
    // outcome, which then only selects.
    wire [3:0] left_single = head_pending & ~head_first;
    wire [3:0] left_costs  = head_pending & ~cost_run;
    wire [3:0] left_chroma = head_pending & ~chroma_run;

    wire [3:0] first_single = first_of(left_single);
    wire [3:0] first_costs  = first_of(left_costs);
    wire [3:0] first_chroma = first_of(left_chroma);

    reg  [3:0] still_pending;
    reg  [3:0] still_first;
    reg        head_pop;

    always @(*) begin
        if (single) begin
            still_pending = left_single;
            still_first   = first_single;
        end else if (run_costs) begin
            still_pending = left_costs;
            still_first   = first_costs;
        end else if (run_chroma) begin
            still_pending = left_chroma;
            still_first   = first_chroma;
        end else begin
            still_pending = head_pending;
            still_first   = head_first;
        end
        head_pop = head_valid & (still_first == 4'b0000);
    end

    wire [4:0] still_class = class_of(still_first, head_kinds);
    wire       close_costs = cost_phase & (run_chroma | take_end);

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

    // Beat that becomes head: the second in the ring, or else the one pushed
    wire [1:0]  second_index     = ring_next(queue_head);
    wire        second_queued    = queue_count[1];
    wire [3:0]  second_pending   = queue_pending[second_index];
    wire [25:0] second_kinds     = queue_kinds[second_index];
    wire [3:0]  second_first     = first_of(second_pending);
    wire [4:0]  second_class     = class_of(second_first, second_kinds);
    wire [3:0]  arriving_pending = second_queued ? second_pending : push_pending;
    wire [25:0] arriving_kinds   = second_queued ? second_kinds : push_kinds;
    wire [3:0]  arriving_first   = second_queued ? second_first : push_first;
    wire [4:0]  arriving_class   = second_queued ? second_class : push_class;

    always @(posedge clk) begin
        if (rst) begin
            queue_count       <= 2'd0;
            queue_head        <= 2'd0;
            queue_tail        <= 2'd0;
            queue_pending[0]  <= 4'b0000;
            queue_pending[1]  <= 4'b0000;
            queue_pending[2]  <= 4'b0000;
            head_pending      <= 4'b0000;
            head_first        <= 4'b0000;
            head_class        <= 5'b00000;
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
            end
            if (becomes_head) begin
                head_pending <= arriving_pending;
                head_first   <= arriving_first;
                head_class   <= arriving_class;
            end else if (head_valid) begin
                head_pending <= still_pending;
                head_first   <= still_first;
                head_class   <= still_class;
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

    // Station gates of the queue entries, one opening on each push into it
    genvar entry;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
            wire         entry_clk;
            reg  [255:0] data;
            reg  [25:0]  kinds;
            reg  [7:0]   stamp;

            clock_gate u_entry_gate (
                .clk         (datapath_clk),
                .enable      (push & (queue_tail == entry)),
                .rst         (rst),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                data  <= push_data;
                kinds <= push_kinds;
                stamp <= push_stamp;
            end

            assign queue_data[entry]  = data;
            assign queue_kinds[entry] = kinds;
            assign queue_stamp[entry] = stamp;
        end
    endgenerate

    always @(posedge datapath_clk) begin
        if (becomes_head) begin
            head_kinds <= arriving_kinds;
        end
    end

    // The port stays ready while the FIFO is empty, or while the queue is full
    // so that the FIFO fills behind a waiting head. It drops while the FIFO
    // drains, and early enough that a beat in flight still finds room.
    // The count after this cycle's write or read is judged by compares of
    // the registered count, selected by the write and read.
    reg        fifo_room_after;
    reg        fifo_empty_after;
    wire       queue_filling = ({1'b0, queue_count} + {2'b0, push}) >= 3'd3;

    always @(*) begin
        if (fifo_write) begin
            fifo_room_after  = (fifo_count <= 9'd252);
            fifo_empty_after = 1'b0;
        end else if (fifo_read) begin
            fifo_room_after  = (fifo_count <= 9'd254);
            fifo_empty_after = (fifo_count == 9'd1);
        end else begin
            fifo_room_after  = (fifo_count <= 9'd253);
            fifo_empty_after = (fifo_count == 9'd0);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cin_ready <= 1'b0;
        end else begin
            cin_ready <= fifo_room_after & (fifo_empty_after | queue_filling);
        end
    end

    // ------------------------------------------------------------------------
    // Unit state and ownership
    // ------------------------------------------------------------------------

    // ENABLE comes from the crossing at the south edge and is registered here
    // before it gates the header. The register has no reset, because ENABLE
    // must pass a clk reset unchanged. At power-on it is unknown until the
    // reg_clk reset has crossed, so rst_n must be held low until then.
    always @(posedge clk) begin
        header_enable <= enable;
    end

    reg [63:0] first_record;

    always @(*) begin
        first_record = ({64{head_first[0]}} & head_data[63:0])
                     | ({64{head_first[1]}} & head_data[127:64])
                     | ({64{head_first[2]}} & head_data[191:128])
                     | ({64{head_first[3]}} & head_data[255:192]);
    end

    always @(posedge clk) begin
        if (rst) begin
            unit_open     <= 1'b0;
            cost_phase    <= 1'b0;
            banks_owned   <= 1'b0;
            store_busy    <= 1'b0;
            chroma_count  <= 10'd0;
            chroma_room   <= 4'b1111;
            unit_header   <= 1'b0;
            format_error  <= 1'b0;
            discarding    <= 1'b0;
            chroma_wr_end <= 1'b0;
        end else begin
            unit_header   <= take_header;
            format_error  <= reject & ~(reject_orphan & discarding);
            chroma_wr_end <= take_end;

            if (take_header) begin
                discarding <= 1'b0;
            end else if (reject_orphan) begin
                discarding <= 1'b1;
            end

            if (take_header) begin
                unit_open    <= 1'b1;
                cost_phase   <= 1'b1;
                chroma_count <= 10'd0;
                chroma_room  <= 4'b1111;
            end else if (take_end) begin
                unit_open    <= 1'b0;
                cost_phase   <= 1'b0;
            end else begin
                if (close_costs) begin
                    cost_phase <= 1'b0;
                end
                if (run_chroma) begin
                    chroma_count <= chroma_next[chroma_taken];
                    chroma_room  <= room_ahead[chroma_taken +: 4];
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

    // The header registers sit on the free-running clock, so a gate of their
    // own stops them between headers, at idle too.
    wire header_clk;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (take_header),
        .rst         (rst),
        .test_enable (scan_en),
        .gclk        (header_clk)
    );

    always @(posedge header_clk) begin
        hdr_ctu_x  <= first_record[47:40];
        hdr_ctu_y  <= first_record[39:32];
        hdr_lambda <= first_record[15:0];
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

    // The station follows the head in every cycle, and the valid bits mark
    // the slots that ran, which keeps the run decode off the wide enables.
    always @(posedge datapath_clk) begin
        if (head_valid) begin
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
