# -----------------------------------------------------------------------------
# checks.mk : netlist checks of scan and SLVT share
# -----------------------------------------------------------------------------

BUILD       ?= build
PNR_WORK    ?= $(BUILD)/flow
FINAL_DIR   ?= $(BUILD)/final
CHECKS_DIR  ?= $(BUILD)/checks
CHECK_LEFS  := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeram_256x64, \
                 $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# The scan script fills in the testbench top and its file list
SCAN_SIMULATOR := poppy sim -nospecify --seed 1 --threads 4 --top {top} -f {files}

# Under make signoff the checks judge the delivered layout, and otherwise
# the placed layout
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
CHECK_NETLIST ?= $(FINAL_DIR)/final.v
CHECK_CHAINS  ?= $(FINAL_DIR)/scan_chains.tsv
endif
CHECK_NETLIST ?= $(CHECKS_DIR)/placed.v
CHECK_CHAINS  ?= $(PNR_WORK)/scan_chains.tsv

.PHONY: checks scan-shift scan-shift-faults slvt-share slvt-share-fault scan-simulator

checks: scan-shift scan-shift-faults scan-capture scan-capture-faults slvt-share slvt-share-fault

scan-simulator:
	@echo '$(SCAN_SIMULATOR)'

# =============================================================================
# Netlist of the placed layout
# =============================================================================
# Fill and tap cells stay in, so that the SLVT report can name what it leaves
# out.
$(CHECKS_DIR)/placed.v: $(PNR_WORK)/placed.def
	mkdir -p $(@D)
	{ for lef in $(CHECK_LEFS); do echo "read_lef $$lef"; done; \
	  echo "read_def $<"; echo "write_verilog $@"; } \
	  | laypnr -no_init -no_splash > $(CHECKS_DIR)/placed_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/placed_netlist.log; rm -f $@; exit 1; }
	test -s $@

# =============================================================================
# Scan shift
# =============================================================================
scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	SCAN_SIMULATOR='$(SCAN_SIMULATOR)' python3 scripts/scan_shift.py $(CHECK_NETLIST) \
	  --chains $(CHECK_CHAINS) --work $(CHECKS_DIR)/scan_shift

# Both faulty copies must fail in the simulation itself, with exit status 1
scan-shift-faults: $(CHECK_NETLIST) $(CHECK_CHAINS)
	mkdir -p $(CHECKS_DIR)
	for fault in swap skip; do \
	  SCAN_SIMULATOR='$(SCAN_SIMULATOR)' python3 scripts/scan_shift.py $(CHECK_NETLIST) \
	    --chains $(CHECK_CHAINS) --work $(CHECKS_DIR)/scan_shift_$$fault --fault $$fault \
	    > $(CHECKS_DIR)/scan_shift_$$fault.log 2>&1; status=$$?; \
	  grep -E "^faulty copy|FAIL" $(CHECKS_DIR)/scan_shift_$$fault.log | head -6; \
	  test $$status -eq 1 && grep -q "^ *[0-9]* .* FAIL: follows" $(CHECKS_DIR)/scan_shift_$$fault.log \
	    || { echo "the $$fault copy was not caught"; exit 1; }; \
	done

# =============================================================================
# SLVT share
# =============================================================================
slvt-share: $(CHECK_NETLIST)
	python3 scripts/slvt_share.py $(CHECK_NETLIST)

# A copy with every RVT cell made SLVT must fail with exit status 1
slvt-share-fault: $(CHECK_NETLIST)
	mkdir -p $(CHECKS_DIR)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(CHECKS_DIR)/slvt_fault.v
	python3 scripts/slvt_share.py $(CHECKS_DIR)/slvt_fault.v > $(CHECKS_DIR)/slvt_fault.log; \
	  status=$$?; tail -1 $(CHECKS_DIR)/slvt_fault.log; test $$status -eq 1

# =============================================================================
# Scan capture
# =============================================================================
# One capture edge of each clock on the routed netlist, after a seeded load,
# once with the resets released and once with both asserted through the
# scan bypass. Every flop is compared with its own next state.
CAPTURE_NETLIST ?= $(FINAL_DIR)/final.v
CAPTURE_CHAINS  ?= $(FINAL_DIR)/scan_chains.tsv
CAPTURE_RUN = SCAN_SIMULATOR='$(SCAN_SIMULATOR)' python3 scripts/scan_capture.py $(CAPTURE_NETLIST) \
  --chains $(CAPTURE_CHAINS)

