# ----------------------------------------------------------------------------
# power.mk : power, idle power and bus plan command lines
# ----------------------------------------------------------------------------

# Included after tools.mk, or run as make -f Makefile -f tools/power.mk TARGET.

POWER_DIR      ?= $(BUILD)/power
FINAL_DIR      ?= $(BUILD)/final
BUSES_DIR      ?= $(BUILD)/buses
POWER_TIMER    := laypnr -no_init -no_splash -threads 4 -exit
POWER_SIMULATE := poppy sim --top idle_power --seed 1 --threads 4 -nospecify

# Generated document tables, and the run that they are labelled with
TABLES_DIR  ?= doc/generated
SIGNOFF_OUT ?= $(BUILD)/signoff/sarissa
RUN_NAME    ?=
RUN_LABEL    = $(if $(RUN_NAME),--run-name "$(RUN_NAME)")

.PHONY: idle-power idle-power-bad power-report power-report-bad bus-plan bus-plan-bad bus-plan-report doc-tables

doc-tables: power-report bus-plan-report

# =============================================================================
# Idle power
# =============================================================================
# The delivered netlist is taken with the parasitics that the bus plan
# check extracts from its DEF, and the synthesized netlist, without them,
# until the delivered layout exists. Kit models exist for RVT alone, so the
# other Vts take models written from Liberty, and the platform model
# supplies the clock gate.
#
# Under make signoff the delivered layout is named outright, because on a
# clean build it does not exist yet when make reads this file.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
POWER_NETLIST ?= $(FINAL_DIR)/final.v
POWER_SPEF    ?= $(BUSES_DIR)/run/layout.spef
BUS_DEF       ?= $(FINAL_DIR)/final.def
endif
POWER_NETLIST ?= $(firstword $(wildcard $(FINAL_DIR)/final.v) $(SYNTH_DIR)/sarissa.v)
POWER_SPEF    ?= $(if $(wildcard $(FINAL_DIR)/final.v),$(BUSES_DIR)/run/layout.spef)

POWER_RUN = python3 scripts/idle_power.py --netlist $(POWER_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
  --simulate "$(POWER_SIMULATE)" --timer "$(POWER_TIMER)" \
  --model $(POWER_DIR)/cells.v --model-library $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(POWER_DIR)/cells.v: $(STAMPS)/tools.sha
	mkdir -p $(@D)
	gatesyn models $(addprefix --lib ,$(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(SS_LIBS))) \
	  -o $@ > $(@D)/models.log 2>&1 || { tail -20 $(@D)/models.log; exit 1; }

idle-power: $(POWER_DIR)/cells.v $(POWER_SPEF)
	$(POWER_RUN) --work $(POWER_DIR)/run

# A limit under the measured ratio must fail the check
idle-power-bad: $(POWER_DIR)/cells.v
	$(POWER_RUN) --work $(POWER_DIR)/bad --limit-pct 1 > $(POWER_DIR)/bad.log 2>&1; \
	  status=$$?; tail -3 $(POWER_DIR)/bad.log; test $$status -eq 1
	grep -q "^FAULT idle power is" $(POWER_DIR)/bad.log

# =============================================================================
# Power tables
# =============================================================================
# The tables are written whatever the idle check finds, and the target then
# fails with the check.
POWER_TABLES = python3 scripts/power_tables.py --database $(FINAL_DIR)/final.def --signoff $(SIGNOFF_OUT) \
  --limits signoff/sarissa.limits.toml $(RUN_LABEL)

power-report: $(POWER_DIR)/cells.v $(POWER_SPEF)
	$(POWER_RUN) --instances --work $(POWER_DIR)/run; status=$$?; \
	  test $$status -le 1 && $(POWER_TABLES) --work $(POWER_DIR)/run --out $(TABLES_DIR) && test $$status -eq 0

# An instance report cut short must stop the tables
power-report-bad:
	rm -rf $(POWER_DIR)/bad_tables && mkdir -p $(POWER_DIR)/bad_tables/instances
	cp $(POWER_DIR)/run/idle_power.json $(POWER_DIR)/run/netlist.v $(POWER_DIR)/bad_tables/
	cp $(POWER_DIR)/run/instances/*.json $(POWER_DIR)/bad_tables/instances/
	head -c 100000 $(POWER_DIR)/run/instances/workload_SS.json > $(POWER_DIR)/bad_tables/instances/workload_SS.json
	$(POWER_TABLES) --work $(POWER_DIR)/bad_tables --out $(POWER_DIR)/bad_tables/out > $(POWER_DIR)/bad_tables.log 2>&1; \
	  status=$$?; tail -2 $(POWER_DIR)/bad_tables.log; test $$status -eq 2
	grep -q "^power tables: cannot run: .*workload_SS.json" $(POWER_DIR)/bad_tables.log
	test ! -e $(POWER_DIR)/bad_tables/out

# =============================================================================
# Bus plan
# =============================================================================
BUS_DEF  ?= $(firstword $(wildcard $(FINAL_DIR)/final.def) $(PNR_WORK)/placed.def)
BUS_SPEF ?=

BUS_RUN = python3 scripts/bus_plan_check.py $(BUS_DEF) $(if $(BUS_SPEF),--spef $(BUS_SPEF)) --timer "$(POWER_TIMER)"

bus-plan:
	$(BUS_RUN) --work $(BUSES_DIR)/run

# The report run reads the parasitics that the check run extracted, so that
# the power run can read them at the same time.
bus-plan-report: $(POWER_SPEF)
	$(BUS_RUN) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --work $(BUSES_DIR)/report --tables $(TABLES_DIR) $(RUN_LABEL)

# The check extracts a routed DEF that comes without parasitics and keeps
# the result, whatever its verdict.
$(BUSES_DIR)/run/layout.spef: $(FINAL_DIR)/final.def
	-$(BUS_RUN) --work $(BUSES_DIR)/run
	test -s $@

# A table with one station too few and one bus left out must fail the check
bus-plan-bad:
	mkdir -p $(BUSES_DIR)
	$(BUS_RUN) --plan tests/cases/bus_plan/bad_plan.csv --work $(BUSES_DIR)/bad > $(BUSES_DIR)/bad.log 2>&1; \
	  status=$$?; grep "^FAULT" $(BUSES_DIR)/bad.log | head -5; test $$status -eq 1
	grep -q "^FAULT Record bus: the table gives 0 stations, the netlist has 1" $(BUSES_DIR)/bad.log
	grep -q "^FAULT untabled bus over 100 um: u_chroma_rollback.station_data" $(BUSES_DIR)/bad.log
