# -----------------------------------------------------------------------------
# extra.mk : extra bench runs of the tree walk
# -----------------------------------------------------------------------------

EXTRA_DIR     ?= $(BUILD)/extra
EXTRA_FILES   := $(sort $(wildcard tb/extra/*.sv))
EXTRA_RUNS    := shapes edges random idle
# Each extra run is a run of design.json with the extra plusargs after it
EXTRA_ARGS_shapes = $(shell python3 scripts/bench_run.py +test=shapes +case=shapes) +tree_stall=20
EXTRA_ARGS_edges  = $(shell python3 scripts/bench_run.py +test=edges +case=edges) +tree_stall=30
EXTRA_ARGS_random = $(shell python3 scripts/bench_run.py +test=random +case=random1 +seed=1) +tree_stall=10
EXTRA_ARGS_idle   = $(shell python3 scripts/bench_run.py +test=idle) +idle_gates

# The locked bench, two-state, with the extra checks bound into its top
EXTRA_BUILD = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 \
                --top-module sarissa_tb -Itb -Irtl $(RESETX_KIT) $(SIM_MODELS)

.PHONY: extra-bench

extra-bench:
	rm -rf $(EXTRA_DIR)/bench && mkdir -p $(EXTRA_DIR)/bench
	$(EXTRA_BUILD) --Mdir $(EXTRA_DIR)/bench/obj -o bench $(RTL_FILES) $(TRACE_BENCH) $(EXTRA_FILES) \
	  > $(EXTRA_DIR)/bench/build.log 2>&1 || { tail -20 $(EXTRA_DIR)/bench/build.log; exit 1; }
	failed=0; \
	for run in $(EXTRA_RUNS); do \
	  case $$run in shapes) args="$(EXTRA_ARGS_shapes)";; edges) args="$(EXTRA_ARGS_edges)";; \
	    random) args="$(EXTRA_ARGS_random)";; idle) args="$(EXTRA_ARGS_idle)";; esac; \
	  log=$(EXTRA_DIR)/bench/$$run.log; \
	  $(EXTRA_DIR)/bench/obj/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log && grep -q "^EXTRA PASS" $$log && ! grep -q "FAIL" $$log; \
	  then echo "pass $$run: $$(grep '^EXTRA stall' $$log)"; \
	  else echo "FAIL $$run:"; grep -m 3 "FAIL" $$log; failed=1; fi; \
	done; test $$failed -eq 0

# Faulty copies that the locked runs pass and the extra runs must fail: the
# restart address lost (W1), a held restart issued without a place (W2), a
# restart always taken at once (W3), and the sign-off's surviving mutant
# 101, the look-up response valid inverted at its readers, which only the
# idle gate check shows.
EXTRA_EDIT_W1   := output_writer.v|            restart_address <= next_address;|            restart_address <= 11'd0;
EXTRA_EDIT_W2   := output_writer.v|    wire issue_held    = ~squash & restart_held & room;|    wire issue_held    = ~squash & restart_held;
EXTRA_EDIT_W3   := output_writer.v|    wire       room_restart = (queue_count < QUEUE_DEPTH - 2)|    wire       room_restart = 1'b1;\n    wire       room_unused  = (queue_count < QUEUE_DEPTH - 2)
EXTRA_EDIT_M101 := node_walker.v|    output reg               lookup_resp_valid,|    output                   lookup_resp_valid,
EXTRA_EDIT_M101_RESET := node_walker.v|            lookup_resp_valid <= 1'b0;|            lookup_resp_held <= 1'b0;
EXTRA_EDIT_M101_NEXT  := node_walker.v|            lookup_resp_valid <= ~decision_busy & look_valid;|            lookup_resp_held <= ~decision_busy & look_valid;
EXTRA_EDIT_M101_OUT   := node_walker.v|    assign lookup_desc = held_desc;|    assign lookup_desc = held_desc;\n    reg lookup_resp_held;\n    assign lookup_resp_valid = ~lookup_resp_held;
EXTRA_FAULTS    := W1 W2 W3 M101

.PHONY: extra-bench-faults

extra-bench-faults:
	rm -rf $(EXTRA_DIR)/faults && mkdir -p $(EXTRA_DIR)/faults
	failed=0; \
	for fault in $(EXTRA_FAULTS); do \
	  case $$fault in \
	    W1) edits=("$(EXTRA_EDIT_W1)"); args='$(EXTRA_ARGS_random)';; \
	    W2) edits=("$(EXTRA_EDIT_W2)"); args='$(EXTRA_ARGS_shapes)';; \
	    W3) edits=("$(EXTRA_EDIT_W3)"); args='$(EXTRA_ARGS_edges)';; \
	    M101) edits=("$(EXTRA_EDIT_M101)" "$(EXTRA_EDIT_M101_RESET)" "$(EXTRA_EDIT_M101_NEXT)" \
	                 "$(EXTRA_EDIT_M101_OUT)"); args='$(EXTRA_ARGS_idle)';; \
	  esac; \
	  dir=$(EXTRA_DIR)/faults/$$fault; mkdir -p $$dir/rtl; cp $(RTL_FILES) $$dir/rtl/; \
	  python3 scripts/text_edit.py $$dir/rtl "$${edits[@]}" || exit 1; \
	  $(EXTRA_BUILD) --Mdir $$dir/obj -o bench $(addprefix $$dir/rtl/,$(notdir $(RTL_FILES))) \
	    $(TRACE_BENCH) $(EXTRA_FILES) > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	  $$dir/obj/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$dir/run.log 2>&1; \
	  if grep -q "^BENCH PASS" $$dir/run.log && grep -q "^EXTRA PASS" $$dir/run.log; \
	  then echo "FAIL $$fault passed the extra run"; failed=1; \
	  else echo "pass $$fault: $$(grep -m 1 -E 'FAIL|Error' $$dir/run.log | cut -c1-120)"; fi; \
	done; test $$failed -eq 0
