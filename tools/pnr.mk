# ----------------------------------------------------------------------------
# pnr.mk : laypnr flow from netlist to placed DEF
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs and places
# ============================================================================

PNR_EXE       ?= $(shell command -v laypnr)
PNR_NETLIST   ?= build/synth/sarissa.v
PNR_SDC       ?= constraints/func.sdc
PNR_WORK      ?= build/flow
PNR_THREADS   ?= 8
PNR_RESULTS    = $(PNR_WORK)/results/asap7/sarissa/base
PNR_REPORTS    = $(PNR_WORK)/reports/asap7/sarissa/base
PNR_SETTINGS   = $(wildcard flow/*.tcl) flow/config.mk tools/pnr.mk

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
# Picture
# ============================================================================

# laypnr draws no pictures, so OpenROAD renders the placed DEF.
place-picture: $(PNR_WORK)/placed.png

$(PNR_WORK)/placed.png: $(PNR_WORK)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl
