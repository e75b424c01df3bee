# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of sarissa at SS
# -----------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILE..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# =============================================================================
# Libraries
# =============================================================================
# The first file sets the units (ps, fF). Every Vt is read, and gatesyn picks
# per cell. Macro views are typical-only and come last.
set vts {L R SL}
set liberty {}
foreach vt $vts {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    lappend liberty \
        $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x64} {
    lappend liberty $lib_dir/$macro.lib
}
read_liberty $liberty

# =============================================================================
# Cell choice
# =============================================================================
# Weak drives, as in the platform
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# DFFHQx4 has no scan twin, so the flop swap after the floorplan could not
# replace it. Every register maps to DFFHQN, the twin of SDFH.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# Scan flops come from the scan step after the floorplan
set_dont_use {SDF*}

# Registers and latches take one Vt. gatesyn mixes the Vts of all libraries
# read and has no per-class Vt setting, so the other Vts of the sequential
# cells are barred here.
set flop_vt R
foreach vt $vts {
    if {$vt ne $flop_vt} {
        set_dont_use [list DFF*_ASAP7_75t_$vt DHL*_ASAP7_75t_$vt DLL*_ASAP7_75t_$vt]
    }
}

# =============================================================================
# Registers
# =============================================================================
# Registers keep their RTL names and polarity for the equivalence and RTL
# checks. Constant and duplicate registers stay, because sign-off pairs them
# by name with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =============================================================================
# Design and constraints
# =============================================================================
read_rtl -top sarissa -ignore_assertions $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also where an enable turns out constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# The revision straps are tie cells that the RTL instantiates. They stay as
# cells with their own nets, so that no constant is folded into the read
# logic, and a change of metal can restrap them.
set straps [get_cells -hierarchical -filter "ref_name =~ TIE*" *]
if {[llength $straps] != 4} {
    error "expected the 4 revision straps, found [llength $straps] tie cells"
}
set_dont_touch $straps

# =============================================================================
# Synthesis
# =============================================================================
set_thread_count 4
synthesize -stages $out_dir/stages

write_netlist $out_dir/sarissa.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -format full > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
