# -----------------------------------------------------------------------------
# recovery.mk : laypnr Vt recovery stage on the closed layout
# -----------------------------------------------------------------------------

# ============================================================================
# Inputs and places
# ============================================================================

# The swaps are chosen and checked on the closed DEF, applied to the closed
# database, and the flow's final report and GDS merge finish it as a variant
# of its own.
RECOVERY_FINISH  = $(RECOVERY_WORK)/finish
RECOVERY_RESULTS = $(RECOVERY_FINISH)/results/asap7/sarissa/recovery

RECOVERY_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(RECOVERY_FINISH)) \
  FLOW_VARIANT=recovery \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(RECOVERY_THREADS) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(RECOVERY_RESULTS))/1_2_yosys.v \
  $(foreach file,1_2_yosys.v 1_2_yosys.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.sdc,-o $(abspath $(RECOVERY_RESULTS))/$(file))

RECOVERY_ENV = FLOW_HOME=$(FLOW_HOME) RECOVERY_THREADS=$(RECOVERY_THREADS) RECOVERY_SDC=$(PNR_SDC)

.PHONY: recovery recovery-bad

recovery: $(FINAL_DIR)/final.def

# ============================================================================
# Hold list at FF, swaps at SS and hold check at FF
# ============================================================================

RECOVERY_HOLD = $(RECOVERY_ENV) RECOVERY_DEF=$(CLOSED_DIR)/final.def RECOVERY_OUT=$(RECOVERY_WORK) \
  RECOVERY_HOLD_GUARD=$(RECOVERY_HOLD_GUARD) RECOVERY_MACRO_HOLD_BAR=$(RECOVERY_MACRO_HOLD_BAR)

# Hold on the closed layout, with the nets of its critical paths listed
# for the swaps
$(RECOVERY_WORK)/hold_nets.tsv: $(CLOSED_DIR)/final.def $(STAMPS)/recovery.sha
	@test -n "$(REPORT_EXE)" || { echo "openroad is not on PATH"; exit 1; }
	rm -rf $(RECOVERY_WORK) && mkdir -p $(RECOVERY_WORK)
	$(RECOVERY_HOLD) RECOVERY_HOLD_PASS=before \
	  $(REPORT_EXE) -no_init -no_splash -threads $(RECOVERY_THREADS) -exit eco/vt_hold.tcl \
	  > $(RECOVERY_WORK)/hold_before.log 2>&1 || { tail -10 $(RECOVERY_WORK)/hold_before.log; exit 1; }
	grep "^recovery:" $(RECOVERY_WORK)/hold_before.log

$(RECOVERY_WORK)/vt_swaps.tsv: $(RECOVERY_WORK)/hold_nets.tsv
	rm -f $@
	$(RECOVERY_ENV) RECOVERY_DEF=$(CLOSED_DIR)/final.def RECOVERY_OUT=$(RECOVERY_WORK) \
	RECOVERY_SETUP_BAR=$(RECOVERY_SETUP_BAR) RECOVERY_HOLD_NETS=$< \
	  $(REPORT_EXE) -no_init -no_splash -threads $(RECOVERY_THREADS) -exit eco/vt_recovery.tcl \
	  > $(RECOVERY_WORK)/recovery.log 2>&1 || { rm -f $@; tail -10 $(RECOVERY_WORK)/recovery.log; exit 1; }
	grep "^recovery:" $(RECOVERY_WORK)/recovery.log

# The second hold pass is a fresh session with the swaps put in before
# anything is timed
$(RECOVERY_WORK)/hold.pass: $(RECOVERY_WORK)/vt_swaps.tsv
	rm -f $@
	$(RECOVERY_HOLD) RECOVERY_SWAPS=$< RECOVERY_HOLD_PASS=after \
	  $(REPORT_EXE) -no_init -no_splash -threads $(RECOVERY_THREADS) -exit eco/vt_hold.tcl \
	  > $(RECOVERY_WORK)/hold_after.log 2>&1 || { tail -10 $(RECOVERY_WORK)/hold_after.log; exit 1; }
	grep "^recovery:" $(RECOVERY_WORK)/hold_after.log
	touch $@

# ============================================================================
# Swaps on the database and finish
# ============================================================================

