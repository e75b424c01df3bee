# ----------------------------------------------------------------------------
# views.mk : laypnr command lines for the hand-off views
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs and places
# ============================================================================

VIEWS_DIR     ?= $(BUILD)/views
VIEWS_WORK     = $(VIEWS_DIR)/work
FINAL_DIR     ?= $(BUILD)/final
VIEWS_DB      ?= $(FINAL_DIR)/final.odb
VIEWS_CORNERS  = SS TT FF
VIEWS_MODES    = func shift
VIEWS_MODELS   = $(addprefix views-model-,$(VIEWS_CORNERS))
VIEWS_RUN      = $(PNR_EXE) -no_init -no_splash -exit flow/views.tcl

# The delivered layout in FINAL_DIR is only read here.  The views do not
# depend on its targets, so that a change of settings never starts the
# flow or the change on it again.
VIEWS_LAYOUT   = $(VIEWS_DB) $(FINAL_DIR)/final.v $(FINAL_DIR)/final.gds

.PHONY: views views-prepare views-layout views-sdc views-models $(VIEWS_MODELS)

views: views-layout views-sdc views-models
	ls -l $(VIEWS_DIR)

views-prepare:
	@test -n "$(PNR_EXE)" || { echo "laypnr is not on PATH"; exit 1; }
	@for file in $(VIEWS_LAYOUT); do \
	  test -r $$file || { echo "$$file is missing: run make final first"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK)

# ============================================================================
# Layout, netlist and abstract
# ============================================================================

views-layout: views-prepare
	cp $(FINAL_DIR)/final.gds $(VIEWS_DIR)/sarissa.gds
	cp $(FINAL_DIR)/final.v $(VIEWS_DIR)/sarissa.v
	VIEWS_DB=$(VIEWS_DB) VIEWS_KIND=abstract VIEWS_OUTPUT=$(VIEWS_DIR)/sarissa.lef \
	  $(VIEWS_RUN) > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

# ============================================================================
# SDC by mode
# ============================================================================

views-sdc: views-prepare
	for mode in $(VIEWS_MODES); do \
	  VIEWS_DB=$(VIEWS_DB) VIEWS_KIND=sdc VIEWS_SDC=constraints/$$mode.sdc \
	  VIEWS_OUTPUT=$(VIEWS_DIR)/sarissa_$$mode.sdc \
	    $(VIEWS_RUN) > $(VIEWS_WORK)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/sdc_$$mode.log; exit 1; }; \
	done

# ============================================================================
# Parasitics and timing model by corner
# ============================================================================

# write_timing_model counts a clock port's driving cell into every arc, so
# the models are written from a copy of the functional SDC without it.
views-models: $(VIEWS_MODELS)

$(VIEWS_MODELS): views-model-%: views-prepare
	grep -v "^ *set_driving_cell" constraints/func.sdc > $(VIEWS_WORK)/func_model_$*.sdc
	VIEWS_DB=$(VIEWS_DB) VIEWS_KIND=model VIEWS_CORNER=$* \
	VIEWS_SDC=$(VIEWS_WORK)/func_model_$*.sdc \
	VIEWS_SPEF=$(VIEWS_DIR)/sarissa_$*.spef \
	VIEWS_OUTPUT=$(VIEWS_DIR)/sarissa_$*.lib \
	  $(VIEWS_RUN) > $(VIEWS_WORK)/model_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }

# ============================================================================
# Read-back checks of the views
# ============================================================================

# The checks read the views and the routed layout and write only into
# VIEWS_CHECK_DIR.  Like the views, they never start the flow.
VIEWS_CHECK_DIR     ?= $(BUILD)/views_check
VIEWS_CHECK_CORNERS ?= SS TT FF
VIEWS_CHECK_DEF     ?= $(FINAL_DIR)/final.def
VIEWS_CHECK_TIMING   = $(addprefix views-timing-,$(VIEWS_CHECK_CORNERS))
VIEWS_PYTHON        ?= $(or $(PYTHON_EXE),python3)

.PHONY: views-check views-timing views-timing-bad views-abstract views-abstract-bad \
        eq-final eq-final-bad $(VIEWS_CHECK_TIMING)

views-check: views-timing views-timing-bad views-abstract views-abstract-bad eq-final eq-final-bad

# Under make signoff the checks read the views that it has just written
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
views-check $(VIEWS_CHECK_TIMING) views-timing-bad views-abstract views-abstract-bad eq-final eq-final-bad: views
endif

# ============================================================================
# Port timing, model against flat
# ============================================================================

