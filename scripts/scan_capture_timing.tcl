# ----------------------------------------------------------------------------
# scan_capture_timing.tcl : capture mode timing of the routed block
# ----------------------------------------------------------------------------

set corner $::env(CAPTURE_CORNER)
set check  $::env(CAPTURE_CHECK)
set report $::env(CAPTURE_REPORT)

if { $check ni {setup hold} } {
  error "CAPTURE_CHECK is $check, not setup or hold."
}

# ============================================================================
# Libraries, netlist and parasitics
# ============================================================================

foreach lib $::env(CAPTURE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CAPTURE_NETLIST)
link_design sarissa

# The port budgets count from the mean clock arrival at the port
# registers, which the SDC measures as it is read, so the parasitics come
# first.
read_spef $::env(CAPTURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Worst paths
# ============================================================================

set delay [expr {$check eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance} -digits 2 > $report

set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
set total 0.0
set failing 0
foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $end slack]
  set total [expr {$total + $slack}]
  incr failing
}

puts [format "capture %s %s: worst slack %.2f ps, total negative slack %.2f ps, %d failing endpoints" \
        $check $corner $worst $total $failing]