$(FINAL_DIR)/final.def: $(RECOVERY_WORK)/hold.pass $(CLOSED_DIR)/final.odb $(CLOSED_DIR)/final.def
	@test -n "$(PNR_EXE)" || { echo "laypnr is not on PATH"; exit 1; }
	rm -rf $(FINAL_DIR) $(RECOVERY_FINISH)
	mkdir -p $(FINAL_DIR) $(RECOVERY_RESULTS)
	cp $(CLOSED_DIR)/scan_chains.tsv $(FINAL_DIR)/scan_chains.tsv
	RECOVERY_DB=$(CLOSED_DIR)/final.odb RECOVERY_SWAPS=$(RECOVERY_WORK)/vt_swaps.tsv RECOVERY_OUT=$(RECOVERY_WORK) \
	  $(PNR_EXE) -no_init -no_splash -threads $(RECOVERY_THREADS) -exit eco/vt_apply.tcl \
	  > $(RECOVERY_WORK)/apply.log 2>&1 || { tail -10 $(RECOVERY_WORK)/apply.log; exit 1; }
	grep "^recovery:" $(RECOVERY_WORK)/apply.log
	mv $(RECOVERY_WORK)/vt.odb $(RECOVERY_RESULTS)/6_1_fill.odb
	{ echo "set ::clock_tree_built 1"; echo "source $(abspath $(PNR_SDC))"; } > $(RECOVERY_RESULTS)/6_1_fill.sdc
	cp $(RECOVERY_RESULTS)/6_1_fill.sdc $(RECOVERY_RESULTS)/6_final.sdc
	cp $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(RECOVERY_RESULTS)/
	$(RECOVERY_FLOW) do-6_report do-gds > $(RECOVERY_WORK)/finish.log 2>&1 \
	  || { tail -20 $(RECOVERY_WORK)/finish.log; exit 1; }
	cp $(RECOVERY_RESULTS)/6_final.odb $(FINAL_DIR)/final.odb
	cp $(RECOVERY_RESULTS)/6_final.gds $(FINAL_DIR)/final.gds
	cp $(RECOVERY_RESULTS)/6_final.v $(FINAL_DIR)/final.v
	cp $(RECOVERY_RESULTS)/6_final.sdc $(FINAL_DIR)/final.sdc
	cp $(RECOVERY_RESULTS)/6_final.def $@

$(FINAL_DIR)/final.gds $(FINAL_DIR)/final.v $(FINAL_DIR)/final.odb $(FINAL_DIR)/scan_chains.tsv: $(FINAL_DIR)/final.def

# ============================================================================
# Bad input
# ============================================================================

# A swap list that moves one clock tree buffer of the closed layout must be
# refused before any master changes
recovery-bad: $(CLOSED_DIR)/final.odb $(CLOSED_DIR)/final.def
	rm -rf $(RECOVERY_WORK)/bad && mkdir -p $(RECOVERY_WORK)/bad
	{ printf "instance\told_master\tnew_master\n"; awk '/^COMPONENTS/, /^END COMPONENTS/' $(CLOSED_DIR)/final.def \
	    | awk '$$1 == "-" && $$2 ~ /^clkbuf_/ && $$3 ~ /_ASAP7_75t_L$$/ { new = $$3; sub(/_L$$/, "_R", new); \
	      printf "%s\t%s\t%s\n", $$2, $$3, new; exit }'; } > $(RECOVERY_WORK)/bad/vt_swaps.tsv
	test $$(wc -l < $(RECOVERY_WORK)/bad/vt_swaps.tsv) -eq 2
	RECOVERY_DB=$(CLOSED_DIR)/final.odb RECOVERY_SWAPS=$(RECOVERY_WORK)/bad/vt_swaps.tsv RECOVERY_OUT=$(RECOVERY_WORK)/bad \
	  $(PNR_EXE) -no_init -no_splash -threads $(RECOVERY_THREADS) -exit eco/vt_apply.tcl \
	  > $(RECOVERY_WORK)/bad/apply.log 2>&1; \
	  status=$$?; grep "keeps its master" $(RECOVERY_WORK)/bad/apply.log; \
	  test $$status -ne 0 && test ! -e $(RECOVERY_WORK)/bad/vt.odb
