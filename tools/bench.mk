# -----------------------------------------------------------------------------
# bench.mk : bench runs of design.json and the ID check
# -----------------------------------------------------------------------------

BENCH_ID_DIR ?= $(BUILD)/benchid
BENCH_BUDGET := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["seconds"])' 2>/dev/null)

.PHONY: bench-runs bench-id-bad

# The bench built two-state, with its runs listed beside it
# $(1) folder, $(2) RTL files
define bench_build
rm -rf $(1)/obj && mkdir -p $(1)
$(EXTRA_BUILD) --Mdir $(1)/obj -o bench $(2) $(TRACE_BENCH) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }
python3 scripts/bench_run.py --all > $(1)/runs.txt
endef

# Every run of design.json, timed, with +period_ns appended as sign-off does
bench-runs:
	rm -rf $(BENCH_ID_DIR)/runs
	$(call bench_build,$(BENCH_ID_DIR)/runs,$(RTL_FILES))
	@failed=0; total=0; count=0; \
	while read -r args; do \
	  count=$$((count + 1)); log=$(BENCH_ID_DIR)/runs/run$$count.log; \
	  start=$$EPOCHREALTIME; \
	  timeout 300 $(BENCH_ID_DIR)/runs/obj/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(awk -v from=$$start -v to=$$EPOCHREALTIME 'BEGIN { printf "%.2f", to - from }'); \
	  total=$$(awk -v sum=$$total -v more=$$seconds 'BEGIN { printf "%.2f", sum + more }'); \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %6s s  %s\n' $$verdict $$seconds "$$args"; \
	done < $(BENCH_ID_DIR)/runs/runs.txt; \
	echo "$$count runs, $$failed failed, $$total s together, budget $(BENCH_BUDGET) s"; \
	test $$count -gt 0 && test $$failed -eq 0 || exit 1; \
	awk -v total=$$total -v budget=$(BENCH_BUDGET) 'BEGIN { exit !(total <= budget) }' \
	  || { echo "FAIL the runs took $$total s, over the budget"; exit 1; }

# =============================================================================
# Wrong IDs
# =============================================================================
# Every run of design.json must fail on the ID in each case below: bit 8 of
# the expected ID inverted (the lowest metal revision bit, which turns the ID
# of a base into that of its first metal change), the lane byte one higher, the
# expected ID left out, and the RTL built with one lane more than the ID
# gives.
BENCH_BAD_DIR := $(BENCH_ID_DIR)/bad

# $(1) case, $(2) bench folder, $(3) sed script for the plusargs, $(4) text
# that the log of every run must hold
define bench_id_case
dir=$(BENCH_BAD_DIR)/$(1); mkdir -p $$dir; caught=0; count=0; \
while read -r args; do \
  count=$$((count + 1)); log=$$dir/run$$count.log; \
  args=$$(echo "$$args" | sed -e "$(3)"); \
  echo "# $$args" > $$log; \
  timeout 300 $(2)/obj/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) >> $$log 2>&1; \
  if grep -q "BENCH FAIL" $$log && ! grep -q "^BENCH PASS" $$log && grep -qF -- "$(4)" $$log; then \
    caught=$$((caught + 1)); else echo "$(1): not caught: $$args"; fi; \
done < $(2)/runs.txt; \
echo "$(1): $$caught of $$count runs failed, first: $$(grep -m 1 'BENCH FAIL' $$dir/run1.log | cut -c1-110)"; \
test $$count -gt 0 && test $$caught -eq $$count
endef

bench-id-bad:
	rm -rf $(BENCH_BAD_DIR) && mkdir -p $(BENCH_BAD_DIR)/rtl
	$(call bench_build,$(BENCH_BAD_DIR)/bench,$(RTL_FILES))
	cp $(RTL_FILES) $(BENCH_BAD_DIR)/rtl/
	expected=$$(python3 scripts/bench_run.py --expected-id) && lanes=$$(( 0x$$expected & 0xFF )) && \
	  python3 scripts/text_edit.py $(BENCH_BAD_DIR)/rtl \
	    "sarissa.v|    parameter LANES = $$lanes|    parameter LANES = $$(( lanes + 1 ))"
	$(call bench_build,$(BENCH_BAD_DIR)/bench_lanes,$(addprefix $(BENCH_BAD_DIR)/rtl/,$(notdir $(RTL_FILES))))
	@expected=$$(python3 scripts/bench_run.py --expected-id) || exit 1; \
	  expected=$$(printf '%08x' 0x$$expected); \
	  version=$$(printf '%08x' $$(( 0x$$expected ^ 0x100 ))); \
	  lanes=$$(printf '%08x' $$(( 0x$$expected + 1 ))); \
	  failed=0; \
	  { $(call bench_id_case,version,$(BENCH_BAD_DIR)/bench,s/+expected_id=[0-9A-Fa-f]*/+expected_id=$$version/,: expected $$version); } || failed=1; \
	  { $(call bench_id_case,lanes,$(BENCH_BAD_DIR)/bench,s/+expected_id=[0-9A-Fa-f]*/+expected_id=$$lanes/,: expected $$lanes); } || failed=1; \
	  { $(call bench_id_case,missing,$(BENCH_BAD_DIR)/bench,s/ *+expected_id=[0-9A-Fa-f]*//,the ID check cannot run: no +expected_id); } || failed=1; \
	  { $(call bench_id_case,rtl_lanes,$(BENCH_BAD_DIR)/bench_lanes,,: expected $$expected); } || failed=1; \
	  test $$failed -eq 0
