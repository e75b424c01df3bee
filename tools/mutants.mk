# -----------------------------------------------------------------------------
# mutants.mk : proofs and bounded checks of the surviving mutants
# -----------------------------------------------------------------------------

MUTANT_DIR          ?= $(BUILD)/mutants
MUTANT_SURVIVORS    := 21 96 101
MUTANT_CAUGHT       := 94
MUTANT_BUDGET_S     ?= 900
MUTANT_DEPTH        ?= 40
MUTANT_RESET_CYCLES := 4
MUTANT_SUMMARY      := $(MUTANT_DIR)/summary.txt

MUTANT_CHECKED := none $(MUTANT_SURVIVORS) $(MUTANT_CAUGHT)
BOUNDED_DIR    := $(MUTANT_DIR)/bounded

# Results of single mutants are kept when the summary target fails
.SECONDARY: $(foreach mutant,$(MUTANT_CHECKED),$(MUTANT_DIR)/$(mutant)/status \
              $(BOUNDED_DIR)/$(mutant)/design.aig $(BOUNDED_DIR)/$(mutant)/verdict)

.PHONY: mutant-proofs mutant-bounded mutant-proof-none mutant-proof-bad \
        $(addprefix mutant-proof-,$(MUTANT_SURVIVORS))

# One line for every check that has run, full or bounded
define mutant_summary
@{ printf '%-8s %-8s %-28s %6s %8s\n' mutant method verdict depth seconds; \
   cat $$(ls $(MUTANT_DIR)/*/proof.row $(MUTANT_DIR)/bounded/*/bounded.row 2>/dev/null) | sort -s -n -k1,1; } \
   > $(MUTANT_SUMMARY).new && mv $(MUTANT_SUMMARY).new $(MUTANT_SUMMARY)
@cat $(MUTANT_SUMMARY)
endef

# =============================================================================
# Full proof
# =============================================================================
# The golden is the unmutated RTL and the candidate the synthesized mutant.
# Both resets are held for the first ticks and scan is off, as in function.
define mutant_job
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
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: $(MUTANT_RESET_CYCLES)
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: $(MUTANT_BUDGET_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
endef
export mutant_job

# The exit status of the checker is kept in status: 0 equivalent, 1 not
# equivalent, 2 no answer within the budget, higher the job could not run.
$(MUTANT_DIR)/%/status: scripts/mutant_copy.py $(STAMPS)/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)/in
	python3 scripts/mutant_copy.py $* $(@D)/rtl
	gatesyn tools/synth.tcl $(@D)/synth constraints/func.sdc $$(cat $(@D)/rtl/files.f) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	gatesyn ref --top sarissa $(SS_LIB_FLAGS) --findings $(@D)/in/ref.found \
	  -o $(@D)/in/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	cp $(@D)/synth/sarissa.v $(@D)/in/net.v
	cp -r $(@D)/synth/stages $(@D)/in/stages
	{ echo "$$mutant_job"; echo "golden_x: $(call golden_x,$(@D)/in/ref.found)"; } > $(@D)/job.yaml
	cd $$(realpath $(@D)) && { /usr/bin/time -f "wall %e s" -o time.txt eqcheck --config job.yaml > run.log 2>&1; \
	  echo $$? > status.new; }
	grep -h -m 1 "Verdict" $(@D)/run.log || tail -5 $(@D)/run.log
	cat $(@D)/time.txt
	mv $(@D)/status.new $@

$(MUTANT_DIR)/%/proof.row: $(MUTANT_DIR)/%/status
	case $$(cat $<) in 0) verdict=equivalent;; 1) verdict=different;; 2) verdict="no answer";; \
	  *) verdict="could not run";; esac; \
	printf '%-8s %-8s %-28s %6s %8.0f\n' $* proof "$$verdict" - \
	  $$(awk '/^wall/ {print $$2}' $(@D)/time.txt) > $@

# Every survivor must be proved equivalent and the caught mutant found
# different. A bounded result in the summary proves nothing here.
mutant-proofs: $(foreach mutant,$(MUTANT_CHECKED),$(MUTANT_DIR)/$(mutant)/proof.row)
	$(mutant_summary)
	@failed=0; \
	for mutant in none $(MUTANT_SURVIVORS); do \
	  test "$$(cat $(MUTANT_DIR)/$$mutant/status)" = 0 \
	    || { echo "mutant $$mutant: not proved (checker exit $$(cat $(MUTANT_DIR)/$$mutant/status))"; failed=1; }; \
	done; \
	test "$$(cat $(MUTANT_DIR)/$(MUTANT_CAUGHT)/status)" = 1 \
	  || { echo "mutant $(MUTANT_CAUGHT): not found different (checker exit $$(cat $(MUTANT_DIR)/$(MUTANT_CAUGHT)/status))"; failed=1; }; \
	exit $$failed

