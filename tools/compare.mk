# -----------------------------------------------------------------------------
# compare.mk : port transfers of release 1.4 against release 1.3
# -----------------------------------------------------------------------------

COMPARE_DIR      := $(BUILD)/compare
COMPARE_TRACE    := scripts/port_trace.sv
COMPARE_JOBS     := 4
COMPARE_INPUTS    = $(TRACE_BENCH) $(COMPARE_TRACE) $(SIM_MODELS) design.json tools/compare.mk tools/extra.mk

# Release 1.3 is the RTL of its release commit, with that commit's file list
COMPARE_BASE      := 82d7d0e
COMPARE_BASE_ID   := 53503002
COMPARE_BASE_NAME := 1.3
COMPARE_BASE_RTL  := $(COMPARE_DIR)/rtl_1_3
COMPARE_BASE_RUNS := $(COMPARE_DIR)/runs_1_3
COMPARE_NEW_NAME  := 1.4
COMPARE_NEW_RUNS  := $(COMPARE_DIR)/runs_1_4

COMPARE = python3 scripts/port_compare.py --base-id $(COMPARE_BASE_ID) --base-name $(COMPARE_BASE_NAME)

.PHONY: port-compare port-compare-bad
.NOTPARALLEL: port-compare port-compare-bad

# =============================================================================
# Bench runs with the port trace
# =============================================================================
# The locked bench built two-state with the trace bound into sarissa, and
# every run of design.json made with the given expected ID, four at a time.
# A run that fails or hits the time-out is judged later from its log, so
# the exit status of the runs is not checked here.
# $(1) folder, $(2) RTL files, $(3) expected ID
define compare_runs
rm -rf $(1) && mkdir -p $(1)
$(EXTRA_BUILD) --Mdir $(1)/obj -o bench $(2) $(TRACE_BENCH) $(COMPARE_TRACE) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }
python3 scripts/bench_run.py --all > $(1)/runs.txt
sed -i "s/+expected_id=[0-9A-Fa-f]*/+expected_id=$(3)/" $(1)/runs.txt
start=$$EPOCHREALTIME; \
  awk '{ print NR, $$0 }' $(1)/runs.txt | xargs -P $(COMPARE_JOBS) -L 1 \
    sh -c 'timeout 300 $(1)/obj/bench +verilator+seed+1 "$$@" > $(1)/run$$0.log 2>&1' || true; \
  awk -v from=$$start -v to=$$EPOCHREALTIME -v runs=$$(wc -l < $(1)/runs.txt) \
    'BEGIN { printf "$(1): %d runs in %.1f s\n", runs, to - from }'
endef

# A stamp that changes only with the content of its inputs
# $(1) text, $(2) files
define compare_stamp
mkdir -p $(@D)
new=$@.$$$$; { echo "$(1)"; sha256sum $(2); } | sha256sum > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(COMPARE_DIR)/base.sha: FORCE
	@$(call compare_stamp,$(COMPARE_BASE) $(COMPARE_BASE_ID),$(COMPARE_INPUTS))

$(COMPARE_DIR)/new.sha: FORCE
	@$(call compare_stamp,$(RTL_FILES),$(COMPARE_INPUTS) $(RTL_FILES))

# Files named by the base's own design.json, taken from git. The simulator
# also looks for missing modules in the working tree's rtl/, so the build
# must have read no file from there.
$(COMPARE_BASE_RUNS)/done: $(COMPARE_DIR)/base.sha
	rm -rf $(COMPARE_BASE_RTL) && mkdir -p $(COMPARE_BASE_RTL)
	git show $(COMPARE_BASE):design.json \
	  | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' > $(COMPARE_BASE_RTL)/files.txt
	test -s $(COMPARE_BASE_RTL)/files.txt
	while read -r file; do \
	  git show $(COMPARE_BASE):$$file > $(COMPARE_BASE_RTL)/$$(basename $$file) || exit 1; \
	done < $(COMPARE_BASE_RTL)/files.txt
	$(call compare_runs,$(COMPARE_BASE_RUNS),$$(sed 's|.*/|$(COMPARE_BASE_RTL)/|' $(COMPARE_BASE_RTL)/files.txt),$(COMPARE_BASE_ID))
	test -r $(COMPARE_BASE_RUNS)/obj/Vsarissa_tb__verFiles.dat
	! grep '"rtl/' $(COMPARE_BASE_RUNS)/obj/Vsarissa_tb__verFiles.dat
	touch $@

