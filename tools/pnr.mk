# ----------------------------------------------------------------------------
# pnr.mk : laypnr flow from netlist to hand-off layout
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs and places
# ============================================================================

PNR_EXE       ?= $(shell command -v laypnr)
PNR_NETLIST   ?= build/synth/sarissa.v
PNR_SDC       ?= $(LAYOUT_SDC)
PNR_WORK      ?= build/flow
FINAL_DIR     ?= build/final
PNR_THREADS   ?= 8
PNR_RESULTS    = $(PNR_WORK)/results/asap7/sarissa/base
PNR_REPORTS    = $(PNR_WORK)/reports/asap7/sarissa/base
PNR_SETTINGS   = $(wildcard flow/*.tcl) flow/config.mk tools/pnr.mk
PNR_CTS_HOOKS  = flow/cts_prepare.tcl flow/cts_finish.tcl
PNR_LOGS       = $(PNR_WORK)/logs/asap7/sarissa/base

# The netlist is copied in as the flow's synthesis result, and -o keeps the
# flow from synthesizing it again.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(PNR_WORK)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  SDC_FILE=$(abspath $(PNR_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
  -o $(abspath $(PNR_RESULTS))/1_2_yosys.v \
  -o $(abspath $(PNR_RESULTS))/1_2_yosys.sdc

# ============================================================================
# Floorplan and global placement
# ============================================================================

.PHONY: place place-picture

place: $(PNR_WORK)/placed.def

$(PNR_WORK)/placed.def: $(PNR_NETLIST) $(PNR_SDC) $(PNR_SETTINGS)
	@test -n "$(PNR_EXE)" || { echo "laypnr is not on PATH"; exit 1; }
	rm -rf $(PNR_RESULTS) $(PNR_REPORTS) $(PNR_WORK)/logs $(PNR_WORK)/objects
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) place
	cp $(PNR_RESULTS)/2_floorplan.def $(PNR_WORK)/floorplan.def
	cp $(PNR_RESULTS)/scan_chains.tsv $(PNR_WORK)/scan_chains.tsv
	cp $(PNR_RESULTS)/power_sources.toml $(PNR_WORK)/power_sources.toml
	cp $(PNR_RESULTS)/3_place.def $@

# ============================================================================
# Clock tree, routing and finish
# ============================================================================

# Each stage starts from the database that the stage before it saved in
# $(PNR_RESULTS), so a stage can be run again alone.
.PHONY: cts route final clock-report

cts: $(PNR_RESULTS)/4_cts.odb

$(PNR_RESULTS)/4_cts.odb: $(PNR_WORK)/placed.def $(PNR_CTS_HOOKS) flow/config.mk
	rm -f $(PNR_RESULTS)/4_* $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_*
	$(PNR_FLOW) do-cts
	grep -A3 "^Timing after the clock tree" $(PNR_LOGS)/4_1_cts.log

route: $(PNR_RESULTS)/5_route.odb

$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/4_cts.odb flow/config.mk
	rm -f $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_*
	$(PNR_FLOW) do-route
	grep "GRT-9038" $(PNR_LOGS)/5_1_grt.log | tail -1
	grep "DRT-0199" $(PNR_LOGS)/5_2_route.log | tail -1

# The DEF and netlist are written before extraction, and the GDS is merged
# from that DEF by the flow's KLayout step.
final: $(PNR_WORK)/final.def $(PNR_WORK)/final.gds $(PNR_WORK)/final.v

$(PNR_WORK)/final.def: $(PNR_RESULTS)/5_route.odb flow/final_prepare.tcl
	rm -f $(PNR_RESULTS)/6_*
	$(PNR_FLOW) do-finish do-gds
	cp $(PNR_RESULTS)/6_final.def $@

$(PNR_WORK)/final.gds $(PNR_WORK)/final.v: $(PNR_WORK)/final.def
	cp $(PNR_RESULTS)/6_final.gds $(PNR_WORK)/final.gds
	cp $(PNR_RESULTS)/6_final.v $(PNR_WORK)/final.v

# ============================================================================
# Clock report
# ============================================================================

# Skew and insertion delay at SS and FF, each corner in a session of its
# own.  The report runs in OpenROAD on the routed DEF, because laypnr's
# extraction gave about 7% more wire capacitance than OpenROAD's on the
# same nets, which read 3 ps better on the thinnest hold path into a
# staging macro than sign-off did (9.7 against 6.7 ps on release 1.1).
# The report reads the delivered layout in FINAL_DIR, not the flow's own.
# CLOCK_REPORT_DB may name a placed DEF, whose wires are estimated.
REPORT_EXE      ?= $(shell command -v openroad)
CLOCK_REPORT_DB ?= $(FINAL_DIR)/final.def

clock-report:
	@test -n "$(REPORT_EXE)" || { echo "openroad is not on PATH"; exit 1; }
	mkdir -p $(FINAL_DIR)
	for corner in SS FF; do \
	  CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_CORNER=$$corner \
	  CLOCK_REPORT_SDC=constraints/func.sdc $(REPORT_EXE) -no_init -no_splash -exit \
	    scripts/clock_report.tcl > $(FINAL_DIR)/clock_report_$$corner.log 2>&1 \
	    || { tail -5 $(FINAL_DIR)/clock_report_$$corner.log; exit 1; }; \
	  sed -n '/^Clock report at/,$$p' $(FINAL_DIR)/clock_report_$$corner.log; \
	done

# ============================================================================
# Hold into the memories
# ============================================================================

# The clock report of the delivered layout at FF in each mode gives the
# worst hold slack into every macro, which must be at least MEMORY_HOLD_BAR
# ps. The check is also run at a bar above every figure, where it must fail.
MEMORY_HOLD_BAR     ?= 20
MEMORY_HOLD_BAD_BAR := 100
MEMORY_HOLD_MODES   := func shift
MEMORY_HOLD_LOGS     = $(foreach mode,$(MEMORY_HOLD_MODES),$(FINAL_DIR)/memory_hold_$(mode).log)

.PHONY: memory-hold memory-hold-bad

memory-hold: $(MEMORY_HOLD_LOGS)
	python3 scripts/memory_hold_check.py --bar $(MEMORY_HOLD_BAR) $^

memory-hold-bad: $(MEMORY_HOLD_LOGS)
	python3 scripts/memory_hold_check.py --bar $(MEMORY_HOLD_BAD_BAR) $^ > $(FINAL_DIR)/memory_hold_bad.log; \
	  status=$$?; tail -3 $(FINAL_DIR)/memory_hold_bad.log; test $$status -eq 1

$(FINAL_DIR)/memory_hold_%.log: $(FINAL_DIR)/final.def scripts/clock_report.tcl constraints/%.sdc
	@test -n "$(REPORT_EXE)" || { echo "openroad is not on PATH"; exit 1; }
	CLOCK_REPORT_DB=$(FINAL_DIR)/final.def CLOCK_REPORT_CORNER=FF CLOCK_REPORT_SDC=constraints/$*.sdc \
	  $(REPORT_EXE) -no_init -no_splash -exit scripts/clock_report.tcl > $@.tmp 2>&1 \
	  || { tail -5 $@.tmp; exit 1; }
	mv $@.tmp $@

# ============================================================================
# Pictures
# ============================================================================

# laypnr draws no pictures, so OpenROAD renders the DEFs.
.PHONY: final-picture

place-picture: $(PNR_WORK)/placed.png

$(PNR_WORK)/placed.png: $(PNR_WORK)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl

final-picture: $(PNR_WORK)/final.png

$(PNR_WORK)/final.png: $(PNR_WORK)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.4 \
	  openroad -no_init -no_splash -exit flow/picture.tcl