mutant-proof-none $(addprefix mutant-proof-,$(MUTANT_SURVIVORS)): mutant-proof-%: $(MUTANT_DIR)/%/status
	@test "$$(cat $<)" = 0 || { echo "mutant $*: not proved (checker exit $$(cat $<))"; exit 1; }
	@echo "mutant $*: proved equivalent"

mutant-proof-bad: $(MUTANT_DIR)/$(MUTANT_CAUGHT)/status
	@test "$$(cat $<)" = 1 || { echo "mutant $(MUTANT_CAUGHT): not found different (checker exit $$(cat $<))"; exit 1; }
	@echo "mutant $(MUTANT_CAUGHT): not equivalent, as expected"

# =============================================================================
# Bounded check
# =============================================================================
# The checker has no bounded mode, so Yosys builds a model of each RTL copy
# and ABC unrolls the pair from reset. The clocks run together, one clk
# cycle a frame, and every input is free but the resets and scan.
BOUNDED_FRAMES := $(shell echo $$(( $(MUTANT_DEPTH) + $(MUTANT_RESET_CYCLES) )))

# Kit cells that the RTL instantiates
define bounded_cells
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open;
    always @* if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module AO22x1_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
    assign Y = A1 & A2 | B1 & B2;
endmodule
endef
export bounded_cells

# The ports are compared from the first cycle after both resets
define bounded_top
module bounded_top (
    input          clk,
    input          cin_valid,
    input  [255:0] cin_data,
    input          tree_ready,
    input          chroma_ready,
    input          reg_req,
    input          reg_write,
    input  [15:0]  reg_addr,
    input  [31:0]  reg_wdata,
    input  [31:0]  scan_in,
    output [259:0] observed
);

    reg [7:0] cycle = 8'd0;
    always @(posedge clk) if (cycle != $(MUTANT_RESET_CYCLES)) cycle <= cycle + 8'd1;
    wire released = cycle == $(MUTANT_RESET_CYCLES);

    wire         cin_ready;
    wire         tree_valid;
    wire [63:0]  tree_data;
    wire         chroma_valid;
    wire [127:0] chroma_data;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [31:0]  scan_out;

    sarissa u_design (
        .clk          (clk),
        .rst_n        (released),
        .reg_clk      (clk),
        .reg_rst_n    (released),
        .cin_valid    (cin_valid),
        .cin_data     (cin_data),
        .cin_ready    (cin_ready),
        .tree_valid   (tree_valid),
        .tree_data    (tree_data),
        .tree_ready   (tree_ready),
        .chroma_valid (chroma_valid),
        .chroma_data  (chroma_data),
        .chroma_ready (chroma_ready),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    assign observed = {260{released}} & {cin_ready, tree_valid, tree_data, chroma_valid, chroma_data,
                                         reg_ack, reg_rdata, scan_out};

endmodule
endef
export bounded_top

# Every register and macro word powers up at 0 in both copies, and an x of
# the RTL (a macro read during a write) is 0 in both. The clock gates turn
# into enables, which leaves one clock.
define bounded_script
read_slang --top bounded_top --ignore-assertions -F files.f
hierarchy -top bounded_top
proc
flatten
chformal -remove
opt_clean
memory_collect
memory_map
formalff -declockgate
opt_clean
select -assert-none t:$$dlatch* t:$$mem*
formalff -clk2ff
setundef -undriven -zero
setundef -zero -init
opt -fast
techmap
opt -fast
aigmap
setundef -undriven -zero
write_aiger -zinit design.aig
endef
export bounded_script

# The models are rebuilt when the text above changes, and not for other
# edits of this file
$(BOUNDED_DIR)/model.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$$bounded_cells"; echo "$$bounded_top"; echo "$$bounded_script"; } | sha256sum > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BOUNDED_DIR)/%/design.aig: scripts/mutant_copy.py $(BOUNDED_DIR)/model.sha $(STAMPS)/rtl_files.sha $(SIM_MODELS)
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/mutant_copy.py $* $(@D)/rtl
	echo "$$bounded_cells" > $(@D)/cells.v
	echo "$$bounded_top" > $(@D)/top.v
	echo "$$bounded_script" > $(@D)/design.ys
	realpath $(@D)/cells.v $(SIM_MODELS) $$(cat $(@D)/rtl/files.f) $(@D)/top.v > $(@D)/files.f
	cd $(@D) && { yosys -q -l design.log -s design.ys > /dev/null 2>&1 || { tail -20 design.log; exit 1; }; }

# Bit of the observed vector, by port
define observed_port
awk -v bit=$(1) 'BEGIN { \
  if (bit < 32) print "scan_out[" bit "]"; else if (bit < 64) print "reg_rdata[" bit - 32 "]"; \
  else if (bit == 64) print "reg_ack"; else if (bit < 193) print "chroma_data[" bit - 65 "]"; \
  else if (bit == 193) print "chroma_valid"; else if (bit < 258) print "tree_data[" bit - 194 "]"; \
  else if (bit == 258) print "tree_valid"; else print "cin_ready" }'
endef

# ABC counts the frames from the first reset cycle, and reports those it has
# cleared. A miter with one output runs several times faster than one with
# an output for each bit, so the second names the port only once the frame
# of a difference is known. The verdict holds different, no-difference,
# time-out or failed, the depth in cycles after the resets and, for a
# difference, the port bit.
$(BOUNDED_DIR)/%/verdict: $(BOUNDED_DIR)/%/design.aig $(BOUNDED_DIR)/none/design.aig
	cd $(@D) && /usr/bin/time -f "wall %e s" -o time.txt \
	  yosys-abc -c "miter ../none/design.aig design.aig; bmc2 -F $$(( $(BOUNDED_FRAMES) + 1 )) -T $(MUTANT_BUDGET_S) -v" \
	  > check.log 2>&1 || true
	grep -h -E "was asserted|No output failed|[Tt]imeout|[Ee]rror" $(@D)/check.log || tail -5 $(@D)/check.log
	cat $(@D)/time.txt
	frame=$$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' $(@D)/check.log | head -1); \
	cleared=$$(sed -n 's/^No output failed in \([0-9]*\) frames.*/\1/p' $(@D)/check.log | head -1); \
	if [ -n "$$frame" ]; then \
	  cd $(@D) && yosys-abc -c "miter -m ../none/design.aig design.aig; bmc2 -F $$(( frame + 1 ))" > port.log 2>&1; cd - > /dev/null; \
	  bit=$$(sed -n 's/^Output \([0-9]*\) of miter.*/\1/p' $(@D)/port.log | head -1); \
	  echo "different $$(( frame - $(MUTANT_RESET_CYCLES) + 1 )) $$($(call observed_port,$$bit))"; \
	elif [ -z "$$cleared" ]; then echo "failed -"; \
	elif [ $$cleared -ge $(BOUNDED_FRAMES) ]; then echo "no-difference $(MUTANT_DEPTH)"; \
	else echo "time-out $$(( cleared > $(MUTANT_RESET_CYCLES) ? cleared - $(MUTANT_RESET_CYCLES) : 0 ))"; fi > $@
	cat $@

$(BOUNDED_DIR)/%/bounded.row: $(BOUNDED_DIR)/%/verdict
	read verdict depth port < $<; \
	case $$verdict in no-difference) verdict="no difference";; different) verdict="different, $$port";; esac; \
	printf '%-8s %-8s %-28s %6s %8.0f\n' $* bounded "$$verdict" $$depth \
	  $$(awk '/^wall/ {print $$2}' $(@D)/time.txt) > $@