$(COMPARE_NEW_RUNS)/done: $(COMPARE_DIR)/new.sha
	$(call compare_runs,$(COMPARE_NEW_RUNS),$(RTL_FILES),$$(python3 scripts/bench_run.py --expected-id))
	touch $@

# =============================================================================
# Comparison
# =============================================================================
# Every transfer at every port must match in cycle and data, save the read
# data of the ID register, which each release gives as its own.
port-compare: $(COMPARE_BASE_RUNS)/done $(COMPARE_NEW_RUNS)/done
	$(COMPARE) --new-id $$(python3 scripts/bench_run.py --expected-id) --new-name $(COMPARE_NEW_NAME) \
	  $(COMPARE_BASE_RUNS) $(COMPARE_NEW_RUNS) | tee $(COMPARE_DIR)/compare.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# =============================================================================
# Faulty copies
# =============================================================================
# Copies of the present RTL that must fail the comparison on a tree transfer.
# Bubble: the first time a queued word would follow a word leaving the
# port register back to back, its load and the queue pop are held off for
# one cycle, so the word comes one cycle late. The skid is empty then, so
# the copy still keeps the port protocol. Repeat: the first word loaded into
# an empty port register is left in the queue, so it is sent twice.
COMPARE_TAKE   := output_stage.v|    assign source_take = source_valid & ~skid_full;
COMPARE_LOAD   := output_stage.v|port_ready);|port_ready) & ~fault;
COMPARE_FLAG   := reg fault_done = 1'b0;
COMPARE_HELD   := \n    always @(posedge control_clk) if (fault) fault_done <= 1'b1;\n    assign source_take = source_valid & ~skid_full & ~fault;
COMPARE_FAULTS := bubble repeat

COMPARE_EDITS_bubble = "$(COMPARE_TAKE)|    $(COMPARE_FLAG)\n    wire fault = ~fault_done & source_valid & ~skid_full & port_full & port_ready;$(COMPARE_HELD)" \
                       "$(COMPARE_LOAD)"
COMPARE_EDITS_repeat = "$(COMPARE_TAKE)|    $(COMPARE_FLAG)\n    wire fault = ~fault_done & source_valid & ~skid_full & ~port_full;$(COMPARE_HELD)"

$(foreach fault,$(COMPARE_FAULTS),$(COMPARE_DIR)/$(fault)/runs/done): $(COMPARE_DIR)/%/runs/done: $(COMPARE_DIR)/new.sha
	rm -rf $(COMPARE_DIR)/$* && mkdir -p $(COMPARE_DIR)/$*/rtl
	cp $(RTL_FILES) $(COMPARE_DIR)/$*/rtl/
	python3 scripts/text_edit.py $(COMPARE_DIR)/$*/rtl $(COMPARE_EDITS_$*)
	$(call compare_runs,$(COMPARE_DIR)/$*/runs,$(addprefix $(COMPARE_DIR)/$*/rtl/,$(notdir $(RTL_FILES))),$$(python3 scripts/bench_run.py --expected-id))
	touch $@

# Each copy must fail, and on a tree transfer rather than on the bench alone
port-compare-bad: $(COMPARE_BASE_RUNS)/done $(foreach fault,$(COMPARE_FAULTS),$(COMPARE_DIR)/$(fault)/runs/done)
	@failed=0; \
	for fault in $(COMPARE_FAULTS); do \
	  log=$(COMPARE_DIR)/$$fault/compare.txt; \
	  $(COMPARE) --new-id $$(python3 scripts/bench_run.py --expected-id) --new-name $$fault \
	    $(COMPARE_BASE_RUNS) $(COMPARE_DIR)/$$fault/runs > $$log; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -qE "^FAIL run [0-9]+ tree transfer [0-9]+: they differ; " $$log; then \
	    echo "pass $$fault: $$(grep -cE '^ *[0-9]+ .* FAIL$$' $$log) runs differ, $$(grep -c 'bench failed' $$log) bench runs failed"; \
	  else \
	    echo "FAIL $$fault was not caught on a tree transfer (status $$status)"; failed=1; \
	  fi; \
	  grep -m 1 -E "^FAIL run [0-9]+ tree transfer" $$log | cut -c1-300; \
	  tail -2 $$log; \
	done; \
	test $$failed -eq 0
