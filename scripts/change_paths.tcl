# ----------------------------------------------------------------------------
# change_paths.tcl : worst paths through the nets of a metal change
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CHANGE_PATHS_CORNER)
set check    [dict get {SS max FF min} $corner]

# Libraries, layout and sign-off parasitics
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
read_def $::env(CHANGE_PATHS_DEF)
read_spef $::env(CHANGE_PATHS_SPEF)

# Port budgets count from the built tree
set ::clock_tree_built 1
source $::env(CHANGE_PATHS_SDC)
set_propagated_clock [all_clocks]

# The change names every net that it makes eco_*
set nets [get_nets eco_*]
if {[llength $nets] == 0} {
    puts "change paths: no net named eco_* in the layout"
    exit 1
}
foreach net [lsort [lmap item $nets {get_full_name $item}]] {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $check]
    if {[llength $paths] == 0} continue
    set path [lindex $paths 0]
    puts [format "change path %s %s: %-28s %9.1f ps to %s" $corner $check $net \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
