# -----------------------------------------------------------------------------
# trace.mk : cycle trace of the deep-tree period
# -----------------------------------------------------------------------------

TRACE_DIR   ?= $(BUILD)/trace
TRACE_RUN   ?= $(shell python3 scripts/bench_run.py +test=shapes +case=shapes)
TRACE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)

.PHONY: period-trace

# The simulator's two-state build runs the locked bench with the trace bound
# into its top, and the period's lines are kept apart from the bench's own.
period-trace:
	rm -rf $(TRACE_DIR) && mkdir -p $(TRACE_DIR)
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 \
	  --top-module sarissa_tb --Mdir $(TRACE_DIR)/obj -o bench -Itb -Irtl \
	  $(RESETX_KIT) $(SIM_MODELS) $(RTL_FILES) $(TRACE_BENCH) scripts/period_trace.sv \
	  > $(TRACE_DIR)/build.log 2>&1 || { tail -20 $(TRACE_DIR)/build.log; exit 1; }
	$(TRACE_DIR)/obj/bench +verilator+seed+1 $(TRACE_RUN) +period_ns=$(BENCH_PERIOD) > $(TRACE_DIR)/run.log 2>&1; \
	  status=$$?; tail -3 $(TRACE_DIR)/run.log; test $$status -eq 0
	grep -q "^BENCH PASS" $(TRACE_DIR)/run.log
	grep -E "^(TRACE|LEVEL|DEEP_TREE_CYCLES|FIGURE)" $(TRACE_DIR)/run.log > $(TRACE_DIR)/trace.txt
	tail -24 $(TRACE_DIR)/trace.txt