# The caught mutant must be found different and every other copy must run to
# the stated depth. A survivor with no difference up to that depth is still
# not proved equivalent.
mutant-bounded: $(foreach mutant,$(MUTANT_CHECKED),$(BOUNDED_DIR)/$(mutant)/bounded.row)
	$(mutant_summary)
	@failed=0; \
	for mutant in none $(MUTANT_SURVIVORS); do \
	  read verdict depth port < $(BOUNDED_DIR)/$$mutant/verdict; \
	  case $$verdict in \
	    no-difference) echo "mutant $$mutant: no difference up to depth $$depth";; \
	    different)     echo "mutant $$mutant: different at depth $$depth ($$port)"; failed=1;; \
	    *)             echo "mutant $$mutant: $$verdict at depth $$depth of $(MUTANT_DEPTH)"; failed=1;; \
	  esac; \
	done; \
	read verdict depth port < $(BOUNDED_DIR)/$(MUTANT_CAUGHT)/verdict; \
	if [ "$$verdict" = different ]; then echo "mutant $(MUTANT_CAUGHT): different at depth $$depth ($$port), as expected"; \
	else echo "mutant $(MUTANT_CAUGHT): not found different ($$verdict at depth $$depth)"; failed=1; fi; \
	exit $$failed

# =============================================================================
# Faults in the error-count clear
# =============================================================================
# Release 1.2.1 added the clear after the sign-off draw was last checked,
# so each copy below puts one fault of its own into the clear and runs the
# bench runs of design.json until one fails. Every fault of CLEAR_FAULTS
# must fail a run, and the unmutated copy must pass them all. The copies
# of CLEAR_SURVIVORS are run and reported, since no port shows them: a
# toggle that resets to 1, and an error at the clearing edge counted from
# 0, which only moves the clearing edge one clk cycle earlier.
CLEAR_DIR   ?= $(BUILD)/clear_faults
CLEAR_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
CLEAR_RUNS  := $(shell python3 -c 'import json; print("|".join(json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)

CLEAR_EDIT_T1 := config_sync.v|            clear_toggle <= ~clear_toggle;|            clear_toggle <= clear_toggle;
CLEAR_EDIT_T2 := config_sync.v|            clear_toggle <= 1'b0;|            clear_toggle <= 1'b1;
CLEAR_EDIT_S0 := config_sync.v|        clear_seen <= clear_synced;|        clear_seen <= 1'b0;
CLEAR_EDIT_S1 := config_sync.v|        clear_seen <= clear_synced;|        clear_seen <= 1'b1;
CLEAR_EDIT_K  := config_sync.v|        clear_seen <= clear_synced;|        clear_seen <= rst ? 1'b0 : clear_synced;
CLEAR_EDIT_E0 := config_sync.v|    wire error_clear = clear_synced ^ clear_seen;|    wire error_clear = 1'b0;
CLEAR_EDIT_E1 := config_sync.v|    wire error_clear = clear_synced ^ clear_seen;|    wire error_clear = 1'b1;
CLEAR_EDIT_EN := config_sync.v|    wire error_clear = clear_synced ^ clear_seen;|    wire error_clear = (clear_synced ^ clear_seen) & received_enable;
CLEAR_EDIT_G  := config_sync.v|        .enable      (count_event),|        .enable      (count_event & ~error_clear),
CLEAR_EDIT_P  := config_sync.v|            end else if (format_error && format_errors != 8'hFF) begin|            end\n            if (format_error && format_errors != 8'hFF) begin
CLEAR_EDIT_A  := config_sync.v|            if (error_clear) begin|            if (error_clear & format_error) begin\n                format_errors <= 8'd1;\n            end else if (error_clear) begin
CLEAR_EDIT_U  := config_sync.v|            if (unit_done) begin|            if (error_clear) begin\n                units_completed <= 24'd0;\n            end else if (unit_done) begin
CLEAR_EDIT_R  := reg_block.v|    assign status_clear = start && write && hit_status;|    assign status_clear = start && hit_status;
CLEAR_EDIT_W  := reg_block.v|    assign status_clear = start && write && hit_status;|    assign status_clear = start && write;
CLEAR_EDIT_N  := reg_block.v|    assign status_clear = start && write && hit_status;|    assign status_clear = 1'b0;
CLEAR_EDIT_H  := reg_block.v|    assign status_clear = start && write && hit_status;|    assign status_clear = write && hit_status;
CLEAR_EDIT_D  := reg_block.v|    wire hit_status   = (word == WORD_STATUS);|    wire hit_status   = (word[1:0] == 2'd3);

CLEAR_FAULTS    := T1 S0 S1 K E0 E1 EN G P U R W N H D
CLEAR_SURVIVORS := T2 A
CLEAR_COPIES    := none $(CLEAR_FAULTS) $(CLEAR_SURVIVORS)

.SECONDARY: $(foreach copy,$(CLEAR_COPIES),$(CLEAR_DIR)/$(copy)/verdict)
.PHONY: clear-faults

# The verdict holds "passed", or "failed" with the run and its first failure
$(CLEAR_DIR)/%/verdict: $(RTL_FILES) $(CLEAR_BENCH) scripts/text_edit.py
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	$(if $(CLEAR_EDIT_$*),python3 scripts/text_edit.py $(@D)/rtl "$(CLEAR_EDIT_$*)")
	$(EXTRA_BUILD) --Mdir $(@D)/obj -o bench $(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) $(CLEAR_BENCH) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	verdict=passed; runs='$(CLEAR_RUNS)'; IFS='|'; \
	for args in $$runs; do \
	  IFS=' '; log=$(@D)/run.$$(echo $$args | tr -d '+' | tr ' =' ',-').log; \
	  timeout 300 $(@D)/obj/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then \
	    verdict="failed $$args: $$(grep -m 1 -E 'FAIL|Error' $$log | cut -c1-140)"; break; \
	  fi; \
	done; \
	echo "$$verdict" > $@

clear-faults: $(foreach copy,$(CLEAR_COPIES),$(CLEAR_DIR)/$(copy)/verdict)
	@failed=0; \
	for copy in $(CLEAR_COPIES); do echo "$$copy: $$(cat $(CLEAR_DIR)/$$copy/verdict)"; done; \
	grep -q "^passed" $(CLEAR_DIR)/none/verdict || { echo "the unmutated copy fails a run"; failed=1; }; \
	for fault in $(CLEAR_FAULTS); do \
	  grep -q "^failed" $(CLEAR_DIR)/$$fault/verdict || { echo "fault $$fault: passed every run"; failed=1; }; \
	done; \
	exit $$failed
