# ----------------------------------------------------------------------------
# vt_hold.tcl : hold at FF before and after the Vt swaps
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(RECOVERY_OUT)
set guard    $::env(RECOVERY_HOLD_GUARD)
set macro_bar $::env(RECOVERY_MACRO_HOLD_BAR)
set macros   {fakeram7_256x32 fakeram7_128x64 fakeram_256x64}
set pass     $::env(RECOVERY_HOLD_PASS)

if { $pass ni {before after} } {
  error "RECOVERY_HOLD_PASS is $pass, not before or after."
}

set_thread_count $::env(RECOVERY_THREADS)
source [file join [file dirname [info script]] vt_rules.tcl]

# ============================================================================
# Libraries and layout
# ============================================================================

# The first release of each group, as sign-off reads them. A later
# SIMPLE_RVT view sits beside the first and must not replace it.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*]] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(RECOVERY_DEF)

# ============================================================================
# Swaps
# ============================================================================

set cells [dict create]
foreach cell [get_cells *] {
  dict set cells [get_full_name $cell] $cell
}

# The swaps go in before anything is timed, so that no incremental
# update after thousands of replace_cell calls stands between the two
# passes.
if { $pass eq "after" } {
  set swaps [vt_read_swaps $::env(RECOVERY_SWAPS)]
  if { [llength $swaps] == 0 } {
    error "$::env(RECOVERY_SWAPS) holds no swap."
  }
  foreach swap $swaps {
    lassign $swap name old new
    if { ![dict exists $cells $name] } {
      error "$name is not in the layout."
    }
    vt_check_swap [sta::sta_to_db_inst [dict get $cells $name]] $old $new
  }
  foreach swap $swaps {
    lassign $swap name old new
    replace_cell [dict get $cells $name] $new
  }
  set watched {}
  foreach swap $swaps {
    lappend watched [lindex $swap 0]
  }
} else {
  set watched {}
  foreach name [lsort [dict keys $cells]] {
    set inst [sta::sta_to_db_inst [dict get $cells $name]]
    if { [vt_next [[$inst getMaster] getName]] ne "" && [vt_fixed_reason $inst] eq "" } {
      lappend watched $name
    }
  }
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(RECOVERY_SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms] } {
    [[ord::get_db_tech] findLayer $via] setResistance [expr { $kilohms * 1000.0 }]
  }
}
close $settings
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/recovery_FF_$pass.spef
read_spef $out/recovery_FF_$pass.spef

set outputs [dict create]
foreach name $watched {
  set driven {}
  foreach pin [get_pins -of_objects [dict get $cells $name]] {
    if { [get_property $pin is_clock] || [get_property $pin is_register_clock] } {
      if { $pass eq "after" } {
        error "$name is on the clock network."
      }
      set driven {}
      break
    }
    if { [get_property $pin direction] eq "output" } {
      lappend driven $pin
    }
  }
  dict set outputs $name $driven
}

set macro_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *]] {
  if { [get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]] } {
    lappend macro_inputs $pin
  }
}

# ============================================================================
# Hold figures
# ============================================================================

proc worst_hold {} {
  with_output_to_variable text { report_worst_slack -min -digits 2 }
  regexp {worst slack min (\S+)} $text -> slack
  return $slack
}

# The slack_min of a pin leaves out the clock reconvergence credit where
# arrivals of several clock paths merge. After the swaps it read up to
# 26 ps under every path through some swapped cells, so it is a lower
# bound here, and the verdict rests on the paths to each endpoint.
proc through_hold { name } {
  set worst 1e9
  foreach pin [dict get $::outputs $name] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc macro_hold {} {
  set path [find_timing_paths -path_delay min -to $::macro_inputs -group_path_count 1]
  return [get_property $path slack]
}

proc ends_under { bar } {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $bar] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# ============================================================================
# Before: figures for the second pass
# ============================================================================

# Every net in the fan-in of an endpoint near the guard, or of a macro
# input near the memory bar, back to its registers, is listed for the
# recovery stage, which keeps the masters of all cells on those nets. A
# faster load pin on such a net speeds its driver up, and the first trial
# lost up to 1.6 ps of hold that way. The list reaches 5 ps above the
# guard so that no endpoint can fall under it from just above. The fan-in
# is walked in the database, because walking the timer's hold paths
# crashed it.
set walk_depth 8

proc walk_back { iterm end depth } {
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} } {
    return
  }
  set name [$net getName]
  if { [dict exists $::nets $name] } {
    return
  }
  dict set ::nets $name $end
  if { $depth >= $::walk_depth } {
    return
  }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
      continue
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        walk_back $input $end [expr { $depth + 1 }]
      }
    }
  }
}

