# ----------------------------------------------------------------------------
# study_timing.tcl : setup or hold of a trial stage
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set stage    $::env(STUDY_STAGE)
set corner   $::env(STUDY_CORNER)
set out      $::env(STUDY_OUT)
set check    [dict get {SS max FF min} $corner]
set kind     [dict get {SS setup FF hold} $corner]
set macros   {fakeram7_256x32 fakeram7_128x64 fakeram_256x64}

# Libraries and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*]] {
        read_liberty $file
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(STUDY_DEF)

# Wires
source $platform/setRC.tcl
if {$stage eq "grt"} {
    source flow/fastroute.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Constraints, with budgets from the tree once it is built
if {$stage ne "placed"} {
    set ::clock_tree_built 1
}
source $::env(STUDY_SDC)
if {$stage ne "placed"} {
    set_propagated_clock [all_clocks]
}

# Slack
if {$corner eq "SS"} {
    report_design_area
}
set worst   [sta::worst_slack -$check]
set total   [sta::total_negative_slack -$check]
set failing [sta::endpoint_violation_count $check]
puts [format "study %s %s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" \
    $stage $corner $kind $worst $total $failing]

# Endpoints
set table [open $out.tsv w]
set listed {}
set shown 0
foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $table [join [list slack $check $kind 0 [expr {$slack / 1000.0}] $end $start] \t]
    if {$shown < 20 && $end ni $listed} {
        lappend listed $end
        incr shown
        puts [format "study path %3d %8.1f  %s -> %s" $shown $slack $start $end]
    }
}
close $table
report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew input_pins} -digits 1 > $out.rpt
