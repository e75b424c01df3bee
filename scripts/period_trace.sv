// ----------------------------------------------------------------------------
// period_trace.sv    Cycle trace of each unit's period
// ----------------------------------------------------------------------------

// Bound into the testbench top, so the bench itself is unchanged. One TRACE
// line is printed for each unit event and one LEVEL line for each level of
// the decision, with the lane reads and writes made in it.

module period_trace;

    longint cycle;
    longint level_start_cycle;
    longint level_reads;
    longint level_writes;
    longint level_jobs;
    longint walk_reads;
    longint walk_words;

    wire clk = sarissa_tb.dut.clk;

    wire [1:0] lane_reads  = sarissa_tb.dut.u_decision_core.g_lane[0].u_cost_lane.rd_valid
                           + sarissa_tb.dut.u_decision_core.g_lane[1].u_cost_lane.rd_valid;
    wire [1:0] lane_writes = sarissa_tb.dut.u_decision_core.g_lane[0].u_cost_lane.wr_valid
                           + sarissa_tb.dut.u_decision_core.g_lane[1].u_cost_lane.wr_valid;
    wire [1:0] lane_jobs   = sarissa_tb.dut.u_decision_core.g_lane[0].u_cost_lane.job_valid
                           + sarissa_tb.dut.u_decision_core.g_lane[1].u_cost_lane.job_valid;
    wire       level_start = sarissa_tb.dut.u_decision_core.u_node_walker.level_start;
    wire [3:0] level       = sarissa_tb.dut.u_decision_core.u_node_walker.level;
    wire       tree_taken  = sarissa_tb.tree_valid & sarissa_tb.tree_ready;

    initial begin
        cycle = 0;
        level_start_cycle = 0;
        level_reads = 0;
        level_writes = 0;
        level_jobs = 0;
        walk_reads = 0;
        walk_words = 0;
    end

    // Unit events
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (sarissa_tb.dut.unit_header) $display("TRACE %0d header", cycle);
        if (sarissa_tb.dut.costs_done) $display("TRACE %0d costs_done", cycle);
        if (sarissa_tb.dut.decision_done) $display("TRACE %0d decision_done", cycle);
        if (tree_taken && sarissa_tb.tree_data[63]) $display("TRACE %0d tree_first", cycle);
        if (sarissa_tb.dut.bank_release) $display("TRACE %0d bank_release reads %0d", cycle, walk_reads + sarissa_tb.dut.tree_rd_valid);
        if (tree_taken && sarissa_tb.tree_data[62]) $display("TRACE %0d tree_last words %0d", cycle, walk_words + 1);
        if (sarissa_tb.dut.chroma_loaded) $display("TRACE %0d chroma_loaded", cycle);
        if (sarissa_tb.dut.chroma_free) $display("TRACE %0d chroma_free", cycle);
    end

    // Walk reads and tree words
    always @(posedge clk) begin
        if (sarissa_tb.dut.decision_done) begin
            walk_reads <= 0;
        end else begin
            walk_reads <= walk_reads + sarissa_tb.dut.tree_rd_valid;
        end
        if (tree_taken && sarissa_tb.tree_data[62]) begin
            walk_words <= 0;
        end else begin
            walk_words <= walk_words + tree_taken;
        end
    end

    // Decision levels
    always @(posedge clk) begin
        if (level_start || sarissa_tb.dut.decision_done) begin
            $display("LEVEL %0d level %0d cycles %0d jobs %0d reads %0d writes %0d", cycle, level,
                     cycle - level_start_cycle, level_jobs, level_reads, level_writes);
            level_start_cycle <= cycle;
            level_reads <= lane_reads;
            level_writes <= lane_writes;
            level_jobs <= lane_jobs;
        end else begin
            level_reads <= level_reads + lane_reads;
            level_writes <= level_writes + lane_writes;
            level_jobs <= level_jobs + lane_jobs;
        end
    end

endmodule

bind sarissa_tb period_trace u_period_trace();
