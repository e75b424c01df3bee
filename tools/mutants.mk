# -----------------------------------------------------------------------------
# mutants.mk : equivalence proofs of the surviving mutants
# -----------------------------------------------------------------------------

MUTANT_DIR       ?= $(BUILD)/mutants
MUTANT_SURVIVORS := 21 95 109
MUTANT_CAUGHT    := 3
MUTANT_BUDGET_S  ?= 900

.PHONY: mutant-proofs mutant-proof-none mutant-proof-bad $(addprefix mutant-proof-,$(MUTANT_SURVIVORS))

mutant-proofs: mutant-proof-none $(addprefix mutant-proof-,$(MUTANT_SURVIVORS)) mutant-proof-bad

# =============================================================================
# Job
# =============================================================================
# The golden is the unmutated RTL and the candidate the synthesized mutant.
# Both resets are held for the first ticks and scan is off, as in function.
define mutant_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'sarissa'
verilog_design2_top: 'sarissa'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS)))]
mode: replace
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: $(MUTANT_BUDGET_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
endef
export mutant_job

# =============================================================================
# One proof
# =============================================================================
# The exit status of the checker is kept in status: 0 equivalent, 1 not
# equivalent, 2 no answer within the budget, higher the job could not run.
$(MUTANT_DIR)/%/status: scripts/mutant_copy.py $(STAMPS)/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)/in
	python3 scripts/mutant_copy.py $* $(@D)/rtl
	gatesyn tools/synth.tcl $(@D)/synth constraints/func.sdc $$(cat $(@D)/rtl/files.f) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	gatesyn ref --top sarissa $(SS_LIB_FLAGS) --findings $(@D)/in/ref.found \
	  -o $(@D)/in/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	cp $(@D)/synth/sarissa.v $(@D)/in/net.v
	cp -r $(@D)/synth/stages $(@D)/in/stages
	{ echo "$$mutant_job"; echo "golden_x: $(call golden_x,$(@D)/in/ref.found)"; } > $(@D)/job.yaml
	cd $$(realpath $(@D)) && { /usr/bin/time -f "wall %e s" -o time.txt eqcheck --config job.yaml > run.log 2>&1; \
	  echo $$? > status.new; }
	grep -h -m 1 "Verdict" $(@D)/run.log || tail -5 $(@D)/run.log
	cat $(@D)/time.txt
	mv $(@D)/status.new $@

# A survivor passes only when it is proved equivalent
mutant-proof-none $(addprefix mutant-proof-,$(MUTANT_SURVIVORS)): mutant-proof-%: $(MUTANT_DIR)/%/status
	@test "$$(cat $<)" = 0 || { echo "mutant $*: not proved (checker exit $$(cat $<))"; exit 1; }
	@echo "mutant $*: proved equivalent"

# A mutant that the testbench catches must be found not equivalent
mutant-proof-bad: $(MUTANT_DIR)/$(MUTANT_CAUGHT)/status
	@test "$$(cat $<)" = 1 || { echo "mutant $(MUTANT_CAUGHT): not found different (checker exit $$(cat $<))"; exit 1; }
	@echo "mutant $(MUTANT_CAUGHT): not equivalent, as expected"
