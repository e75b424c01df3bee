// ----------------------------------------------------------------------------
// walk_pressure.sv    Tree-port stalls and walk checks for the locked bench
// ----------------------------------------------------------------------------

// Bound into the locked testbench's top. With +tree_stall=PCT it holds
// tree_ready low in bursts of up to 60 cycles, which fill the writer's
// queue while nodes with children return, as the locked runs never do.
// With +idle_gates it checks that the writer's clock gates stay off while
// the engine holds no unit.

module walk_pressure;

    int          stall_pct;
    int          idle_gates;
    bit          stall;
    int          burst_left;
    bit [31:0]   state;
    longint      cycle;
    longint      stall_cycles;
    longint      restarts_held;
    longint      restarts_issued;
    longint      full_cycles;
    longint      idle_checked;
    int          failures;

    wire clk = sarissa_tb.dut.clk;

    initial begin
        stall_pct = 0;
        idle_gates = 0;
        stall = 1'b0;
        burst_left = 0;
        state = 32'h2545_F491;
        cycle = 0;
        stall_cycles = 0;
        restarts_held = 0;
        restarts_issued = 0;
        full_cycles = 0;
        idle_checked = 0;
        failures = 0;
        void'($value$plusargs("tree_stall=%d", stall_pct));
        if ($test$plusargs("idle_gates"))
            idle_gates = 1;
    end

    function automatic int next_random();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return int'(state & 32'h7FFF_FFFF);
    endfunction

    // Stall bursts
    // A burst sets the bench's own tree sink to hold tree_ready low, so the
    // bench and the engine agree on every word taken. The bench's setting
    // is put back at the end of the burst.
    int saved_mode;

    always @(posedge clk) begin
        #(0.25);
        cycle = cycle + 1;
        if (stall_pct > 0) begin
            if (burst_left > 0) begin
                burst_left = burst_left - 1;
            end else if (stall) begin
                stall = 1'b0;
                sarissa_tb.tree_mode = saved_mode;
            end else if (sarissa_tb.tree_mode <= 1 && next_random() % 100 < stall_pct) begin
                stall = 1'b1;
                burst_left = 1 + next_random() % 60;
                saved_mode = sarissa_tb.tree_mode;
                sarissa_tb.tree_mode = 2;
            end
            if (stall)
                stall_cycles = stall_cycles + 1;
        end
    end

    // Walk events
    always @(posedge clk) begin
        if (sarissa_tb.dut.u_output_writer.hold_restart)
            restarts_held <= restarts_held + 1;
        if (sarissa_tb.dut.u_output_writer.issue_held)
            restarts_issued <= restarts_issued + 1;
        if (sarissa_tb.dut.u_output_writer.walking && !sarissa_tb.dut.u_output_writer.room)
            full_cycles <= full_cycles + 1;
    end

    // Idle clock gates
    // Once the resets are over and before the first record, no unit is held
    // and every input is quiet, so the writer's gates must be off.
    always @(posedge clk) begin
        if (idle_gates && sarissa_tb.dut.rst_n && sarissa_tb.dut.u_output_writer.rst === 1'b0
            && !sarissa_tb.dut.u_output_writer.decided && !sarissa_tb.dut.u_output_writer.walking
            && !sarissa_tb.dut.u_output_writer.chroma_stored && !sarissa_tb.dut.u_output_writer.chroma_running
            && !sarissa_tb.dut.u_output_writer.walk_ended && !sarissa_tb.dut.u_output_writer.queue_busy
            && !sarissa_tb.dut.decision_busy && !sarissa_tb.cin_valid) begin
            idle_checked = idle_checked + 1;
            if (sarissa_tb.dut.u_output_writer.control_enable !== 1'b0
                || sarissa_tb.dut.u_output_writer.output_enable !== 1'b0) begin
                if (failures < 5)
                    $display("EXTRA FAIL cycle %0d: writer clock gate enabled while idle (control %b, output %b)",
                             cycle, sarissa_tb.dut.u_output_writer.control_enable,
                             sarissa_tb.dut.u_output_writer.output_enable);
                failures = failures + 1;
            end
        end
    end

    final begin
        $display("EXTRA stall cycles %0d, restarts held %0d, restarts issued %0d, full-queue cycles %0d, idle cycles checked %0d",
                 stall_cycles, restarts_held, restarts_issued, full_cycles, idle_checked);
        if (stall_pct > 0 && restarts_held == 0) begin
            $display("EXTRA FAIL the stalls never held a restart");
            failures = failures + 1;
        end
        if (restarts_held != restarts_issued) begin
            $display("EXTRA FAIL %0d restarts held, %0d issued", restarts_held, restarts_issued);
            failures = failures + 1;
        end
        if (idle_gates && idle_checked == 0) begin
            $display("EXTRA FAIL no idle cycle was checked");
            failures = failures + 1;
        end
        if (failures == 0)
            $display("EXTRA PASS");
    end

endmodule

bind sarissa_tb walk_pressure u_walk_pressure();
