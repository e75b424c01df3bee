# -----------------------------------------------------------------------------
# eco.mk : metal-only change of release 1.2.1
# -----------------------------------------------------------------------------

# ============================================================================
# Inputs and places
# ============================================================================

# The change starts from the routed database of the base, once its DEF has
# been shown equal to release 1.2's. laypnr edits it, and the flow's final
# report and GDS merge finish it as a variant of its own. The report reads
# the functional SDC of release 1.2.1 with the port budgets of a built
# clock tree.
ECO_SCRIPT   := eco/status_clear.tcl
ECO_THREADS  ?= 8
ECO_WORK      = $(FINAL_DIR)/work
ECO_RESULTS   = $(ECO_WORK)/results/asap7/sarissa/eco
ECO_LOGS      = $(ECO_WORK)/logs/asap7/sarissa/eco

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(ECO_WORK)) \
  FLOW_VARIANT=eco \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(ECO_THREADS) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_RESULTS))/1_2_yosys.v \
  $(foreach file,1_2_yosys.v 1_2_yosys.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.sdc,-o $(abspath $(ECO_RESULTS))/$(file))

$(eval $(call content_stamp,eco,$(ECO_SCRIPT)))
$(eval $(call content_stamp,eco_finish,flow/config.mk flow/final_prepare.tcl constraints/func.sdc))

.PHONY: change

change: $(FINAL_DIR)/final.def

# ============================================================================
# Edit and routing
# ============================================================================

$(FINAL_DIR)/route.odb: $(BASE_DIR)/def.pass $(STAMPS)/eco.sha
	@test -n "$(PNR_EXE)" || { echo "laypnr is not on PATH"; exit 1; }
	rm -rf $(FINAL_DIR)
	mkdir -p $(FINAL_DIR)
	ECO_BASE_DB=$(PNR_RESULTS)/6_final.odb ECO_BASE_CHAINS=$(PNR_WORK)/scan_chains.tsv \
	ECO_OUT=$(FINAL_DIR) ECO_THREADS=$(ECO_THREADS) \
	  $(PNR_EXE) -no_init -no_splash -exit $(ECO_SCRIPT) > $(FINAL_DIR)/change.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/change.log; exit 1; }
	grep -E "^change:|DRT-0199" $(FINAL_DIR)/change.log
	grep -q "Number of violations = 0\." $(FINAL_DIR)/change.log

$(FINAL_DIR)/scan_chains.tsv $(FINAL_DIR)/spares_taken.tsv: $(FINAL_DIR)/route.odb

# ============================================================================
# Final report and GDS
# ============================================================================

$(FINAL_DIR)/final.def: $(FINAL_DIR)/route.odb $(STAMPS)/eco_finish.sha
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(FINAL_DIR)/route.odb $(ECO_RESULTS)/6_1_fill.odb
	{ echo "set ::clock_tree_built 1"; echo "source $(abspath constraints/func.sdc)"; } > $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	$(ECO_FLOW) do-6_report do-gds > $(FINAL_DIR)/finish.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/finish.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.odb $(FINAL_DIR)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(FINAL_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(FINAL_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.sdc $(FINAL_DIR)/final.sdc
	cp $(ECO_RESULTS)/6_final.def $@

$(FINAL_DIR)/final.gds $(FINAL_DIR)/final.v $(FINAL_DIR)/final.odb: $(FINAL_DIR)/final.def

# ============================================================================
# Paths through the change
# ============================================================================

# The worst setup path at SS and hold path at FF through each net that the
# change made, on the parasitics of the sign-off run in SIGNOFF_OUT.
CHANGE_PATHS_OUT ?= $(BUILD)/signoff/sarissa

.PHONY: change-paths

change-paths: $(FINAL_DIR)/final.def
	@test -n "$(REPORT_EXE)" || { echo "openroad is not on PATH"; exit 1; }
	for corner in SS FF; do \
	  test -r $(CHANGE_PATHS_OUT)/parasitics/$$corner.spef || { echo "no sign-off SPEF at $$corner"; exit 1; }; \
	  CHANGE_PATHS_CORNER=$$corner CHANGE_PATHS_DEF=$(FINAL_DIR)/final.def CHANGE_PATHS_SDC=constraints/func.sdc \
	  CHANGE_PATHS_SPEF=$(CHANGE_PATHS_OUT)/parasitics/$$corner.spef \
	    $(REPORT_EXE) -no_init -no_splash -exit scripts/change_paths.tcl > $(FINAL_DIR)/change_paths_$$corner.log 2>&1 \
	    || { tail -5 $(FINAL_DIR)/change_paths_$$corner.log; exit 1; }; \
	  grep "^change path" $(FINAL_DIR)/change_paths_$$corner.log \
	    || { echo "no change path in the $$corner log"; exit 1; }; \
	done