proc end_nets { paths } {
  foreach path $paths {
    set pin [get_property $path endpoint]
    walk_back [sta::sta_to_db_pin $pin] [get_full_name $pin] 0
  }
}

if { $pass eq "before" } {
  set report [open $out/hold_before.tsv w]
  puts $report "name\tslack_ps"
  puts $report [format "worst\t%.2f" [worst_hold]]
  puts $report [format "macro_inputs\t%.2f" [macro_hold]]
  set ends [ends_under $guard]
  foreach end [lsort [dict keys $ends]] {
    puts $report [format "end:%s\t%.2f" $end [dict get $ends $end]]
  }
  foreach name $watched {
    puts $report [format "%s\t%.2f" $name [through_hold $name]]
  }
  close $report

  set nets [dict create]
  set reach [expr { $guard + 5.0 }]
  set near [find_timing_paths -path_delay min -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max $reach]
  set path_count [llength $near]
  end_nets $near
  set macro_reach [expr { $macro_bar + $guard }]
  set macro_paths [find_timing_paths -path_delay min -to $macro_inputs -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $macro_reach]
  set macro_count [llength $macro_paths]
  end_nets $macro_paths
  set listed [open $out/hold_nets.tsv w]
  puts $listed "net\tendpoint"
  foreach net [lsort [dict keys $nets]] {
    puts $listed "$net\t[dict get $nets $net]"
  }
  close $listed

  puts [format "recovery: hold at FF before the swaps %.1f ps, macro inputs %.1f ps, %d endpoints under %s ps" \
    [worst_hold] [macro_hold] [dict size $ends] $guard]
  puts [format "recovery: %d nets listed in the fan-in of %d endpoints under %.0f ps and %d macro inputs under %.0f ps" \
    [dict size $nets] $path_count $reach $macro_count $macro_reach]
  exit 0
}

# ============================================================================
# After: verdict
# ============================================================================

set before [dict create]
set listed [open $out/hold_before.tsv]
gets $listed header
while { [gets $listed line] >= 0 } {
  lassign [split $line "\t"] name slack
  dict set before $name $slack
}
close $listed

set after_wns    [worst_hold]
set after_macro  [macro_hold]
set before_wns   [dict get $before worst]
set before_macro [dict get $before macro_inputs]

set report [open $out/vt_hold.tsv w]
puts $report "instance\tbefore_ps\tafter_ps"
set lowest 1e9
foreach name $watched {
  set slack [through_hold $name]
  puts $report [format "%s\t%.1f\t%.1f" $name [dict get $before $name] $slack]
  set lowest [expr { min($lowest, $slack) }]
}
close $report

# An endpoint under the guard must have been there before, with no less
# slack
set ends [ends_under $guard]
set fallen {}
foreach end [lsort [dict keys $ends]] {
  set slack [dict get $ends $end]
  if { ![dict exists $before end:$end] || $slack < [dict get $before end:$end] - 0.01 } {
    lappend fallen [format "%s (%.1f ps)" $end $slack]
  }
}

puts [format "recovery: hold at FF %.1f ps before and %.1f ps after, macro inputs %.1f and %.1f ps" \
  $before_wns $after_wns $before_macro $after_macro]
puts [format "recovery: %d endpoints under %s ps, %d of them new or worse, least pin slack of a swapped cell %.1f ps" \
  [dict size $ends] $guard [llength $fallen] $lowest]

set faults {}
if { $after_wns < $before_wns - 0.01 } {
  lappend faults "hold WNS fell from $before_wns to $after_wns ps"
}
if { $after_macro < $macro_bar || $after_macro < $before_macro - 0.01 } {
  lappend faults "macro input hold is $after_macro ps, bar $macro_bar ps, $before_macro ps before"
}
if { [llength $fallen] > 0 } {
  lappend faults "endpoints new or worse under $guard ps: [join [lrange $fallen 0 4] {, }]"
}
if { [llength $faults] > 0 } {
  error "Hold at FF after the swaps: [join $faults {, }]."
}
puts "recovery: hold at FF passes"
