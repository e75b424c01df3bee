# ----------------------------------------------------------------------------
# crossing_check.tcl : register paths between clk and reg_clk without a bound
# ----------------------------------------------------------------------------

set mode  $::env(CROSSING_MODE)
set bound $::env(CROSSING_BOUND_PS)

# ============================================================================
# Layout and constraints
# ============================================================================

foreach lef $::env(CROSSING_LEFS) {
  read_lef $lef
}
foreach lib $::env(CROSSING_LIBS) {
  read_liberty $lib
}
read_def $::env(CROSSING_DEF)
read_sdc $::env(CROSSING_SDC)

foreach clock {clk reg_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "the constraints of mode $mode define no clock $clock"
  }
  if {[llength [all_registers -clock $clock]] == 0} {
    error "no register of mode $mode is clocked by $clock"
  }
}

# ============================================================================
# Paths between the clocks
# ============================================================================

# Every path launched by a register of one clock and captured by the other
# must end under a maximum delay of at most one clk period, and none may
# carry a hold check. Output ports are left out: in shift the scan outputs
# are timed against both clocks on purpose.
set crossing 0
set to_ports 0
set faults {}
foreach {launch capture} {reg_clk clk clk reg_clk} {
  set starts [all_registers -clock $launch -clock_pins]

  foreach end [find_timing_paths -path_delay max -from $starts -to [get_clocks $capture] \
                 -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    if {[$end is_output_delay]} {
      incr to_ports
      continue
    }
    incr crossing
    set start [get_full_name [get_property $end startpoint]]
    set stop  [get_full_name [get_property $end endpoint]]
    set required [format %.1f [sta::time_sta_ui [$end data_required_time]]]
    if {![$end is_path_delay]} {
      lappend faults "setup $launch to $capture, timed as a clock relation of $required ps: $start to $stop"
    } elseif {$required > $bound + 0.5} {
      lappend faults "setup $launch to $capture, bounded at $required ps: $start to $stop"
    }
  }

  foreach end [find_timing_paths -path_delay min -from $starts -to [get_clocks $capture] \
                 -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    if {[$end is_output_delay]} continue
    set start [get_full_name [get_property $end startpoint]]
    set stop  [get_full_name [get_property $end endpoint]]
    lappend faults "hold $launch to $capture, checked: $start to $stop"
  }
}

# ============================================================================
# Result
# ============================================================================

foreach fault $faults {
  puts "unbounded crossing, mode $mode, $fault"
}
puts [format "crossing check %s: %d register paths between clk and reg_clk, %d without a crossing bound, %d paths to output ports left out" \
        $mode $crossing [llength $faults] $to_ports]
exit [expr {[llength $faults] > 0}]
