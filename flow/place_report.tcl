# ----------------------------------------------------------------------------
# place_report.tcl : placed timing, static IR estimate and DEF
# ----------------------------------------------------------------------------

# Timing
puts "Placed setup slack over all corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end \
  > $::env(REPORTS_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -corner slow -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/3_place_worst_path.rpt

# Constraint gaps
check_setup -verbose > $::env(REPORTS_DIR)/3_place_constraints.rpt

# Supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_place_grid_$net.rpt
}

source [file join [file dirname [info script]] ir_estimate.tcl]

write_def $::env(RESULTS_DIR)/3_place.def
