# -----------------------------------------------------------------------------
# Makefile : build, check and sign-off targets of sarissa
# -----------------------------------------------------------------------------

SHELL := /bin/bash

BUILD  := build
STAMPS := $(BUILD)/ci/stamps
RESULTS := $(BUILD)/ci/results

# A fresh clone has no build folder, and a link may point at a missing one
$(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; else mkdir -p $(BUILD); fi)

# Installed flow and PDK, where the environment names none
export FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
export PDK_ROOT  := $(or $(PDK_ROOT),/opt/pdk)

ifeq ($(wildcard $(FLOW_HOME)/Makefile),)
$(error FLOW_HOME is $(FLOW_HOME), which holds no Makefile: set it to the flow folder of OpenROAD-flow-scripts)
endif

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.v))
endif
SIM_MODELS := $(sort $(wildcard sim/*.v))

# Own bench runs append the clk period of design.json, as sign-off does
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

# The flow writes the routed layout, the closing stage of eco/ writes the
# closed one into CLOSED_DIR, and the Vt recovery stage the delivered one
# into FINAL_DIR.
FINAL_DIR ?= $(BUILD)/final
CLOSED_DIR    := $(BUILD)/closed
CLOSING_WORK  := $(BUILD)/closing
RECOVERY_WORK := $(BUILD)/recovery

# The view and picture scripts only read the routed layout
FLOW_FILES := $(filter-out flow/views.tcl flow/picture.tcl,$(sort $(wildcard flow/*.tcl))) flow/config.mk tools/pnr.mk
TOOL_FILES := tools/tools.mk tools/synth.tcl

# Synthesis and the flow build the delivered layout from the functional
# constraints of release 1.4, so that it is rebuilt exactly. Sign-off, the
# views and the own timing checks read constraints/func.sdc and shift.sdc.
LAYOUT_SDC := constraints/func_release_1_4.sdc

comma := ,
space := $(subst ,, )

.PHONY: all rtl cases test synth place eq eq-synth early resetx check-placed check-floorplan crossing-check crossing-check-bad ci signoff clean
.DELETE_ON_ERROR:

all: synth

# =============================================================================
# Content stamps
# =============================================================================
# Each stage depends on a stamp that holds a hash of its inputs. The stamp is
# rewritten only when the hash changes, so a stage reruns when the content of
# an input changes and never for a date alone. Steps that run side by side
# may hash the same inputs, so each writes its own temporary file.
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { echo "$(strip $(2))"; sha256sum $(2); } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: FORCE
FORCE:

$(eval $(call content_stamp,node_table,model/node_table.py))
$(eval $(call content_stamp,cases,$(sort $(wildcard model/*.py))))
$(eval $(call content_stamp,rtl_files,$(RTL_FILES)))
$(eval $(call content_stamp,tools,$(TOOL_FILES)))
$(eval $(call content_stamp,synth,$(RTL_FILES) $(LAYOUT_SDC) $(TOOL_FILES)))
$(eval $(call content_stamp,place,$(FLOW_FILES) $(LAYOUT_SDC)))
$(eval $(call content_stamp,resetx,$(RTL_FILES) $(SIM_MODELS) scripts/reset_x_check.sv scripts/reset_x_check.py $(TOOL_FILES)))
$(eval $(call content_stamp,early,$(wildcard signoff/*.toml) design.json constraints/func.sdc constraints/shift.sdc))

# The flow reruns on a change of content in its settings, not of their dates
PNR_WORK    ?= $(BUILD)/flow
PNR_NETLIST ?= $(SYNTH_DIR)/sarissa.v
PNR_SDC     ?= $(LAYOUT_SDC)
override PNR_SETTINGS = $(STAMPS)/place.sha

include tools/tools.mk
include tools/checks.mk
include tools/power.mk
include tools/views.mk
include tools/mutants.mk
include tools/trace.mk
include tools/extra.mk
include tools/bench.mk
include tools/stage.mk
include tools/compare.mk
include tools/closing.mk
include tools/recovery.mk
include tools/gates.mk
include tools/study.mk

# =============================================================================
# Sources
# =============================================================================
rtl: $(STAMPS)/node_table.done

$(STAMPS)/node_table.done: $(STAMPS)/node_table.sha
	python3 model/node_table.py --verilog rtl/node_table.v
	touch $@

cases: $(STAMPS)/cases.done

$(STAMPS)/cases.done: $(STAMPS)/cases.sha
	python3 model/make_cases.py --out tests/cases
	touch $@

# =============================================================================
# Tests
# =============================================================================
# A sign-off run empties its folder, so these checks keep to their own
TEST_OUT ?= $(BUILD)/signoff/test

test:
	python3 -m pytest -q tests
	signoff run signoff/sarissa.toml --only lock,design,bench --out $(TEST_OUT)

# =============================================================================
# Synthesis, placement and equivalence
# =============================================================================
synth: $(SYNTH_DIR)/sarissa.v

eq: $(BUILD)/eq/place/pass

eq-synth: $(BUILD)/eq/synth/pass

# =============================================================================
# Early sign-off and own checks
# =============================================================================
early: $(BUILD)/ci/early/pass

$(BUILD)/ci/early/pass: $(PNR_WORK)/placed.def $(STAMPS)/early.sha
	mkdir -p $(@D)
	signoff run signoff/sarissa.toml --early $(PNR_WORK)/placed.def
	touch $@

# Placed layout: every supply pin joined to a supply net, and every macro
# fixed inside the die without overlap or standard cells on it. Constraints and endpoints are judged by
# the early sign-off.
define placed_check
foreach lef {$(PLACED_LEFS)} { read_lef $$lef }
read_def $(PNR_WORK)/placed.def
set block  [ord::get_db_block]
set die    [$$block getDieArea]
set faults {}

# Supply pins
set expected 0
foreach inst [$$block getInsts] {
    set master [$$inst getMaster]
    set name [$$master getName]
    if {![info exists supply_pins($$name)]} {
        set supply_pins($$name) 0
        foreach mterm [$$master getMTerms] {
            if {[$$mterm getSigType] in {POWER GROUND}} { incr supply_pins($$name) }
        }
    }
    incr expected $$supply_pins($$name)
}
set joined 0
foreach net [$$block getNets] {
    if {[$$net getSigType] in {POWER GROUND}} { incr joined [$$net getITermCount] }
}
if {$$joined != $$expected} {
    lappend faults "[expr {$$expected - $$joined}] of $$expected supply pins are joined to no supply net"
}

# Macros
set macros {}
foreach inst [$$block getInsts] {
    if {[[$$inst getMaster] isBlock]} { lappend macros $$inst }
}
foreach inst $$macros {
    set box [$$inst getBBox]
    if {[$$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro [$$inst getName] is not fixed"
    }
    if {[$$box xMin] < [$$die xMin] || [$$box yMin] < [$$die yMin]
        || [$$box xMax] > [$$die xMax] || [$$box yMax] > [$$die yMax]} {
        lappend faults "macro [$$inst getName] lies outside the die"
    }
    foreach other $$macros {
        if {[$$other getName] <= [$$inst getName]} continue
        set rival [$$other getBBox]
        if {[$$box xMin] < [$$rival xMax] && [$$rival xMin] < [$$box xMax]
            && [$$box yMin] < [$$rival yMax] && [$$rival yMin] < [$$box yMax]} {
            lappend faults "macros [$$inst getName] and [$$other getName] overlap"
        }
    }
}

# Standard cells on macros
set boxes [lmap inst $$macros { $$inst getBBox }]
foreach inst [$$block getInsts] {
    if {[[$$inst getMaster] isBlock]} continue
    lassign [$$inst getLocation] x y
    foreach box $$boxes {
        if {$$x >= [$$box xMin] && $$x < [$$box xMax] && $$y >= [$$box yMin] && $$y < [$$box yMax]} {
            lappend faults "cell [$$inst getName] lies on a macro"
        }
    }
}

foreach fault [lrange $$faults 0 19] { puts $$fault }
puts "placed layout: [llength $$macros] macros, [llength $$faults] faults"
exit [expr {[llength $$faults] > 0}]
endef
export placed_check

check-placed: $(PNR_WORK)/placed.def
	openroad -no_init -no_splash <<< "$$placed_check"

# Crossing bounds. Every register path between clk and reg_clk, in both
# modes and in capture, must end under the crossing bound of one clk period
# with no hold check. CI reads the placed layout and make signoff the
# delivered one. The bad input leaves the reg_clk reset synchronizer out of
# the crossing patterns of func.
CROSSING_DIR   := $(BUILD)/ci/crossing
CROSSING_DEF   := $(if $(filter signoff,$(MAKECMDGOALS)),$(FINAL_DIR)/final.def,$(PNR_WORK)/placed.def)
CROSSING_BOUND := $(shell awk '$$1 == "create_clock" && $$3 == "clk" { print $$5 }' constraints/func.sdc)
CROSSING_CHECK  = CROSSING_LEFS="$(PLACED_LEFS)" CROSSING_LIBS="$(SS_LIBS)" CROSSING_DEF=$(CROSSING_DEF) \
                  CROSSING_BOUND_PS=$(CROSSING_BOUND) openroad -no_init -no_splash -exit scripts/crossing_check.tcl

# $(1) mode name, $(2) constraints
define crossing_run
CROSSING_MODE=$(1) CROSSING_SDC=$(2) $(CROSSING_CHECK) > $(CROSSING_DIR)/$(1).log 2>&1; \
  status=$$?; grep "^unbounded crossing" $(CROSSING_DIR)/$(1).log | head -20 | cut -c1-300; \
  grep "^crossing check $(1):" $(CROSSING_DIR)/$(1).log \
    || { tail -5 $(CROSSING_DIR)/$(1).log; echo "no result line for $(1)"; exit 1; }; \
  test $$status
endef

crossing-check: $(CROSSING_DEF)
	test -n "$(CROSSING_BOUND)"
	mkdir -p $(CROSSING_DIR)
	sed 's/^set_case_analysis 1 \[get_ports scan_en\]/set_case_analysis 0 [get_ports scan_en]/' \
	  constraints/shift.sdc > $(CROSSING_DIR)/capture.sdc
	! cmp -s constraints/shift.sdc $(CROSSING_DIR)/capture.sdc
	@$(call crossing_run,func,constraints/func.sdc) -eq 0
	@$(call crossing_run,shift,constraints/shift.sdc) -eq 0
	@$(call crossing_run,capture,$(CROSSING_DIR)/capture.sdc) -eq 0
	grep -q "^crossing check func: [1-9][0-9]* register paths" $(CROSSING_DIR)/func.log

crossing-check-bad: $(CROSSING_DEF)
	mkdir -p $(CROSSING_DIR)
	sed 's/ u_reg_reset_sync\[\.\/\]\*}/}/' constraints/func.sdc > $(CROSSING_DIR)/bad.sdc
	! cmp -s constraints/func.sdc $(CROSSING_DIR)/bad.sdc
	@$(call crossing_run,bad,$(CROSSING_DIR)/bad.sdc) -eq 1
	grep -q "^unbounded crossing, mode bad, setup reg_clk to clk, .*u_reg_reset_sync.second_stage.* to u_config_sync.u_status_reset_sync.first_stage" \
	  $(CROSSING_DIR)/bad.log

FLOORPLAN_CHECK := $(firstword $(wildcard scripts/check_floorplan.*))

check-floorplan: $(PNR_WORK)/placed.def
	@test -n "$(FLOORPLAN_CHECK)" || { echo "no scripts/check_floorplan script"; exit 1; }
	$(if $(filter %.py,$(FLOORPLAN_CHECK)),python3,openroad -no_init -no_splash -exit) $(FLOORPLAN_CHECK) $(PNR_WORK)/placed.def

resetx: $(RESETX_DIR)/rtl.pass $(RESETX_DIR)/bad.pass $(RESETX_DIR)/netlist.pass

# =============================================================================
# Continuous integration
# =============================================================================
# Independent steps run side by side. Each writes its log to build/ci/results,
# and a step that cannot run counts as failed.
CI_STEPS := pytest bench extra compare synth eq-synth place eq early floorplan crossing resetx
CI_JOBS  ?= 4

ci:
	rm -rf $(RESULTS) && mkdir -p $(RESULTS)
	-$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -e $(RESULTS)/$$step.pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$step (log in $(RESULTS)/$$step.log)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A step whose earlier step failed is counted as failed without a rerun.
# Steps run make one job at a time, because the flow's own make does not
# take a shared job server.
define ci_step
ci-$(1): $(addprefix ci-,$(3))
	@echo "start $(1)"
	@if [ -n "$(strip $(3))" ] && ! ( cd $(RESULTS) && ls $(addsuffix .pass,$(3)) ) > /dev/null 2>&1; then \
	  echo "needs $(3), which failed" > $(RESULTS)/$(1).log; echo "FAIL $(1): needs $(3)"; \
	elif $(2) > $(RESULTS)/$(1).log 2>&1; then touch $(RESULTS)/$(1).pass; echo "pass $(1)"; \
	else echo "FAIL $(1)"; tail -15 $(RESULTS)/$(1).log | cut -c1-300; fi
endef

STEP_MAKE := $(MAKE) --no-print-directory -j 1

$(eval $(call ci_step,pytest,python3 -m pytest -q tests,))
$(eval $(call ci_step,bench,{ signoff run signoff/sarissa.toml -j 4 --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants && python3 scripts/deep_tree_check.py '$$(DEEP_TREE_LOG)'; },))
$(eval $(call ci_step,extra,$(STEP_MAKE) extra-bench extra-bench-faults bench-id-bad output-stage-bench output-stage-bench-bad,))
$(eval $(call ci_step,compare,$(STEP_MAKE) port-compare port-compare-bad,))
$(eval $(call ci_step,synth,$(STEP_MAKE) synth,))
$(eval $(call ci_step,eq-synth,$(STEP_MAKE) eq-synth,synth))
$(eval $(call ci_step,place,$(STEP_MAKE) place check-placed,synth))
$(eval $(call ci_step,eq,$(STEP_MAKE) eq,place))
$(eval $(call ci_step,early,$(STEP_MAKE) early,place))
$(eval $(call ci_step,floorplan,$(STEP_MAKE) check-floorplan floorplan-ceiling-bad,place))
$(eval $(call ci_step,crossing,$(STEP_MAKE) crossing-check crossing-check-bad,place))
$(eval $(call ci_step,resetx,$(STEP_MAKE) resetx,synth))

# =============================================================================
# Documents from the layout
# =============================================================================
# The outline, pin, bump and unit tables and the unit picture are written
# from the routed database and committed. They only read it, so they never
# start the flow again.
DOC_RUN       ?= run 9 (commit 2468efc)
DOC_GENERATED ?= doc/generated
DOC_PICTURE   ?= doc/images/units.png
DOC_BAD_DIR   := $(BUILD)/doc/layout-bad
DOC_MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
DOC_CELL_LEFS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
DOC_TABLES     = python3 scripts/layout_tables.py --def $(FINAL_DIR)/final.def \
                 --abstract $(VIEWS_DIR)/sarissa.lef $(addprefix --macro-lef ,$(DOC_MACRO_LEFS))

.PHONY: doc-layout doc-layout-bad

doc-layout:
	$(DOC_TABLES) --sources signoff/power_sources.toml --run "$(DOC_RUN)" --out $(DOC_GENERATED)
	python3 scripts/unit_picture.py --def $(FINAL_DIR)/final.def \
	  $(addprefix --lef ,$(DOC_CELL_LEFS) $(DOC_MACRO_LEFS)) \
	  --title "sarissa, final.def of $(DOC_RUN), standard cells by unit" --out $(DOC_PICTURE) \
	  --table $(DOC_GENERATED)/outline_units.rst --run "$(DOC_RUN)"

# Power-source rails swapped: no feed point lies on its own strap
doc-layout-bad:
	rm -rf $(DOC_BAD_DIR) && mkdir -p $(DOC_BAD_DIR)
	sed 's/sources\.VDD/sources.SWAP/; s/sources\.VSS/sources.VDD/; s/sources\.SWAP/sources.VSS/' \
	  signoff/power_sources.toml > $(DOC_BAD_DIR)/power_sources.toml
	if $(DOC_TABLES) --sources $(DOC_BAD_DIR)/power_sources.toml --run bad --out $(DOC_BAD_DIR); \
	  then echo "layout tables passed swapped rails"; exit 1; fi

# =============================================================================
# Release 1.1 checks
# =============================================================================
# Release 1.1 keeps the pins of release 1.0, whose list was written from a
# clean rebuild of commit 207bdee. Each check is also run on an input that
# it must reject, and passes only when it does.
PINS_LIST     := flow/pins_release_1_0.tsv
PINS_LEF      ?= $(VIEWS_DIR)/sarissa.lef
PINS_DIR      := $(BUILD)/pins
PINS_MOVED    := cin_data[12]
PINS_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
PINS_CHECK     = python3 scripts/pin_list.py --check $(PINS_LIST)

DEEP_TREE_DIR := $(BUILD)/deep-tree
DEEP_TREE_LOG ?= $(BUILD)/signoff/sarissa/bench/run.$(shell python3 scripts/bench_run.py --name +test=shapes).log
CEILING_DIR   := $(BUILD)/floorplan-ceiling

.PHONY: pins-check pins-check-bad deep-tree deep-tree-bad floorplan-ceiling-bad

# Under make signoff the pin checks read the abstract that it has just written
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
pins-check pins-check-bad: views
endif

# Pins against release 1.0
pins-check:
	$(PINS_CHECK) $(PINS_LEF)

# One signal pin moved by one track of its layer
pins-check-bad:
	mkdir -p $(PINS_DIR)
	python3 scripts/pin_list.py --move '$(PINS_MOVED)' --tech $(PINS_TECH_LEF) \
	  --out $(PINS_DIR)/moved.lef $(PINS_LEF)
	$(PINS_CHECK) $(PINS_DIR)/moved.lef > $(PINS_DIR)/moved.log; \
	  status=$$?; cat $(PINS_DIR)/moved.log; test $$status -eq 1
	grep -qF 'DIFF $(PINS_MOVED): at' $(PINS_DIR)/moved.log

# Deep-tree period of the shapes run
deep-tree:
	python3 scripts/deep_tree_check.py '$(DEEP_TREE_LOG)'

# The period that release 1.0 printed
deep-tree-bad:
	mkdir -p $(DEEP_TREE_DIR)
	echo "DEEP_TREE_CYCLES 8675" > $(DEEP_TREE_DIR)/release_1_0.log
	python3 scripts/deep_tree_check.py $(DEEP_TREE_DIR)/release_1_0.log; test $$? -eq 1

# Utilization ceiling lowered under the placed figure
floorplan-ceiling-bad: $(PNR_WORK)/placed.def
	mkdir -p $(CEILING_DIR)
	sed 's/^UTILIZATION_CEILING = .*/UTILIZATION_CEILING = 0.40/' scripts/check_floorplan.py \
	  > $(CEILING_DIR)/check_floorplan.py
	python3 $(CEILING_DIR)/check_floorplan.py $(PNR_WORK)/placed.def > $(CEILING_DIR)/check.log; \
	  status=$$?; grep -E "utilization|passed" $(CEILING_DIR)/check.log; test $$status -eq 1
	grep -q "^FAIL utilization ceiling" $(CEILING_DIR)/check.log

# =============================================================================
# Spare cells and revision straps
# =============================================================================
# Spare groups of the delivered layout, their ties and their reach. Every
# placed cell must lie within 25 um of a full group, and again once a
# change of the STATUS write decode has taken the five full groups nearest
# its toggle register. A change of metal names the spares that it takes in
# SPARES_TAKEN. Those must then be wired, every other spare must stay tied,
# and the reach is reported rather than held to 25 um. The faulty copies
# are made from a DEF and list that pass the check.
SPARES_DIR     := $(BUILD)/spares
SPARES_DEF     ?= $(FINAL_DIR)/final.def
SPARES_NETLIST ?= $(FINAL_DIR)/final.v
SPARES_CHAINS  ?= $(FINAL_DIR)/scan_chains.tsv
SPARES_TAKEN   ?=
SPARES_NEAR    ?= u_config_sync.clear_toggle
SPARES_FAULTS   = $(if $(SPARES_TAKEN),open dropped,group open)
SPARES_RUN      = python3 scripts/spare_check.py $(addprefix --lef ,$(CHECK_LEFS)) --chains $(SPARES_CHAINS) \
                  $(addprefix --near ,$(SPARES_NEAR))
SPARES_CHECK    = $(SPARES_RUN) $(addprefix --taken ,$(SPARES_TAKEN))

# The four metal revision straps of the ID register must give the release's
# metal revision, each bit by a fixed tie cell, its strap or the spare tie
# beside it, that reaches the D pin of its read data register. Release 1.3
# is a new base at metal revision 0x0.
REVISION_METAL   := 0x0
REVISION_WRONG   := 0x1
REVISION_DIR     := $(BUILD)/revision
REVISION_FAULT   := 1
REVISION_NETLIST ?= $(FINAL_DIR)/final.v
REVISION_DEF     ?= $(FINAL_DIR)/final.def
REVISION_LEFS     = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
REVISION_CHECK    = python3 scripts/revision_check.py $(addprefix --lef ,$(REVISION_LEFS))

.PHONY: spares-check spares-check-bad spares-reach-bad spares-sweep-bad views-spares revision-check \
        revision-check-bad revision-check-restrap

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
spares-check spares-check-bad spares-reach-bad spares-sweep-bad revision-check revision-check-bad \
revision-check-restrap: $(FINAL_DIR)/final.def
endif

# The STATUS decode can land anywhere in the register block's region, so the
# five groups nearest every point of it are taken in turn.
SPARES_REGION := $(shell sed -n 's/^export REGISTER_BLOCK_REGION *= *//p' flow/config.mk)

spares-check:
	$(SPARES_CHECK) --def $(SPARES_DEF) --near-region $(SPARES_REGION)

# One spare input left open, and one taken spare dropped from the list (with
# no list, one whole group removed)
spares-check-bad:
	mkdir -p $(SPARES_DIR)
	for fault in $(SPARES_FAULTS); do \
	  if [ $$fault = dropped ]; then \
	    copy=$(SPARES_DIR)/dropped.tsv; inputs="--def $(SPARES_DEF) --taken $$copy"; \
	  else \
	    copy=$(SPARES_DIR)/$$fault.def; inputs="--def $$copy $(addprefix --taken ,$(SPARES_TAKEN))"; \
	  fi; \
	  $(SPARES_CHECK) --def $(SPARES_DEF) --fault $$fault --out $$copy \
	    > $(SPARES_DIR)/$$fault.fault || { tail -5 $(SPARES_DIR)/$$fault.fault; exit 1; }; \
	  expected=$$(sed -n 's/^expect: //p' $(SPARES_DIR)/$$fault.fault); \
	  $(SPARES_RUN) $$inputs > $(SPARES_DIR)/$$fault.log; \
	  status=$$?; grep -E "^FAIL|^failures" $(SPARES_DIR)/$$fault.log | head -4; \
	  test $$status -eq 1 && test -n "$$expected" && grep -qxF -- "$$expected" $(SPARES_DIR)/$$fault.log \
	    || { echo "the $$fault fault was not caught"; exit 1; }; \
	done

# A change that takes more groups than the plan allows for must leave cells
# out of reach. With the register port's band at a quarter of the pitch,
# 12 groups taken still left every cell within reach in run 39.
SPARES_TAKE_TOO_MANY := 30

spares-reach-bad:
	mkdir -p $(SPARES_DIR)
	$(SPARES_CHECK) --def $(SPARES_DEF) --take-out $(SPARES_TAKE_TOO_MANY) > $(SPARES_DIR)/reach.log; \
	  status=$$?; grep -E "^FAIL|^after" $(SPARES_DIR)/reach.log; test $$status -eq 1
	grep -q "^FAIL coverage after a change: [0-9]* cells lie farther" $(SPARES_DIR)/reach.log

# The five groups nearest a box of the region's size north of the dense
# bands must leave cells out of reach
SPARES_REGION_NORTH := 183 36 247 64

spares-sweep-bad:
	mkdir -p $(SPARES_DIR)
	$(SPARES_CHECK) --def $(SPARES_DEF) --near-region $(SPARES_REGION_NORTH) > $(SPARES_DIR)/sweep_north.log; \
	  status=$$?; grep -E "^FAIL|^worst anchor" $(SPARES_DIR)/sweep_north.log; test $$status -eq 1
	grep -q "^FAIL coverage over a region: [0-9]* cells lie farther" $(SPARES_DIR)/sweep_north.log

# The hand-off list is written after views-prepare has emptied the folder
views-spares: views-prepare
	$(SPARES_CHECK) --def $(SPARES_DEF) --list $(VIEWS_DIR)/sarissa_spares.tsv

views: views-spares

# Straps of the routed netlist
revision-check:
	$(REVISION_CHECK) --metal-revision $(REVISION_METAL) --def $(REVISION_DEF) $(REVISION_NETLIST)

# One strap moved onto a net of its own, away from the read logic, and the
# netlist judged at another metal revision, where bit 0 must fail on its
# tie to 0
revision-check-bad:
	mkdir -p $(REVISION_DIR)
	$(REVISION_CHECK) --fault $(REVISION_FAULT) --out $(REVISION_DIR)/open_strap.v $(REVISION_NETLIST)
	$(REVISION_CHECK) --metal-revision $(REVISION_METAL) --def $(REVISION_DEF) \
	  $(REVISION_DIR)/open_strap.v > $(REVISION_DIR)/open_strap.log; \
	  status=$$?; cat $(REVISION_DIR)/open_strap.log; test $$status -eq 1
	grep -q '^FAIL bit $(REVISION_FAULT) .*: net revision_fault_open .* not the D pin' $(REVISION_DIR)/open_strap.log
	$(REVISION_CHECK) --metal-revision $(REVISION_WRONG) --def $(REVISION_DEF) \
	  $(REVISION_NETLIST) > $(REVISION_DIR)/wrong_revision.log; \
	  status=$$?; cat $(REVISION_DIR)/wrong_revision.log; test $$status -eq 1
	grep -q '^FAIL bit 0 .*a tie to 0, but the metal revision asks for 1' $(REVISION_DIR)/wrong_revision.log

# Bit 1 moved to its spare neighbour, as a first change of metal would wire
# it: the copy must pass at metal revision 0x2 and fail at the release's own
REVISION_RESTRAP := 1
REVISION_MOVED   := 0x2

revision-check-restrap:
	mkdir -p $(REVISION_DIR)
	$(REVISION_CHECK) --restrap $(REVISION_RESTRAP) --out $(REVISION_DIR)/restrap.v $(REVISION_NETLIST)
	$(REVISION_CHECK) --metal-revision $(REVISION_MOVED) --def $(REVISION_DEF) $(REVISION_DIR)/restrap.v
	$(REVISION_CHECK) --metal-revision $(REVISION_METAL) $(REVISION_DIR)/restrap.v > $(REVISION_DIR)/restrap.log; \
	  status=$$?; tail -2 $(REVISION_DIR)/restrap.log; test $$status -eq 1
	grep -q '^FAIL bit $(REVISION_RESTRAP) .*spare_strap$(REVISION_RESTRAP)_tiehi .*a tie to 1' $(REVISION_DIR)/restrap.log

# Metal-only changes on release 1.4 must leave every layer up to M1 as it
# is. The digest is written from the final GDS of release 1.4, and each
# later GDS, a clean rebuild of the release among them, is checked against
# it.
BASE_LAYERS_DIGEST := flow/base_layers_release_1_4.tsv
BASE_LAYERS_DIR    := $(BUILD)/base-layers
BASE_LAYERS_GDS    ?= $(FINAL_DIR)/final.gds
BASE_LAYERS_CELL   ?= u_decision_core.u_node_walker.u_clock_gate.u_icg
BASE_LAYERS_JOBS   ?= 4
BASE_LAYERS         = $(or $(PYTHON_EXE),python3) scripts/base_layers.py --jobs $(BASE_LAYERS_JOBS)

.PHONY: base-layers base-layers-bad base-layers-write

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
base-layers base-layers-bad: $(BASE_LAYERS_GDS)
endif

base-layers:
	$(BASE_LAYERS) --check $(BASE_LAYERS_DIGEST) $(BASE_LAYERS_GDS)

# One standard cell moved by one site
base-layers-bad:
	mkdir -p $(BASE_LAYERS_DIR)
	$(BASE_LAYERS) --move-cell $(BASE_LAYERS_CELL) --by 0.054 --out $(BASE_LAYERS_DIR)/moved.gds \
	  $(BASE_LAYERS_GDS)
	$(BASE_LAYERS) --check $(BASE_LAYERS_DIGEST) $(BASE_LAYERS_DIR)/moved.gds > $(BASE_LAYERS_DIR)/moved.log; \
	  status=$$?; cat $(BASE_LAYERS_DIR)/moved.log; test $$status -eq 1
	grep -qE '^DIFF [A-Z0-9_.]+ [0-9]+/[0-9]+: [0-9]+ shapes with sha256' $(BASE_LAYERS_DIR)/moved.log

# Written from the release layout
base-layers-write: $(BASE_LAYERS_GDS)
	$(BASE_LAYERS) --write $(BASE_LAYERS_DIGEST) $(BASE_LAYERS_GDS)

# =============================================================================
# Speed-grade study
# =============================================================================
# The delivered layout timed by sign-off at another clk period, with each
# setup endpoint put in a class and the worst path of each class reported.
# Sign-off's slack check is expected to fail here. The target fails only
# when the timing was not read.
GRADE_PERIOD ?= 833
GRADE_DIR    := $(BUILD)/study
GRADE_SDC    := $(GRADE_DIR)/sdc
GRADE_OUT     = $(GRADE_DIR)/timing_$(GRADE_PERIOD)
GRADE_TSV     = $(GRADE_OUT)/timing/func/SS/sta.tsv

.PHONY: grade-study-sdc grade-study-timing grade-study-paths grade-study-spares grade-study-bad

grade-study-sdc: $(GRADE_SDC)/func_$(GRADE_PERIOD).sdc $(GRADE_SDC)/shift_$(GRADE_PERIOD).sdc

$(GRADE_SDC)/func_$(GRADE_PERIOD).sdc $(GRADE_SDC)/shift_$(GRADE_PERIOD).sdc: \
    $(GRADE_SDC)/%_$(GRADE_PERIOD).sdc: constraints/%.sdc scripts/period_sdc.py
	mkdir -p $(GRADE_SDC)
	python3 scripts/period_sdc.py --period $(GRADE_PERIOD) --mode $* $< $@

grade-study-timing: grade-study-sdc $(FINAL_DIR)/final.def
	signoff run signoff/grade_study.toml --only timing -D period=$(GRADE_PERIOD) -j 4 \
	  --out $(GRADE_OUT) > $(GRADE_DIR)/timing_$(GRADE_PERIOD).log 2>&1; \
	  grep -E "^(PASS|FAIL) |^ +fail |^figures" $(GRADE_DIR)/timing_$(GRADE_PERIOD).log
	python3 -c 'import json, sys; items = {item["name"]: item["status"] for item in json.load(open(sys.argv[1]))["checks"]["slack"]["items"]}; sys.exit(0 if items.get("setup/func/SS") in ("pass", "fail") else 1)' \
	  $(GRADE_OUT)/report.json || { echo "sign-off did not time func at SS"; exit 1; }

grade-study-paths:
	test -r $(GRADE_TSV) || { echo "no sign-off timing at $(GRADE_PERIOD) ps: make grade-study-timing"; exit 1; }
	python3 scripts/grade_classes.py classes --tsv $(GRADE_TSV) --list $(GRADE_DIR)/paths_$(GRADE_PERIOD).list \
	  > $(GRADE_DIR)/classes_$(GRADE_PERIOD).txt
	GRADE_PATHS_CORNER=SS GRADE_PATHS_DEF=$(FINAL_DIR)/final.def GRADE_PATHS_SPEF=$(GRADE_OUT)/parasitics/SS.spef \
	  GRADE_PATHS_SDC=$(GRADE_SDC)/func_$(GRADE_PERIOD).sdc GRADE_PATHS_LIST=$(GRADE_DIR)/paths_$(GRADE_PERIOD).list \
	  openroad -no_init -no_splash -exit scripts/grade_paths.tcl > $(GRADE_DIR)/paths_$(GRADE_PERIOD).log 2>&1 \
	  || { tail -5 $(GRADE_DIR)/paths_$(GRADE_PERIOD).log; exit 1; }
	python3 scripts/grade_classes.py details --log $(GRADE_DIR)/paths_$(GRADE_PERIOD).log --def $(FINAL_DIR)/final.def \
	  >> $(GRADE_DIR)/classes_$(GRADE_PERIOD).txt
	cat $(GRADE_DIR)/classes_$(GRADE_PERIOD).txt

# Reach of the full spare groups with those in the pin channels left out
grade-study-spares: $(FINAL_DIR)/final.def
	test -r $(VIEWS_DIR)/sarissa_spares.tsv || { echo "no spare list: make views"; exit 1; }
	python3 scripts/spare_channel_reach.py --def $(FINAL_DIR)/final.def --spares $(VIEWS_DIR)/sarissa_spares.tsv \
	  | tee $(GRADE_DIR)/spares.txt

# Constraints whose text has moved, timing with no setup slack, and a
# layout with no pin channel
grade-study-bad:
	mkdir -p $(GRADE_DIR)/bad
	python3 scripts/period_sdc.py --period $(GRADE_PERIOD) --mode func constraints/shift.sdc $(GRADE_DIR)/bad/moved.sdc; \
	  test $$? -eq 2
	grep -v "^slack" $(GRADE_TSV) > $(GRADE_DIR)/bad/sta.tsv
	python3 scripts/grade_classes.py classes --tsv $(GRADE_DIR)/bad/sta.tsv --list $(GRADE_DIR)/bad/paths.list; \
	  test $$? -eq 2
	grep -v "SOFT" $(FINAL_DIR)/final.def > $(GRADE_DIR)/bad/open.def
	python3 scripts/spare_channel_reach.py --def $(GRADE_DIR)/bad/open.def --spares $(VIEWS_DIR)/sarissa_spares.tsv; \
	  test $$? -eq 2

# =============================================================================
# Closing stage
# =============================================================================
# The flow's hold repair leaves buffers on some setup paths that the hold
# check at FF does not need (the east readies of run 32 carried four, 145 ps
# at SS, with 45.8 ps of hold left at FF). Endpoints under the setup target
# at SS, and the hold buffers on their worst paths, are found on the routed
# DEF with the extraction that sign-off uses, and each buffer's hold slack
# at FF is read in a session of its own. The buffers that keep the hold
# guard are removed by eco/closing.tcl (tools/closing.mk), which routes the
# joined nets again.
CLOSING_SETUP_TARGET := 55
CLOSING_HOLD_GUARD   := 15

# Macro inputs under 25 ps of hold at FF (the memory hold target of 20 ps
# and 5 ps for routing the new nets) get one hold buffer of the flow's own
# kind, when their setup slack at SS leaves 25 ps above the target for it.
# Run 35 left one input of the staging macros at 19.5 ps.
CLOSING_MACRO_HOLD_BAR  := 25
CLOSING_INSERT_FLOOR    := 80
export CLOSING_HOLD_CELL := BUFx2_ASAP7_75t_R

CLOSING_PATHS         = $(REPORT_EXE) -no_init -no_splash -exit eco/closing_paths.tcl

$(eval $(call content_stamp,closing,eco/closing_paths.tcl eco/closing_pick.py eco/closing.tcl tools/closing.mk $(LAYOUT_SDC)))

# $(1) corner, $(2) DEF, $(3) folder
define closing_paths
CLOSING_CORNER=$(1) CLOSING_DEF=$(2) CLOSING_OUT=$(3) CLOSING_SDC=$(PNR_SDC) \
CLOSING_SETUP_BAR=$(CLOSING_SETUP_TARGET) CLOSING_BUFFERS=$(3)/buffers.txt CLOSING_MACRO_HOLD_BAR=$(CLOSING_MACRO_HOLD_BAR) \
  $(CLOSING_PATHS) > $(3)/paths_$(1).log 2>&1 || { tail -10 $(3)/paths_$(1).log; exit 1; }
grep "^closing:" $(3)/paths_$(1).log
endef

$(CLOSING_WORK)/remove.txt: $(PNR_WORK)/final.def $(STAMPS)/closing.sha
	@test -n "$(REPORT_EXE)" || { echo "openroad is not on PATH"; exit 1; }
	rm -rf $(CLOSING_WORK) && mkdir -p $(CLOSING_WORK)
	$(call closing_paths,SS,$(PNR_WORK)/final.def,$(CLOSING_WORK))
	awk -F '\t' 'NR > 1 && $$3 != "-" { print $$3 }' $(CLOSING_WORK)/closing_setup.tsv | sort -u > $(CLOSING_WORK)/buffers.txt
	$(call closing_paths,FF,$(PNR_WORK)/final.def,$(CLOSING_WORK))
	python3 eco/closing_pick.py --setup $(CLOSING_WORK)/closing_setup.tsv --hold $(CLOSING_WORK)/closing_hold.tsv \
	  --target $(CLOSING_SETUP_TARGET) --guard $(CLOSING_HOLD_GUARD) --out $@.tmp \
	  --macro-setup $(CLOSING_WORK)/closing_macro_setup.tsv --macro-hold $(CLOSING_WORK)/closing_macro_hold.tsv \
	  --setup-floor $(CLOSING_INSERT_FLOOR) --insert-out $(CLOSING_WORK)/insert.txt
	mv $@.tmp $@

# The same estimate on the delivered layout: the endpoints still under the
# target at SS, and the hold slack at FF through the buffers that stayed
.PHONY: closing-report

closing-report: $(FINAL_DIR)/final.def
	rm -rf $(CLOSING_WORK)/after && mkdir -p $(CLOSING_WORK)/after
	$(call closing_paths,SS,$(FINAL_DIR)/final.def,$(CLOSING_WORK)/after)
	awk -F '\t' 'NR > 1 && $$3 != "-" { print $$3 }' $(CLOSING_WORK)/after/closing_setup.tsv | sort -u > $(CLOSING_WORK)/after/buffers.txt
	$(call closing_paths,FF,$(FINAL_DIR)/final.def,$(CLOSING_WORK)/after)
	awk -F '\t' 'NR > 1 && $$3 == "-"' $(CLOSING_WORK)/after/closing_setup.tsv | sort -t $$'\t' -k 2 -g | head -5
	sort -t $$'\t' -k 2 -g $(CLOSING_WORK)/after/closing_macro_hold.tsv | head -5

# =============================================================================
# Vt recovery stage
# =============================================================================
# Logic cells of the closed layout move up one Vt step at a time (SLVT to
# LVT to RVT) wherever the setup slack through them at SS stays at the bar,
# and hold at FF is checked in a session of its own with the swaps applied.
# The Vt flavours share footprint and pins, so eco/vt_apply.tcl changes
# masters on the routed database without new routing (tools/recovery.mk).

# The closing stage's target: sign-off's +45 ps bar for a change of metal
# and 10 ps for the error of the estimate
RECOVERY_SETUP_BAR := $(CLOSING_SETUP_TARGET)

# Cells on the hold paths under the closing stage's guard keep their
# masters, and the macro inputs keep the memory hold target
RECOVERY_HOLD_GUARD     := $(CLOSING_HOLD_GUARD)
RECOVERY_MACRO_HOLD_BAR := $(CLOSING_MACRO_HOLD_BAR)

# Cells that keep their masters, by master and by instance name
#   DFF* SDF* DHL* DLL*   registers and latches stay RVT by the plan
#   ICG*                  clock gates belong to the clock tree
#   TIE*                  revision straps and ties are changed only in metal
#   FILLER* TAPCELL* DECAP* fakeram*   no logic to recover
#   spare_*               spare cells keep the masters their list names
#   clkbuf* clkload* cts_* *clock*    clock tree and port clock buffers
#   input[0-9]* output[0-9]* port_buffer_*   port buffers, which the flow
#                         marks do-not-touch in the database but not in the DEF
# Cells on a net of the clock tree or marked do-not-touch keep theirs too.
export RECOVERY_FIXED_MASTERS := DFF* SDF* DHL* DLL* ICG* TIE* FILLER* TAPCELL* DECAP* fakeram*
export RECOVERY_FIXED_NAMES   := spare_* clkbuf* clkload* cts_* *clock* input[0-9]* output[0-9]* port_buffer_*

# The rounds and their order of names give the same swaps at a fixed count
RECOVERY_THREADS := 4

$(eval $(call content_stamp,recovery,eco/vt_recovery.tcl eco/vt_hold.tcl eco/vt_apply.tcl eco/vt_rules.tcl tools/recovery.mk $(LAYOUT_SDC)))

# =============================================================================
# Sign-off
# =============================================================================
# The own checks judge the delivered layout in FINAL_DIR, which the Vt
# recovery stage writes from the closed layout.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change of figures.
signoff: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds closing-report views views-check eq resetx $(RESETX_DIR)/final.pass check-floorplan checks scan-capture-timing bus-plan idle-power \
         pins-check pins-check-bad deep-tree-bad floorplan-ceiling-bad extra-bench extra-bench-faults bench-id-bad \
         output-stage-bench output-stage-bench-bad port-compare port-compare-bad \
         spares-check spares-check-bad spares-reach-bad spares-sweep-bad revision-check revision-check-bad revision-check-restrap \
         memory-hold memory-hold-bad recovery-bad gate-bench gate-bench-bad \
         base-layers base-layers-bad crossing-check crossing-check-bad
	signoff run signoff/sarissa.toml $(SIGNOFF_ARGS)
	python3 scripts/deep_tree_check.py '$(DEEP_TREE_LOG)'

clean:
	rm -rf $(BUILD)/synth $(BUILD)/eq $(BUILD)/resetx $(BUILD)/ci $(BUILD)/spares $(BUILD)/revision $(BUILD)/base-layers
