// ----------------------------------------------------------------------------
// output_stage_tb.sv    Unit testbench of the east output stage
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module output_stage_tb;

    localparam int WIDTH        = 64;
    localparam int CYCLE_LIMIT  = 40000;
    localparam int DRAIN_LIMIT  = 1000;
    localparam int SOURCE_DEPTH = 4;
    localparam int REPORT_LIMIT = 20;

    typedef enum int {
        READY_LOW,
        READY_HIGH,
        READY_WAIT_ONE,
        READY_TOGGLE,
        READY_RANDOM,
        READY_BURSTS
    } ready_mode_t;

    // =========================================================================
    // Clock and unit
    // =========================================================================
    logic             clk          = 1'b0;
    logic             rst          = 1'b1;
    logic             source_valid = 1'b0;
    logic [WIDTH-1:0] source_word  = 'x;
    logic             port_ready   = 1'b0;

    wire              source_take;
    wire              port_load;
    wire  [WIDTH-1:0] load_word;
    wire              skid_full;
    wire              port_busy;
    wire              port_valid;
    wire  [WIDTH-1:0] port_data;

    always #0.5 clk = ~clk;

    output_stage #(
        .WIDTH        (WIDTH)
    ) dut (
        .control_clk  (clk),
        .data_clk     (clk),
        .rst          (rst),
        .source_valid (source_valid),
        .source_word  (source_word),
        .source_take  (source_take),
        .port_load    (port_load),
        .load_word    (load_word),
        .skid_full    (skid_full),
        .port_busy    (port_busy),
        .port_valid   (port_valid),
        .port_data    (port_data),
        .port_ready   (port_ready)
    );

    // =========================================================================
    // Phase controls
    // =========================================================================
    // The sequence writes these at the falling edge, so the rising edge
    // reads them without a race.
    ready_mode_t ready_mode      = READY_LOW;
    int          ready_percent   = 0;
    int          arrival_percent = 0;
    int          words_left      = 0;
    int          reset_request   = 0;
    int          phase_index     = 0;
    string       phase_name      = "start";

    // =========================================================================
    // Bench state
    // =========================================================================
    logic [WIDTH-1:0] source_queue[$];
    logic [WIDTH-1:0] reference_queue[$];
    logic [WIDTH-1:0] expected_queue[$];
    logic             reference_valid = 1'b0;
    logic [WIDTH-1:0] reference_data  = '0;

    int          reset_left   = 2;
    bit          reset_seen   = 1'b0;
    bit          reset_before = 1'b1;
    int          stall_left   = 0;
    bit [31:0]   ready_state  = 32'h1;
    bit [31:0]   source_state = 32'h1;
    int          serial       = 0;
    longint      cycle        = 0;

    int          failures     = 0;
    string       first_failure;

    // Counts of the current phase
    int          produced;
    int          received;
    int          dropped;
    int          phase_cycles;
    int          skid_cycles;
    int          stall_cycles;
    int          skid_takes;
    int          skid_loads;
    int          stalled_loads;
    int          resets;
    int          resets_skid_full;
    int          resets_port_only;
    int          resets_empty;
    int          first_cycle_loads;

    // Totals
    int          total_words   = 0;
    longint      total_cycles  = 0;

    function automatic void clear_counts();
        produced          = 0;
        received          = 0;
        dropped           = 0;
        phase_cycles      = 0;
        skid_cycles       = 0;
        stall_cycles      = 0;
        skid_takes        = 0;
        skid_loads        = 0;
        stalled_loads     = 0;
        resets            = 0;
        resets_skid_full  = 0;
        resets_port_only  = 0;
        resets_empty      = 0;
        first_cycle_loads = 0;
    endfunction

    function automatic void fail(string message);
        failures++;
        if (failures == 1)
            first_failure = $sformatf("cycle %0d, phase %s: %s", cycle, phase_name, message);
        if (failures <= REPORT_LIMIT)
            $display("ERROR cycle %0d, phase %s: %s", cycle, phase_name, message);
    endfunction

    function automatic bit [31:0] step(bit [31:0] state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic bit ready_chance(int percent);
        ready_state = step(ready_state);
        return (ready_state % 100) < percent;
    endfunction

    function automatic bit source_chance(int percent);
        source_state = step(source_state);
        return (source_state % 100) < percent;
    endfunction

    // =========================================================================
    // Checks of one cycle
    // =========================================================================
    // Every value here is the one held in the cycle that ends at this edge.
    // The reference port register loads from a queue of the skid word and
    // the source words, whenever that queue holds a word and the register
    // is empty or its word transfers.
    function automatic void check_cycle();
        int behind;

        if ($isunknown({port_valid, port_busy, skid_full, source_take}) ||
            (!rst && $isunknown(port_load))) begin
            fail($sformatf("unknown control output: port_valid %b port_busy %b skid_full %b source_take %b port_load %b",
                           port_valid, port_busy, skid_full, source_take, port_load));
            return;
        end

        // Port against the reference
        if (port_valid !== reference_valid)
            fail($sformatf("port_valid %b, the reference port %b", port_valid, reference_valid));
        else if (port_valid && port_data !== reference_data)
            fail($sformatf("port_data %h, the reference port %h", port_data, reference_data));
        if (port_busy !== port_valid)
            fail($sformatf("port_busy %b with port_valid %b", port_busy, port_valid));

        // Skid and source
        if (skid_full && !port_valid)
            fail("skid full behind an empty port register");
        if (skid_full && source_take)
            fail("source_take while the skid is full");
        if (source_take !== (source_valid & ~skid_full))
            fail($sformatf("source_take %b with source_valid %b and skid_full %b",
                           source_take, source_valid, skid_full));
        behind = source_queue.size() + (skid_full ? 1 : 0);
        if (reference_queue.size() != behind)
            fail($sformatf("%0d words behind the port register, the reference holds %0d",
                           behind, reference_queue.size()));

        // Port register load, judged outside reset only
        if (!rst) begin
            if (port_load !== ((skid_full | source_valid) & (~port_valid | port_ready)))
                fail($sformatf("port_load %b with skid_full %b source_valid %b port_valid %b port_ready %b",
                               port_load, skid_full, source_valid, port_valid, port_ready));
            else if (port_load && reference_queue.size() > 0 && load_word !== reference_queue[0])
                fail($sformatf("load_word %h, the reference queue head %h", load_word, reference_queue[0]));
            if (reset_before && source_valid && !port_load)
                fail("no load in the first cycle after reset");
        end
    endfunction

    function automatic void count_cycle();
        phase_cycles++;
        if (skid_full === 1'b1)
            skid_cycles++;
        if (port_valid === 1'b1 && !port_ready)
            stall_cycles++;
        if (rst)
            return;
        if (source_take === 1'b1 && port_valid === 1'b1 && !port_ready)
            skid_takes++;
        if (port_load === 1'b1 && skid_full === 1'b1)
            skid_loads++;
        if (port_load === 1'b1 && port_valid === 1'b0 && !port_ready)
            stalled_loads++;
        if (reset_before && port_load === 1'b1)
            first_cycle_loads++;
    endfunction

    // =========================================================================
    // Receiver
    // =========================================================================
    function automatic void receive(logic [WIDTH-1:0] word);
        received++;
        if (expected_queue.size() == 0) begin
            fail($sformatf("word %h transferred, none was sent", word));
            return;
        end
        if (word !== expected_queue[0])
            fail($sformatf("word %h transferred, %h expected next", word, expected_queue[0]));
        void'(expected_queue.pop_front());
    endfunction

    function automatic bit next_ready();
        case (ready_mode)
            READY_LOW:      return 1'b0;
            READY_HIGH:     return 1'b1;
            READY_WAIT_ONE: return port_valid === 1'b1 && !port_ready;
            READY_TOGGLE:   return !port_ready;
            READY_RANDOM:   return ready_chance(ready_percent);
            READY_BURSTS: begin
                if (stall_left > 0) begin
                    stall_left--;
                    return 1'b0;
                end
                if (ready_chance(ready_percent)) begin
                    ready_state = step(ready_state);
                    stall_left = ready_state % 8;
                    return 1'b0;
                end
                return 1'b1;
            end
            default:        return 1'b1;
        endcase
    endfunction

    // =========================================================================
    // Source
    // =========================================================================
    function automatic void produce();
        logic [WIDTH-1:0] word;
        int               room;

        if (words_left == 0)
            return;
        if (arrival_percent >= 100)
            room = SOURCE_DEPTH - source_queue.size();
        else
            room = source_chance(arrival_percent) ? 1 : 0;
        while (room > 0 && words_left > 0) begin
            source_state = step(source_state);
            word = {8'(phase_index), 24'(serial), source_state};
            serial++;
            source_queue.push_back(word);
            reference_queue.push_back(word);
            expected_queue.push_back(word);
            produced++;
            words_left--;
            room--;
        end
    endfunction

    // =========================================================================
    // One clock edge
    // =========================================================================
    always @(posedge clk) begin
        bit reset_next;

        cycle++;
        if (cycle > CYCLE_LIMIT) begin
            $display("ERROR cycle %0d, phase %s: watchdog, no end after %0d cycles", cycle, phase_name, CYCLE_LIMIT);
            fail("watchdog");
            finish_bench();
        end

        if (reset_seen)
            check_cycle();
        count_cycle();

        // Transfer at the port
        if (!rst && port_valid === 1'b1 && port_ready)
            receive(port_data);

        // Reference port
        if (rst) begin
            reference_valid = 1'b0;
            reference_queue.delete();
        end else if (reference_queue.size() > 0 && (!reference_valid || port_ready)) begin
            reference_data  = reference_queue.pop_front();
            reference_valid = 1'b1;
        end else if (port_ready) begin
            reference_valid = 1'b0;
        end

        // Source queue
        if (rst) begin
            if (reset_seen && !reset_before) begin
                resets++;
                if (skid_full === 1'b1)
                    resets_skid_full++;
                else if (port_valid === 1'b1)
                    resets_port_only++;
                else
                    resets_empty++;
            end
            dropped += expected_queue.size();
            expected_queue.delete();
            source_queue.delete();
            reset_seen = 1'b1;
        end else if (source_take === 1'b1) begin
            if (source_queue.size() == 0)
                fail("source_take with an empty source queue");
            else
                void'(source_queue.pop_front());
        end

        // Reset sequence
        reset_before = rst;
        if (reset_request > 0) begin
            reset_left = reset_request;
            reset_request = 0;
        end
        reset_next = reset_left > 0;
        if (reset_left > 0)
            reset_left--;
        rst <= reset_next;

        // Arrivals wait until the reset ends, and the receiver holds its
        // ready low during a reset.
        if (!reset_next)
            produce();
        source_valid <= source_queue.size() > 0;
        source_word  <= source_queue.size() > 0 ? source_queue[0] : 'x;
        port_ready   <= reset_next ? 1'b0 : next_ready();
    end

    // =========================================================================
    // Phases
    // =========================================================================
    task automatic start_phase(int index, string name, ready_mode_t mode, int percent,
                               int arrivals, int words, bit [31:0] seed);
        phase_index     = index;
        phase_name      = name;
        ready_mode      = mode;
        ready_percent   = percent;
        arrival_percent = arrivals;
        words_left      = words;
        ready_state     = seed;
        source_state    = seed ^ 32'h9E37_79B9;
        stall_left      = 0;
        clear_counts();
    endtask

    function automatic string padded(string name);
        string result;

        result = name;
        while (result.len() < 14)
            result = {result, " "};
        return result;
    endfunction

    function automatic bit empty();
        return words_left == 0 && source_queue.size() == 0 && expected_queue.size() == 0 &&
               port_valid === 1'b0 && reset_left == 0 && !rst;
    endfunction

    task automatic drain();
        int waited;

        while (words_left > 0)
            @(negedge clk);
        waited = 0;
        while (!empty() && waited < DRAIN_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        if (!empty())
            fail($sformatf("not drained after %0d cycles: %0d words to send, %0d queued, %0d expected, port_valid %b",
                           DRAIN_LIMIT, words_left, source_queue.size(), expected_queue.size(), port_valid));
    endtask

    task automatic finish_phase(bit need_skid, int need_stalled_loads);
        drain();
        if (received != produced - dropped)
            fail($sformatf("%0d words transferred, %0d sent and %0d dropped by reset",
                           received, produced, dropped));
        if (need_skid && (skid_takes == 0 || skid_loads == 0))
            fail($sformatf("the skid was not used: %0d takes into it, %0d loads from it", skid_takes, skid_loads));
        if (stalled_loads < need_stalled_loads)
            fail($sformatf("%0d loads into an empty port register under a stall, %0d needed",
                           stalled_loads, need_stalled_loads));
        $display("phase %s %5d words %5d transferred %3d dropped %5d cycles  skid %4d cycles  stall %4d cycles  skid loads %4d  stalled loads %3d",
                 padded(phase_name), produced, received, dropped, phase_cycles, skid_cycles, stall_cycles,
                 skid_loads, stalled_loads);
        total_words  += produced;
        total_cycles += phase_cycles;
    endtask

    task automatic wait_for_reset_end();
        @(negedge clk);
        while (rst || reset_left > 0)
            @(negedge clk);
    endtask

    task automatic finish_bench();
        if (failures == 0) begin
            $display("BENCH PASS %0d words in %0d cycles", total_words, total_cycles);
        end else begin
            $error("%0d checks failed", failures);
            $display("BENCH FAIL %0d checks failed, first at %s", failures, first_failure);
        end
        $finish;
    endtask

    initial begin
        clear_counts();
        wait_for_reset_end();

        // Ready low for one cycle in front of every word
        start_phase(1, "wait-one", READY_WAIT_ONE, 0, 100, 400, 32'h0000_A001);
        finish_phase(1'b1, 0);

        // Ready toggling every cycle
        start_phase(2, "toggle", READY_TOGGLE, 0, 100, 400, 32'h0000_B002);
        finish_phase(1'b1, 0);

        // Random ready at three densities
        start_phase(3, "random-25", READY_RANDOM, 25, 100, 300, 32'h0000_C003);
        finish_phase(1'b1, 0);
        start_phase(4, "random-50", READY_RANDOM, 50, 100, 300, 32'h0000_C004);
        finish_phase(1'b1, 0);
        start_phase(5, "random-85", READY_RANDOM, 85, 100, 300, 32'h0000_C005);
        finish_phase(1'b1, 0);

        // A word reaching an empty port register during a stall
        start_phase(6, "stall-arrival", READY_LOW, 0, 0, 0, 32'h0000_D006);
        repeat (3) @(negedge clk);
        words_left      = 1;
        arrival_percent = 100;
        repeat (4) @(negedge clk);
        if (port_valid !== 1'b1 || port_ready !== 1'b0 || skid_full !== 1'b0)
            fail($sformatf("the word is not waiting alone at the port: port_valid %b port_ready %b skid_full %b",
                           port_valid, port_ready, skid_full));
        ready_mode = READY_HIGH;
        finish_phase(1'b0, 1);

        // Source gaps under stall bursts
        start_phase(7, "gaps-40", READY_BURSTS, 15, 40, 400, 32'h0000_D007);
        finish_phase(1'b0, 5);
        start_phase(8, "gaps-75", READY_BURSTS, 25, 75, 400, 32'h0000_D008);
        finish_phase(1'b1, 1);

        // Reset in mid-stream
        // Each reset is asked for in a cycle whose word cannot leave, so the
        // reset finds the state named.
        start_phase(9, "reset", READY_RANDOM, 60, 100, 100000, 32'h0000_E009);
        repeat (30) @(negedge clk);
        while (!(skid_full === 1'b1 && !port_ready))
            @(negedge clk);
        reset_request = 1;
        wait_for_reset_end();

        arrival_percent = 30;
        repeat (30) @(negedge clk);
        while (!(port_valid === 1'b1 && skid_full === 1'b0 && source_valid === 1'b0 && !port_ready))
            @(negedge clk);
        arrival_percent = 100;
        reset_request = 2;
        wait_for_reset_end();

        // A reset again in the first cycle after one ends
        repeat (30) @(negedge clk);
        reset_request = 3;
        wait_for_reset_end();
        reset_request = 1;
        wait_for_reset_end();

        // A reset of an empty stage
        arrival_percent = 0;
        while (port_valid !== 1'b0 || source_valid !== 1'b0)
            @(negedge clk);
        arrival_percent = 100;
        reset_request = 2;
        wait_for_reset_end();

        repeat (200) @(negedge clk);
        words_left = 0;
        finish_phase(1'b1, 0);
        if (resets != 5 || resets_skid_full == 0 || resets_port_only == 0 || resets_empty == 0)
            fail($sformatf("%0d resets, %0d with the skid full, %0d with the port register alone, %0d empty",
                           resets, resets_skid_full, resets_port_only, resets_empty));
        if (first_cycle_loads != resets)
            fail($sformatf("%0d loads in the first cycle after %0d resets", first_cycle_loads, resets));
        $display("phase %s %0d resets: %0d with the skid full, %0d with the port register alone, %0d empty",
                 padded(phase_name), resets, resets_skid_full, resets_port_only, resets_empty);

        finish_bench();
    end

endmodule
