# ----------------------------------------------------------------------------
# views.mk : laypnr command lines for the hand-off views
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs and places
# ============================================================================

VIEWS_DIR     ?= $(BUILD)/views
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_DB      ?= $(PNR_RESULTS)/6_final.odb
VIEWS_CORNERS  = SS TT FF
VIEWS_MODES    = func shift
VIEWS_MODELS   = $(addprefix views-model-,$(VIEWS_CORNERS))
VIEWS_RUN      = $(PNR_EXE) -no_init -no_splash -exit flow/views.tcl

# The routed layout is only read here.  The views do not depend on the
# flow's targets, so that a change of settings never starts the flow again.
VIEWS_LAYOUT   = $(VIEWS_DB) $(PNR_WORK)/final.v $(PNR_WORK)/final.gds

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
	cp $(PNR_WORK)/final.gds $(VIEWS_DIR)/sarissa.gds
	cp $(PNR_WORK)/final.v $(VIEWS_DIR)/sarissa.v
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