# Cell Liberty of one corner: every Vt, then the macros
views_corner_libs = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# The tolerance covers the interpolation of the model's tables between
# load points, against the exact load of flat timing.
PORT_TIMING_TOLERANCE ?= 2.0
PORT_TIMING_WORK       = $(VIEWS_CHECK_DIR)/port_timing
PORT_TIMING_RUN        = $(PNR_EXE) -no_init -no_splash -threads 4 -exit scripts/views_timing.tcl

# $(1) side, $(2) corner, $(3) netlist, $(4) top, $(5) SDC, $(6) output,
# $(7) block Liberty for the model side
define port_timing
PORT_TIMING_SIDE=$(1) PORT_TIMING_CORNER=$(2) PORT_TIMING_NETLIST=$(3) PORT_TIMING_TOP=$(4) \
PORT_TIMING_SDC=$(5) PORT_TIMING_OUTPUT=$(6) PORT_TIMING_SPEF=$(VIEWS_DIR)/sarissa_$(2).spef \
PORT_TIMING_BLOCK_LEF=$(VIEWS_DIR)/sarissa.lef PORT_TIMING_BLOCK_LIB=$(7) \
PORT_TIMING_LEFS="$(PLACED_LEFS)" PORT_TIMING_LIBS="$(call views_corner_libs,$(2))" \
  $(PORT_TIMING_RUN) > $(basename $(6)).log 2>&1 \
  || { tail -20 $(basename $(6)).log; exit 1; }
endef

views-timing: $(VIEWS_CHECK_TIMING)

$(PORT_TIMING_WORK)/top.v: FORCE
	@test -n "$(PNR_EXE)" || { echo "laypnr is not on PATH"; exit 1; }
	@for file in $(VIEWS_DIR)/sarissa.lef $(VIEWS_DIR)/sarissa.v; do \
	  test -r $$file || { echo "$$file is missing: run make views first"; exit 1; }; \
	done
	mkdir -p $(PORT_TIMING_WORK)
	python3 scripts/views_top.py $(VIEWS_DIR)/sarissa.lef $(PORT_TIMING_WORK)/top.v
	grep -v "^ *set_driving_cell" constraints/func.sdc > $(PORT_TIMING_WORK)/flat.sdc
	grep -E "^(create_clock|set_case_analysis|set_load|set_timing_derate) " constraints/func.sdc \
	  > $(PORT_TIMING_WORK)/top.sdc

$(VIEWS_CHECK_TIMING): views-timing-%: $(PORT_TIMING_WORK)/top.v
	@for file in $(VIEWS_DIR)/sarissa_$*.lib $(VIEWS_DIR)/sarissa_$*.spef; do \
	  test -r $$file || { echo "$$file is missing: run make views first"; exit 1; }; \
	done
	$(call port_timing,flat,$*,$(VIEWS_DIR)/sarissa.v,sarissa,$(PORT_TIMING_WORK)/flat.sdc,$(PORT_TIMING_WORK)/flat_$*.tsv)
	$(call port_timing,model,$*,$(PORT_TIMING_WORK)/top.v,sarissa_top,$(PORT_TIMING_WORK)/top.sdc,$(PORT_TIMING_WORK)/model_$*.tsv,$(VIEWS_DIR)/sarissa_$*.lib)
	python3 scripts/views_compare.py $(PORT_TIMING_WORK)/model_$*.tsv $(PORT_TIMING_WORK)/flat_$*.tsv \
	  --tolerance $(PORT_TIMING_TOLERANCE) | tee $(PORT_TIMING_WORK)/compare_$*.log; \
	  exit $${PIPESTATUS[0]}

# A model with one setup arc raised beyond the tolerance must fail
views-timing-bad: views-timing-SS
	python3 scripts/views_faults.py shift-arc $(VIEWS_DIR)/sarissa_SS.lib $(PORT_TIMING_WORK)/bad_SS.lib \
	  --pin "cin_data[0]" --arc setup_rising --ps 10
	$(call port_timing,model,SS,$(PORT_TIMING_WORK)/top.v,sarissa_top,$(PORT_TIMING_WORK)/top.sdc,$(PORT_TIMING_WORK)/bad_SS.tsv,$(PORT_TIMING_WORK)/bad_SS.lib)
	python3 scripts/views_compare.py $(PORT_TIMING_WORK)/bad_SS.tsv $(PORT_TIMING_WORK)/flat_SS.tsv \
	  --tolerance $(PORT_TIMING_TOLERANCE) > $(PORT_TIMING_WORK)/compare_bad.log; \
	  status=$$?; grep -E "^FAULT|^port timing" $(PORT_TIMING_WORK)/compare_bad.log; test $$status -eq 1
	grep -q "^FAULT cin_data\[0\] setup requirement on clk" $(PORT_TIMING_WORK)/compare_bad.log

