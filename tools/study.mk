# -----------------------------------------------------------------------------
# study.mk : trial layouts at a faster clk period
# -----------------------------------------------------------------------------

# =============================================================================
# Trial and its settings
# =============================================================================
# A trial synthesizes rtl/ at the clk period GRADE_PERIOD (ps) and runs the
# flow with its own settings through global route, never into detailed
# routing. Nothing of it is released. STUDY_SETTINGS holds the flow
# variables that a trial changes (SETUP_SLACK_MARGIN=25, say), and
# STUDY_SYNTH may name the synthesis of another trial at the same period.
# The study constraints come from the Makefile's rule (grade-study-sdc).
GRADE_PERIOD   ?= 833
STUDY_NAME     ?= trial_$(GRADE_PERIOD)
STUDY_SETTINGS ?=
STUDY_THREADS  ?= 8

STUDY_ROOT     := $(BUILD)/study
STUDY_DIR       = $(STUDY_ROOT)/$(STUDY_NAME)
STUDY_SDC       = $(STUDY_ROOT)/sdc/func_$(GRADE_PERIOD).sdc
STUDY_SYNTH    ?= $(STUDY_DIR)/synth
STUDY_WORK      = $(STUDY_DIR)/flow
STUDY_RESULTS   = $(STUDY_WORK)/results/asap7/sarissa/base
STUDY_LOGS      = $(STUDY_WORK)/logs/asap7/sarissa/base
STUDY_REPORTS   = $(STUDY_DIR)/report
STUDY_STAGES   := placed cts grt
STUDY_CORNERS  := SS FF

.PHONY: study study-synth study-place study-cts study-grt study-report

study: study-report

study-synth: $(STUDY_SYNTH)/sarissa.v
study-place: $(STUDY_WORK)/placed.def
study-cts: $(STUDY_WORK)/cts.def
study-grt: $(STUDY_WORK)/grt.def
study-report: $(foreach stage,$(STUDY_STAGES),$(STUDY_REPORTS)/$(stage)_slvt.log \
                $(foreach corner,$(STUDY_CORNERS),$(STUDY_REPORTS)/$(stage)_$(corner).log))

# =============================================================================
# Synthesis
# =============================================================================
$(STUDY_SYNTH)/sarissa.v: $(RTL_FILES) $(STUDY_SDC) $(TOOL_FILES)
	$(call synthesize,$(STUDY_SYNTH),$(RTL_FILES),$(STUDY_SDC))

# =============================================================================
# Flow
# =============================================================================
# The flow reads flow/config.mk as the base does, so outline, pins, macros
# and hooks stay as they are, and the trial's settings follow on the
# command line.
STUDY_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(STUDY_WORK)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(STUDY_THREADS) \
  SDC_FILE=$(abspath $(STUDY_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(STUDY_RESULTS))/1_2_yosys.v \
  $(STUDY_SETTINGS) \
  -o $(abspath $(STUDY_RESULTS))/1_2_yosys.v \
  -o $(abspath $(STUDY_RESULTS))/1_2_yosys.sdc

# $(1) stage database, $(2) DEF, $(3) netlist
define stage_def
STAGE_DB=$(1) STAGE_DEF=$(2) STAGE_NETLIST=$(3) \
  $(PNR_EXE) -no_init -no_splash -exit tools/stage_def.tcl > $(2:.def=_def.log) 2>&1 \
  || { tail -20 $(2:.def=_def.log); exit 1; }
endef

# $(1) flow target, $(2) log
define study_flow
$(STUDY_FLOW) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# A change of settings alone starts the trial again
$(STUDY_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(STUDY_SETTINGS)' | cmp -s - $@ || echo '$(STUDY_SETTINGS)' > $@

$(STUDY_WORK)/placed.def: $(STUDY_SYNTH)/sarissa.v $(STUDY_SDC) $(STUDY_DIR)/settings.txt \
                          $(wildcard flow/*.tcl) flow/config.mk
	@test -n "$(PNR_EXE)" || { echo "laypnr is not on PATH"; exit 1; }
	rm -rf $(STUDY_WORK)
	mkdir -p $(STUDY_RESULTS)
	cp $(STUDY_SYNTH)/sarissa.v $(STUDY_RESULTS)/1_2_yosys.v
	cp $(STUDY_SDC) $(STUDY_RESULTS)/1_2_yosys.sdc
	$(call study_flow,place,$(STUDY_WORK)/place.log)
	cp $(STUDY_RESULTS)/scan_chains.tsv $(STUDY_WORK)/scan_chains.tsv
	$(call stage_def,$(STUDY_RESULTS)/3_place.odb,$@,$(STUDY_WORK)/placed.v)
	grep -A3 "^Placed setup slack" $(STUDY_LOGS)/3_5_place_dp.log

$(STUDY_WORK)/cts.def: $(STUDY_WORK)/placed.def
	rm -f $(STUDY_RESULTS)/4_* $(STUDY_RESULTS)/5_*
	$(call study_flow,do-cts,$(STUDY_WORK)/cts.log)
	$(call stage_def,$(STUDY_RESULTS)/4_cts.odb,$@,$(STUDY_WORK)/cts.v)
	grep -A3 "^Timing after the clock tree" $(STUDY_LOGS)/4_1_cts.log

# Global route alone, with the flow's repair on its parasitics
$(STUDY_WORK)/grt.def: $(STUDY_WORK)/cts.def
	rm -f $(STUDY_RESULTS)/5_*
	$(call study_flow,do-5_1_grt,$(STUDY_WORK)/grt.log)
	$(call stage_def,$(STUDY_RESULTS)/5_1_grt.odb,$@,$(STUDY_WORK)/grt.v)
	grep -E "GRT-9038|GRT-9011" $(STUDY_LOGS)/5_1_grt.log | tail -2

# =============================================================================
# Reports
# =============================================================================
$(STUDY_REPORTS)/%_slvt.log: $(STUDY_WORK)/%.def
	mkdir -p $(@D)
	python3 scripts/slvt_share.py $(STUDY_WORK)/$*.v > $@; status=$$?; tail -1 $@; test $$status -le 1

# The timing session reads the stage's DEF into OpenROAD. Placed wires are
# estimated as in the flow, clock nets on M5, and global-route wires come
# from a global route of the same layers in that session. On the global
# route of release 1.2 that estimate read 29 ps below the router's own and
# 42 ps below sign-off, so its global-route slacks are a lower bound.
STUDY_LAYERS := $(shell sed -n 's/^export \(M[A-Z_]*ROUTING_LAYER\) *= *\(M[0-9]\).*/\1=\2/p' flow/config.mk)

# $(1) corner
define study_timing_rule
$$(STUDY_REPORTS)/%_$(1).log: $$(STUDY_WORK)/%.def $$(STUDY_SDC) scripts/study_timing.tcl
	mkdir -p $$(@D)
	$$(STUDY_LAYERS) STUDY_DEF=$$< STUDY_STAGE=$$* STUDY_CORNER=$(1) STUDY_SDC=$$(STUDY_SDC) \
	STUDY_OUT=$$(STUDY_REPORTS)/$$*_$(1) \
	  openroad -no_init -no_splash -threads $$(STUDY_THREADS) -exit scripts/study_timing.tcl \
	  > $$@.tmp 2>&1 || { tail -20 $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	grep "^study " $$@
endef
$(foreach corner,$(STUDY_CORNERS),$(eval $(call study_timing_rule,$(corner))))

