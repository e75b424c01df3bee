# ----------------------------------------------------------------------------
# floorplan_report.tcl : supply check and floorplan DEF
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning \
    -error_file $::env(REPORTS_DIR)/2_floorplan_grid_$net.rpt
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
