# ----------------------------------------------------------------------------
# config.mk : flow settings for the flat sarissa block
# ----------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# ============================================================================
# Design and platform
# ============================================================================

export DESIGN_NAME     = sarissa
export DESIGN_NICKNAME = sarissa
export PLATFORM        = asap7
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/func_release_1_4.sdc

# The netlist comes from synthesis outside the flow, so VERILOG_FILES only
# names the top for the flow's own checks.
export VERILOG_FILES  ?= $(PROJECT_ROOT)/rtl/sarissa.v

export ASAP7_USE_VT   ?= LVT RVT SLVT

MACRO_NAMES = fakeram7_256x32 fakeram7_128x64 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# The platform assigns DONT_USE_CELLS after this file is read.  The override
# keeps the plain flops with Q out of repair, because they have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ============================================================================
# Corners
# ============================================================================

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan
# ============================================================================

# Die height in microns, frozen from the first synthesis at two lanes
# (6,421 um2 of cells and 8,507 um2 of macros at 50%, 49.7% on the core).
# An empty value sizes the outline from the netlist again.
export OUTLINE_HEIGHT      ?= 125.82
export OUTLINE_UTILIZATION  = 0.50
export OUTLINE_ASPECT       = 2.0
export CORE_MARGIN          = 2.16

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_replace.tcl

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 2.16 2.16
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16
export STAGING_SETBACK      = 10.8
export CHROMA_SETBACK       = 10.8
export PIN_CHANNEL          = 10.8
export MACRO_STACK_GAP      = 0.54

export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE         = 25

export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/spares.tcl

# Spare groups reach every standard cell within 25 um.  The register block,
# configuration crossing and output writer (x0 y0 x1 y1 in um, and the
# divisor of the lattice pitch) take denser lattices, and the revision
# straps sit at a fixed point beside the register block.  A change of the
# STATUS decode takes the five full groups nearest it, and the decode can
# land anywhere in REGISTER_BLOCK_REGION, so the whole region takes a
# quarter of the pitch.  With run 41's placed cells these bands give 104
# groups (191.2 um2) and 24.00 um for every place of the decode, the reach
# of the lattice itself.  The bands of release 1.3 left 31.02 um with the
# decode in the north-east corner of the region, and the smallest bands
# that passed (95 groups, 174.7 um2, 24.19 um) lost their margin when an
# edge moved by 1 um.
export SPARE_REACH          = 25
export SPARE_DENSE_REGIONS  = 175 2 251 32 4  183 4 247 32 3  150 22 186 56 2
export REVISION_STRAPS_AT   = 200 12

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export RELEASE_PINS                  = $(FLOW_DIR)/pins_release_1_0.tsv
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/regions.tcl
export REGISTER_BLOCK_REGION         = 183 4 247 32
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_report.tcl

export SCAN_CHAINS           = 32
export SCAN_CHAIN_MAX_LENGTH = 400

# ============================================================================
# Clock tree
# ============================================================================

# LVT buffers only, from the plan's LVT or RVT rule for the tree, with the
# widest at the root where the clock crosses the whole outline.  Leaves of
# up to 24 registers within 40 um keep the slew at the register pins low.
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
              BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {$(CTS_BUFFERS)} -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr none

# The buffer that the clock tree step puts at an east ready port stands in
# the ready's 333 ps, which the tree port register's enable select needs
# whole: run 49 read +41.7 ps with a BUFx4 of LVT there (33.8 ps)
export EAST_READY_BUFFER      = BUFx6f_ASAP7_75t_SL

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNCTIONAL_SDC         = $(SDC_FILE)

# Margins in ps, at both corners
export SETUP_SLACK_MARGIN = 35
export HOLD_SLACK_MARGIN  = 10

# ============================================================================
# Routing
# ============================================================================

export FASTROUTE_TCL                = $(FLOW_DIR)/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR      = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ============================================================================
# Finish
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
