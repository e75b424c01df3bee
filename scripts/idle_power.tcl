# ----------------------------------------------------------------------------
# idle_power.tcl    Standard-cell and macro power of each window
# ----------------------------------------------------------------------------

# ============================================================================
# Design at both corners
# ============================================================================

define_corners SS TT

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS_SS) {
    read_liberty -corner SS $lib
}
foreach lib $::env(POWER_LIBS_TT) {
    read_liberty -corner TT $lib
}
read_verilog $::env(POWER_NETLIST)
link_design sarissa
read_sdc $::env(POWER_SDC)

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

# ============================================================================
# Windows
# ============================================================================

foreach {window vcd} $::env(POWER_WINDOWS) {
    read_vcd -scope $::env(POWER_SCOPE) $vcd
    puts "==== annotation $window"
    report_activity_annotation
    foreach corner {SS TT} {
        puts "==== power $window $corner"
        report_power -corner $corner -digits 4
        if {$::env(POWER_INSTANCES) ne ""} {
            report_power -corner $corner -instances [get_cells *] -digits 4 -format json \
                > $::env(POWER_INSTANCES)/${window}_${corner}.json
        }
    }
}
puts "==== end"
