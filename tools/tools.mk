# -----------------------------------------------------------------------------
# tools.mk : synthesis, simulation and equivalence command lines
# -----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
CELL_MODELS  := $(PLATFORM_DIR)/verilog/stdcell
MACROS       := fakeram7_256x32 fakeram7_128x64 fakeram_256x64

# Slow-corner Liberty of every Vt, then the macros, whose units differ
SS_LIBS := $(foreach vt,LVT RVT SLVT, \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
           $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SS_LIB_FLAGS := $(addprefix --lib ,$(SS_LIBS))

# =============================================================================
# Synthesis
# =============================================================================
SYNTH_DIR := $(BUILD)/synth

# $(1) output folder, $(2) RTL files
define synthesize
rm -rf $(1)/stages $(1)/sarissa.v
mkdir -p $(1)
gatesyn tools/synth.tcl $(1) $(or $(3),$(LAYOUT_SDC)) $(2) \
  > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
grep -E "FLOW-04[0-2]|PROOF-001" $(1)/synth.log || true
endef

$(SYNTH_DIR)/sarissa.v: $(STAMPS)/synth.sha
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# =============================================================================
# Equivalence
# =============================================================================
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one level down.
define equivalence_job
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
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export equivalence_job

# An x that the RTL leaves (a read past the end of a vector) may take any value
golden_x = $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1) && echo dont_care || echo free)

# Synthesized netlist against the RTL
$(BUILD)/eq/synth/pass: $(SYNTH_DIR)/sarissa.v $(STAMPS)/rtl_files.sha
	rm -rf $(@D) && mkdir -p $(@D)/in
	gatesyn ref --top sarissa $(SS_LIB_FLAGS) --findings $(@D)/in/ref.found \
	  -o $(@D)/in/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	cp $(SYNTH_DIR)/sarissa.v $(@D)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	{ echo "$$equivalence_job"; echo "golden_x: $(call golden_x,$(@D)/in/ref.found)"; } > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; test $$status -eq 0
	touch $@

# Placed netlist against the RTL. Scan is compared in functional mode, with
# the scan outputs taken off both designs, and the hints come from the
# synthesis that the flow placed.
PLACED_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(BUILD)/eq/place/net.v: $(PNR_WORK)/placed.def
	mkdir -p $(@D)
	{ for lef in $(PLACED_LEFS); do echo "read_lef $$lef"; done; \
	  echo "read_def $<"; echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@"; } \
	  | laypnr -no_init -no_splash > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }
	test -s $@

$(BUILD)/eq/place/pass: $(BUILD)/eq/place/net.v $(SYNTH_DIR)/sarissa.v $(STAMPS)/rtl_files.sha
	rm -rf $(@D)/in $(@D)/pass && mkdir -p $(@D)/in
	gatesyn ref --top sarissa $(SS_LIB_FLAGS) --remove-port scan_out --findings $(@D)/in/ref.found \
	  -o $(@D)/in/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	python3 - $(@D)/net.v $(@D)/in/net.v <<< "$$remove_scan_out"
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	{ echo "$$equivalence_job"; echo "golden_x: $(call golden_x,$(@D)/in/ref.found)"; \
	  echo "constants: {scan_en: 0}"; } > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; test $$status -eq 0
	touch $@

define remove_scan_out
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body, count = re.subn(r"\boutput\s+\[31:0\]\s+scan_out\s*;", "wire [31:0] scan_out;", body, count=1)
if count != 1:
    sys.exit("no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ";" + body)
endef
export remove_scan_out

# =============================================================================
# Four-state reset simulation
# =============================================================================
# Kit cells that the RTL instantiates come from the platform models. The
# netlist gets models of every Vt written from Liberty, which have no clock
# gate, so the platform model still supplies that one.
RESETX_DIR   := $(BUILD)/resetx
RESETX_BENCH := scripts/reset_x_check.sv
RESETX_KIT   := -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                -v $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                -v $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
                -v $(CELL_MODELS)/asap7sc7p5t_OA_RVT_TT_201020.v \
                -v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

SIMULATE = poppy sim --top reset_x_check --seed 1

$(RESETX_DIR)/rtl.pass: $(STAMPS)/resetx.sha
	mkdir -p $(@D)
	$(SIMULATE) $(RESETX_KIT) $(RTL_FILES) $(SIM_MODELS) $(RESETX_BENCH) > $(@D)/rtl.log 2>&1; \
	  status=$$?; grep -m 12 RESETX $(@D)/rtl.log; test $$status -eq 0
	grep -q "RESETX PASS" $(@D)/rtl.log
	touch $@

# The same bench on a top whose core reset is tied off must fail
$(RESETX_DIR)/bad.pass: $(STAMPS)/resetx.sha
	mkdir -p $(@D)/bad
	python3 scripts/reset_x_check.py rtl/sarissa.v $(@D)/bad/sarissa.v
	$(SIMULATE) $(RESETX_KIT) $(filter-out rtl/sarissa.v,$(RTL_FILES)) $(@D)/bad/sarissa.v \
	  $(SIM_MODELS) $(RESETX_BENCH) > $(@D)/bad.log 2>&1; \
	  status=$$?; grep -m 3 RESETX $(@D)/bad.log; test $$status -ne 0
	grep -q "RESETX FAIL" $(@D)/bad.log
	touch $@

$(RESETX_DIR)/cells.v: $(STAMPS)/tools.sha
	mkdir -p $(@D)
	gatesyn models $(addprefix --lib ,$(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(SS_LIBS))) \
	  -o $@ > $(@D)/models.log 2>&1 || { tail -20 $(@D)/models.log; exit 1; }

$(RESETX_DIR)/netlist.pass: $(SYNTH_DIR)/sarissa.v $(RESETX_DIR)/cells.v $(STAMPS)/resetx.sha
	$(SIMULATE) -nospecify $(RESETX_DIR)/cells.v $(RESETX_KIT) $(SYNTH_DIR)/sarissa.v \
	  $(SIM_MODELS) $(RESETX_BENCH) > $(@D)/netlist.log 2>&1; \
	  status=$$?; grep -m 12 RESETX $(@D)/netlist.log; test $$status -eq 0
	grep -q "RESETX PASS" $(@D)/netlist.log
	touch $@

# The routed netlist holds the scan flops, so the check runs with the scan
# inputs at the values the bench holds them to in functional mode.
$(RESETX_DIR)/final.pass: $(FINAL_DIR)/final.v $(RESETX_DIR)/cells.v $(STAMPS)/resetx.sha
	$(SIMULATE) -nospecify $(RESETX_DIR)/cells.v $(RESETX_KIT) $(FINAL_DIR)/final.v \
	  $(SIM_MODELS) $(RESETX_BENCH) > $(@D)/final.log 2>&1; \
	  status=$$?; grep -m 12 RESETX $(@D)/final.log; test $$status -eq 0
	grep -q "RESETX PASS" $(@D)/final.log
	touch $@

# =============================================================================
# Place and route
# =============================================================================
-include tools/pnr.mk