.PHONY: scan-capture scan-capture-faults scan-capture-timing

scan-capture:
	@for file in $(CAPTURE_NETLIST) $(CAPTURE_CHAINS); do \
	  test -r $$file || { echo "$$file is missing"; exit 1; }; \
	done
	$(CAPTURE_RUN) --pattern functional --work $(CHECKS_DIR)/scan_capture
	$(CAPTURE_RUN) --pattern reset --work $(CHECKS_DIR)/scan_capture_reset

# A copy with one flop's scan enable tied high, and a chain map with two
# flops swapped, must both fail in the simulation with exit status 1
scan-capture-faults: scan-capture
	for fault in enable order; do \
	  $(CAPTURE_RUN) --work $(CHECKS_DIR)/scan_capture_$$fault --fault $$fault \
	    --reference $(CHECKS_DIR)/scan_capture/capture.tsv > $(CHECKS_DIR)/scan_capture_$$fault.log 2>&1; \
	  status=$$?; grep -E "^faulty|^FAIL|^scan capture" $(CHECKS_DIR)/scan_capture_$$fault.log | head -4; \
	  test $$status -eq 1 && grep -q "^FAIL chain .*captured" $(CHECKS_DIR)/scan_capture_$$fault.log \
	    || { echo "the $$fault fault was not caught"; exit 1; }; \
	done

# Capture mode is the shift SDC with scan_en at 0: both clocks at 10 ns,
# reset synchronizers bypassed, clock gates on their functional enables.
# Setup is timed at SS and hold at FF, on the parasitics of the views.
CAPTURE_TIMING = $(PNR_EXE) -no_init -no_splash -threads 4 -exit scripts/scan_capture_timing.tcl

# $(1) corner, $(2) check
define capture_timing
CAPTURE_CORNER=$(1) CAPTURE_CHECK=$(2) CAPTURE_NETLIST=$(CAPTURE_NETLIST) \
CAPTURE_SDC=$(CHECKS_DIR)/capture_timing/capture.sdc CAPTURE_SPEF=$(VIEWS_DIR)/sarissa_$(1).spef \
CAPTURE_REPORT=$(CHECKS_DIR)/capture_timing/$(2)_$(1).rpt CAPTURE_LIBS="$(call views_corner_libs,$(1))" \
  $(CAPTURE_TIMING) > $(CHECKS_DIR)/capture_timing/$(2)_$(1).log 2>&1 \
  || { tail -20 $(CHECKS_DIR)/capture_timing/$(2)_$(1).log; exit 1; }
grep "^capture $(2) $(1): worst slack" $(CHECKS_DIR)/capture_timing/$(2)_$(1).log \
  || { echo "no capture $(2) line in the log"; exit 1; }
grep -q "^capture $(2) $(1): worst slack [0-9]" $(CHECKS_DIR)/capture_timing/$(2)_$(1).log
endef

scan-capture-timing:
	@for file in $(CAPTURE_NETLIST) $(VIEWS_DIR)/sarissa_SS.spef $(VIEWS_DIR)/sarissa_FF.spef; do \
	  test -r $$file || { echo "$$file is missing"; exit 1; }; \
	done
	mkdir -p $(CHECKS_DIR)/capture_timing
	sed 's/^set_case_analysis 1 \[get_ports scan_en\]/set_case_analysis 0 [get_ports scan_en]/' \
	  constraints/shift.sdc > $(CHECKS_DIR)/capture_timing/capture.sdc
	test $$(grep -c "^set_case_analysis 0 \[get_ports scan_en\]" $(CHECKS_DIR)/capture_timing/capture.sdc) -eq 1
	test $$(grep -c "^set_case_analysis 1 \[get_ports scan_mode\]" $(CHECKS_DIR)/capture_timing/capture.sdc) -eq 1
	$(call capture_timing,SS,setup)
	$(call capture_timing,FF,hold)

# Under make signoff the capture timing reads the views that it writes
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
scan-capture-timing: views
endif
