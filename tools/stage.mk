# -----------------------------------------------------------------------------
# stage.mk : unit bench of the east output stage
# -----------------------------------------------------------------------------

STAGE_DIR   ?= $(BUILD)/stage
STAGE_RTL   := rtl/output_stage.v
STAGE_BENCH := tb/output_stage_tb.sv

# Four-state, so an unknown flag or word after reset fails a check
STAGE_SIM = timeout 300 poppy sim --timescale 1ns/1ps --threads 1 --seed 1 --top output_stage_tb

.PHONY: output-stage-bench output-stage-bench-bad

output-stage-bench:
	rm -rf $(STAGE_DIR)/good && mkdir -p $(STAGE_DIR)/good
	@$(STAGE_SIM) $(STAGE_RTL) $(STAGE_BENCH) > $(STAGE_DIR)/good/run.log 2>&1; status=$$?; \
	  grep -E '^(phase|ERROR)' $(STAGE_DIR)/good/run.log | head -30; \
	  last=$$(tail -1 $(STAGE_DIR)/good/run.log); echo "$$last"; \
	  test $$status -eq 0 && [[ "$$last" == "BENCH PASS"* ]]

# =============================================================================
# Faulty copies
# =============================================================================
# Each copy must end in BENCH FAIL: a bubble while the port register waits
# one cycle to load a full skid (B1), a full skid kept when its word leaves
# during a source gap, which sends it twice (D1), skid data that follows the
# source while full (D2), a source word loaded into both the port register
# and the skid under a stall (D3), a skid flag without reset (R1), and a
# skid flag that a reset clears only while the source is empty (R2). R1
# shows as an unknown flag after the first reset, and R2 only in a reset
# of one cycle with the skid full. A port register that never loads (S1)
# must end at the watchdog.
# An edit holds no '|', and a \n in it stands for a line break.
STAGE_EDIT_B1_HELD := output_stage.v|    reg [WIDTH-1:0] skid_word;|    reg [WIDTH-1:0] skid_word;\n    reg             skid_held;\n    always @(posedge control_clk) skid_held <= skid_full;
STAGE_EDIT_B1_LOAD := output_stage.v| port_ready);| (port_ready & ~(skid_full & ~skid_held)));
STAGE_EDIT_B1_SKID := output_stage.v|end else if (port_ready) begin\n            skid_full <= 1'b0;|end else if (port_ready & ~(skid_full & ~skid_held)) begin\n            skid_full <= 1'b0;
STAGE_EDIT_D1      := output_stage.v|end else if (port_ready) begin\n            skid_full <= 1'b0;|end else if (port_ready & source_valid) begin\n            skid_full <= 1'b0;
STAGE_EDIT_D2      := output_stage.v|        if (~skid_full) begin|        if (1'b1) begin
STAGE_EDIT_D3      := output_stage.v|    wire skid_load = source_take & port_full & ~port_ready;|    wire skid_load = source_take & ~port_ready;
STAGE_EDIT_R1      := output_stage.v|            skid_full <= 1'b0;\n        end else if (skid_load) begin|        end else if (skid_load) begin
STAGE_EDIT_R2      := output_stage.v|        if (rst) begin\n            skid_full <= 1'b0;|        if (rst & ~source_valid) begin\n            skid_full <= 1'b0;
STAGE_EDIT_S1      := output_stage.v| port_ready);| port_ready) & 1'b0;
STAGE_FAULTS       := B1 D1 D2 D3 R1 R2 S1

output-stage-bench-bad:
	rm -rf $(STAGE_DIR)/bad && mkdir -p $(STAGE_DIR)/bad
	@failed=0; \
	for fault in $(STAGE_FAULTS); do \
	  case $$fault in \
	    B1) raw=("$(STAGE_EDIT_B1_HELD)" "$(STAGE_EDIT_B1_LOAD)" "$(STAGE_EDIT_B1_SKID)");; \
	    D1) raw=("$(STAGE_EDIT_D1)");; \
	    D2) raw=("$(STAGE_EDIT_D2)");; \
	    D3) raw=("$(STAGE_EDIT_D3)");; \
	    R1) raw=("$(STAGE_EDIT_R1)");; \
	    R2) raw=("$(STAGE_EDIT_R2)");; \
	    S1) raw=("$(STAGE_EDIT_S1)");; \
	  esac; \
	  need="BENCH FAIL"; [ $$fault = S1 ] && need="watchdog"; \
	  edits=(); for edit in "$${raw[@]}"; do printf -v edit '%b' "$$edit"; edits+=("$$edit"); done; \
	  dir=$(STAGE_DIR)/bad/$$fault; mkdir -p $$dir; cp $(STAGE_RTL) $$dir/; \
	  python3 scripts/text_edit.py $$dir "$${edits[@]}" > $$dir/edit.log 2>&1 \
	    || { echo "FAIL $$fault: the copy could not be made"; cat $$dir/edit.log; exit 1; }; \
	  $(STAGE_SIM) $$dir/output_stage.v $(STAGE_BENCH) > $$dir/run.log 2>&1; status=$$?; \
	  last=$$(tail -1 $$dir/run.log); \
	  if [ $$status -ne 0 ] && [[ "$$last" == "BENCH FAIL"* ]] && grep -q "$$need" $$dir/run.log; then echo "pass $$fault: $$(echo "$$last" | cut -c1-150)"; \
	  else echo "FAIL $$fault: the bench did not fail (exit $$status): $$last"; failed=1; fi; \
	done; test $$failed -eq 0
