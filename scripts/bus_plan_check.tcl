# ----------------------------------------------------------------------------
# bus_plan_check.tcl    Worst setup slack of each bus hop
# ----------------------------------------------------------------------------

# ============================================================================
# Design
# ============================================================================

foreach lef $::env(BUS_LEFS) {
    read_lef $lef
}
foreach lib $::env(BUS_LIBS) {
    read_liberty $lib
}
read_def $::env(BUS_DEF)

if {$::env(BUS_RC) ne ""} {
    source $::env(BUS_RC)
}

# A routed layout without parasitics is extracted here, and the result is
# kept for other checks of the same layout.
if {$::env(BUS_SPEF) ne ""} {
    read_spef $::env(BUS_SPEF)
} elseif {$::env(BUS_EXTRACT) ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(BUS_RCX_RULES)
    write_spef $::env(BUS_EXTRACT)
    read_spef $::env(BUS_EXTRACT)
} else {
    estimate_parasitics -placement
}

# The port budgets count from the mean clock arrival at the port registers,
# which the constraints measure as they are read. On a routed layout they
# are read behind the wires and with the tree marked as built.
if {$::env(BUS_ROUTED) ne ""} {
    set ::clock_tree_built 1
}
read_sdc $::env(BUS_SDC)
if {$::env(BUS_ROUTED) ne ""} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Hops
# ============================================================================

# Names come from the DEF with their escapes, so both sides are compared
# without backslashes.
foreach cell [get_cells *] {
    set cell_by_name([string map {\\ {}} [get_full_name $cell]]) $cell
}
foreach port [get_ports *] {
    set port_by_name(port:[get_full_name $port]) $port
}

proc lookup {names} {
    global cell_by_name port_by_name
    set cells {}
    set ports {}
    foreach name $names {
        set key [string map {\\ {}} $name]
        if {[info exists port_by_name($key)]} {
            lappend ports $port_by_name($key)
        } elseif {[info exists cell_by_name($key)]} {
            lappend cells $cell_by_name($key)
        }
    }
    return [concat $cells $ports]
}

set hops [open $::env(BUS_HOPS)]
set slack_file [open $::env(BUS_SLACK).part w]
while {[gets $hops line] >= 0} {
    set words [split [string trim $line] " "]
    switch -- [lindex $words 0] {
        hop  { set hop [lrange $words 1 2] }
        from { set from [lookup [lrange $words 1 end]] }
        to {
            set to [lookup [lrange $words 1 end]]
            set worst none
            if {[llength $from] > 0 && [llength $to] > 0} {
                set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
                foreach end $ends {
                    set value [expr {[sta::time_ui_sta [get_property $end slack]] * 1e9}]
                    if {$worst eq "none" || $value < $worst} {
                        set worst $value
                    }
                }
            }
            if {$worst ne "none"} {
                set worst [format %.3f $worst]
            }
            puts $slack_file "[lindex $hop 0] [lindex $hop 1] $worst"
        }
    }
}
close $hops
close $slack_file
file rename -force $::env(BUS_SLACK).part $::env(BUS_SLACK)
