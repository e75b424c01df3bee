# ----------------------------------------------------------------------------
# grade_paths.tcl : full reports of chosen setup paths
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(GRADE_PATHS_CORNER)

# Libraries, layout and parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*]] {
        read_liberty $file
    }
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(GRADE_PATHS_DEF)
if {$::env(GRADE_PATHS_SPEF) ne ""} {
    read_spef $::env(GRADE_PATHS_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Port budgets count from the built tree
set ::clock_tree_built 1
source $::env(GRADE_PATHS_SDC)
set_propagated_clock [all_clocks]

# Instance names hold brackets, which a pattern would read as a character
# class. A register starts a path at its instance, not at its output pin.
proc literal {name} {
    string map {[ \\[ ] \\] * \\* ? \\?} $name
}

proc find_point {name side} {
    set ports [get_ports -quiet $name]
    if {[llength $ports]} {
        return $ports
    }
    set instance [literal [file dirname $name]]
    if {$side eq "from"} {
        return [get_cells $instance]
    }
    return [get_pins $instance/[file tail $name]]
}

# One path a line of the list: class, start and end, pins or ports
set list [open $::env(GRADE_PATHS_LIST)]
while {[gets $list line] >= 0} {
    lassign [split $line \t] class start end
    puts "grade path $class"
    report_checks -path_delay max -from [find_point $start from] -to [find_point $end to] \
        -fields {input_pins fanout} -digits 1
    puts "grade path end"
}
close $list
