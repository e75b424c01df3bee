# -----------------------------------------------------------------------------
# checks.mk : netlist checks of scan and SLVT share
# -----------------------------------------------------------------------------

BUILD       ?= build
PNR_WORK    ?= $(BUILD)/flow
CHECKS_DIR  ?= $(BUILD)/checks
CHECK_LEFS  := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeram_256x64, \
                 $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# The scan script fills in the testbench top and its file list
SCAN_SIMULATOR := poppy sim -nospecify --seed 1 --threads 4 --top {top} -f {files}

CHECK_NETLIST ?= $(CHECKS_DIR)/placed.v
CHECK_CHAINS  ?= $(PNR_WORK)/scan_chains.tsv

.PHONY: checks scan-shift scan-shift-faults slvt-share slvt-share-fault scan-simulator

checks: scan-shift scan-shift-faults slvt-share slvt-share-fault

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