# ============================================================================
# LEF abstract against the routed DEF
# ============================================================================

ABSTRACT_CHECK = $(VIEWS_PYTHON) scripts/views_abstract.py

views-abstract:
	mkdir -p $(VIEWS_CHECK_DIR)
	$(ABSTRACT_CHECK) $(VIEWS_DIR)/sarissa.lef $(VIEWS_CHECK_DEF) --lefs $(PLACED_LEFS) | tee $(VIEWS_CHECK_DIR)/abstract.log; \
	  exit $${PIPESTATUS[0]}

# An abstract with one pin moved by 1 um must fail
views-abstract-bad:
	mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/views_faults.py move-pin $(VIEWS_DIR)/sarissa.lef $(VIEWS_CHECK_DIR)/bad.lef \
	  --pin "cin_data[0]" --um 1
	$(ABSTRACT_CHECK) $(VIEWS_CHECK_DIR)/bad.lef $(VIEWS_CHECK_DEF) --lefs $(PLACED_LEFS) > $(VIEWS_CHECK_DIR)/abstract_bad.log; \
	  status=$$?; grep -E "^FAULT pin|^abstract check" $(VIEWS_CHECK_DIR)/abstract_bad.log; test $$status -eq 1
	grep -q "^FAULT pin cin_data\[0\] on M4" $(VIEWS_CHECK_DIR)/abstract_bad.log

# ============================================================================
# Equivalence of the hand-off netlist
# ============================================================================

# As the placed netlist: scan is compared in functional mode, with the
# scan outputs taken off both designs. The proof runs in two steps, the RTL
# against its own synthesized netlist (eq-synth, with that run's stages)
# and that netlist against the routed one, gate level on both sides with
# registers free. The direct proof of release 1.2.1's routed netlist, which
# came from release 1.2's synthesis and a metal change, ended without an
# answer after 30 minutes.
EQ_FINAL_DIR     = $(VIEWS_CHECK_DIR)/eq_final
EQ_FINAL_NETLIST ?= $(VIEWS_DIR)/sarissa.v
EQ_FINAL_GOLDEN  ?= $(SYNTH_DIR)/sarissa.v

define netlist_equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'sarissa'
verilog_design2_top: 'sarissa'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS)))]
mode: replace
clock: ['clk', 'reg_clk']
control_rule: off
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
golden_x: dont_care
constants: {scan_en: 0}
endef
export netlist_equivalence_job

eq-final: $(BUILD)/eq/synth/pass
	@for file in $(EQ_FINAL_NETLIST) $(EQ_FINAL_GOLDEN); do \
	  test -r $$file || { echo "$$file is missing"; exit 1; }; \
	done
	rm -rf $(EQ_FINAL_DIR) && mkdir -p $(EQ_FINAL_DIR)/in
	cp $(BUILD)/eq/synth/in/ref.v.boxes $(EQ_FINAL_DIR)/in/ref.v.boxes
	python3 - $(EQ_FINAL_GOLDEN) $(EQ_FINAL_DIR)/in/ref.v <<< "$$remove_scan_out"
	python3 - $(EQ_FINAL_NETLIST) $(EQ_FINAL_DIR)/in/net.v <<< "$$remove_scan_out"
	echo "$$netlist_equivalence_job" > $(EQ_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQ_FINAL_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; test $$status -eq 0
	touch $(EQ_FINAL_DIR)/pass

# A copy whose cin_ready buffer is an inverter must be found not equivalent
EQ_FINAL_BAD_DIR = $(VIEWS_CHECK_DIR)/eq_final_bad

eq-final-bad: eq-final
	rm -rf $(EQ_FINAL_BAD_DIR) && mkdir -p $(EQ_FINAL_BAD_DIR)
	cp -r $(EQ_FINAL_DIR)/in $(EQ_FINAL_BAD_DIR)/in
	cp $(EQ_FINAL_DIR)/job.yaml $(EQ_FINAL_BAD_DIR)/job.yaml
	python3 scripts/views_faults.py invert-output $(EQ_FINAL_DIR)/in/net.v $(EQ_FINAL_BAD_DIR)/in/net.v \
	  --port cin_ready
	cd $$(realpath $(EQ_FINAL_BAD_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h -m 1 "Verdict" run.log || tail -5 run.log; test $$status -eq 1
