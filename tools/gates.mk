# -----------------------------------------------------------------------------
# gates.mk : bench of the west port clock gates
# -----------------------------------------------------------------------------

GATES_DIR   ?= $(BUILD)/gates
GATES_FILES := $(sort $(wildcard tb/gates/*.sv))
GATES_RUNS  := workload idle
GATES_ARGS_workload = $(shell python3 scripts/bench_run.py +test=workload +case=workload)
GATES_ARGS_idle     = $(shell python3 scripts/bench_run.py +test=idle)

# The locked bench, two-state, with the gate check bound into the ingress
GATES_BUILD = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 \
                --top-module sarissa_tb -Itb -Irtl $(RESETX_KIT) $(SIM_MODELS)

# $(1) folder, $(2) RTL files
define gates_runs
$(GATES_BUILD) --Mdir $(1)/obj -o bench $(2) $(TRACE_BENCH) $(GATES_FILES) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
for run in $(GATES_RUNS); do \
  case $$run in workload) args="$(GATES_ARGS_workload)";; idle) args="$(GATES_ARGS_idle)";; esac; \
  $(1)/obj/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $(1)/$$run.log 2>&1; \
done
endef

.PHONY: gate-bench gate-bench-bad

gate-bench:
	rm -rf $(GATES_DIR)/good && mkdir -p $(GATES_DIR)/good
	$(call gates_runs,$(GATES_DIR)/good,$(RTL_FILES))
	failed=0; \
	for run in $(GATES_RUNS); do \
	  log=$(GATES_DIR)/good/$$run.log; \
	  if grep -q "^BENCH PASS" $$log && grep -q "^GATES PASS" $$log && ! grep -q "GATES FAIL" $$log; \
	  then echo "pass $$run: $$(grep '^GATES PASS' $$log)"; \
	  else echo "FAIL $$run:"; grep -m 3 -E "FAIL|Error" $$log; failed=1; fi; \
	done; test $$failed -eq 0

# A copy whose west port gates are always enabled, the effect of the
# surviving mutant on the reset term of one gate, passes the bench and
# must fail the gate check
GATES_EDIT_OPEN := record_ingress.v|            clock_gate u_port_gate (\n                .clk         (clk),\n                .enable      (accept),|            clock_gate u_port_gate (\n                .clk         (clk),\n                .enable      (1'b1),

gate-bench-bad:
	rm -rf $(GATES_DIR)/open && mkdir -p $(GATES_DIR)/open/rtl
	cp $(RTL_FILES) $(GATES_DIR)/open/rtl/
	edit="$(GATES_EDIT_OPEN)"; printf -v edit '%b' "$$edit"; \
	  python3 scripts/text_edit.py $(GATES_DIR)/open/rtl "$$edit" || exit 1
	$(call gates_runs,$(GATES_DIR)/open,$(addprefix $(GATES_DIR)/open/rtl/,$(notdir $(RTL_FILES))))
	for run in $(GATES_RUNS); do \
	  log=$(GATES_DIR)/open/$$run.log; \
	  grep -q "^BENCH PASS" $$log || { echo "FAIL the open copy failed the bench in $$run"; exit 1; }; \
	  grep -q "^GATES FAIL west port gate" $$log || { echo "FAIL the open copy passed the gate check in $$run"; exit 1; }; \
	  echo "pass $$run: $$(grep -c '^GATES FAIL' $$log) gates caught, $$(grep -m 1 '^GATES FAIL' $$log)"; \
	done
