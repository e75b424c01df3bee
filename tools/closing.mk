# -----------------------------------------------------------------------------
# closing.mk : laypnr closing stage on the routed layout
# -----------------------------------------------------------------------------

# ============================================================================
# Inputs and places
# ============================================================================

# The stage edits the flow's routed database, and the flow's final report
# and GDS merge finish it as a variant of its own. With nothing to remove
# or insert the flow's own results are taken as the closed layout.
CLOSING_THREADS ?= 8
CLOSING_FINISH   = $(CLOSING_WORK)/finish
CLOSING_RESULTS  = $(CLOSING_FINISH)/results/asap7/sarissa/closing

CLOSING_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(CLOSING_FINISH)) \
  FLOW_VARIANT=closing \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(CLOSING_THREADS) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(CLOSING_RESULTS))/1_2_yosys.v \
  $(foreach file,1_2_yosys.v 1_2_yosys.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.sdc,-o $(abspath $(CLOSING_RESULTS))/$(file))

.PHONY: closing

closing: $(CLOSED_DIR)/final.def

# ============================================================================
# Edit, routing and finish
# ============================================================================

$(CLOSED_DIR)/final.def: $(CLOSING_WORK)/remove.txt $(PNR_WORK)/final.def $(PNR_WORK)/final.gds $(PNR_WORK)/final.v
	@test -n "$(PNR_EXE)" || { echo "laypnr is not on PATH"; exit 1; }
	rm -rf $(CLOSED_DIR) $(CLOSING_FINISH)
	mkdir -p $(CLOSED_DIR)
	cp $(PNR_WORK)/scan_chains.tsv $(CLOSED_DIR)/scan_chains.tsv
	@if [ ! -s $(CLOSING_WORK)/remove.txt ] && [ ! -s $(CLOSING_WORK)/insert.txt ]; then \
	  echo "closing: no hold buffer to remove or insert, the flow's layout is the closed one"; \
	  cp $(PNR_RESULTS)/6_final.odb $(CLOSED_DIR)/final.odb; \
	  cp $(PNR_RESULTS)/6_final.sdc $(CLOSED_DIR)/final.sdc; \
	  cp $(PNR_WORK)/final.gds $(PNR_WORK)/final.v $(CLOSED_DIR)/; \
	  cp $(PNR_WORK)/final.def $@; \
	  exit 0; \
	fi; \
	CLOSING_DB=$(PNR_RESULTS)/6_final.odb CLOSING_BUFFERS=$(CLOSING_WORK)/remove.txt CLOSING_INSERTS=$(CLOSING_WORK)/insert.txt \
	CLOSING_OUT=$(CLOSING_WORK) CLOSING_THREADS=$(CLOSING_THREADS) \
	  $(PNR_EXE) -no_init -no_splash -exit eco/closing.tcl > $(CLOSING_WORK)/closing.log 2>&1 \
	  || { tail -20 $(CLOSING_WORK)/closing.log; exit 1; }; \
	grep -E "^closing:|DRT-0199" $(CLOSING_WORK)/closing.log | tail -2; \
	grep "DRT-0199" $(CLOSING_WORK)/closing.log | tail -1 | grep -q "Number of violations = 0\." \
	  || { echo "closing: the router left violations"; exit 1; }; \
	mkdir -p $(CLOSING_RESULTS); \
	cp $(CLOSING_WORK)/route.odb $(CLOSING_RESULTS)/6_1_fill.odb; \
	{ echo "set ::clock_tree_built 1"; echo "source $(abspath $(PNR_SDC))"; } > $(CLOSING_RESULTS)/6_1_fill.sdc; \
	cp $(CLOSING_RESULTS)/6_1_fill.sdc $(CLOSING_RESULTS)/6_final.sdc; \
	cp $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(CLOSING_RESULTS)/; \
	$(CLOSING_FLOW) do-6_report do-gds > $(CLOSING_WORK)/finish.log 2>&1 \
	  || { tail -20 $(CLOSING_WORK)/finish.log; exit 1; }; \
	cp $(CLOSING_RESULTS)/6_final.odb $(CLOSED_DIR)/final.odb; \
	cp $(CLOSING_RESULTS)/6_final.gds $(CLOSED_DIR)/final.gds; \
	cp $(CLOSING_RESULTS)/6_final.v $(CLOSED_DIR)/final.v; \
	cp $(CLOSING_RESULTS)/6_final.sdc $(CLOSED_DIR)/final.sdc; \
	cp $(CLOSING_RESULTS)/6_final.def $@

$(CLOSED_DIR)/final.gds $(CLOSED_DIR)/final.v $(CLOSED_DIR)/final.odb $(CLOSED_DIR)/scan_chains.tsv: $(CLOSED_DIR)/final.def
