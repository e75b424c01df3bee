# ----------------------------------------------------------------------------
# vt_recovery.tcl : data cells moved to a higher Vt
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(RECOVERY_OUT)
set bar      $::env(RECOVERY_SETUP_BAR)
set macros   {fakeram7_256x32 fakeram7_128x64 fakeram_256x64}

set_thread_count $::env(RECOVERY_THREADS)
source [file join [file dirname [info script]] vt_rules.tcl]

# ============================================================================
# Libraries, layout and parasitics
# ============================================================================

foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*]] {
    read_liberty $file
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

set ::clock_tree_built 1
read_sdc $::env(RECOVERY_SDC)
set_propagated_clock [all_clocks]

# Extracted as in the closing stage, with the via resistances of the
# kit's RC settings
source $platform/setRC.tcl
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms] } {
    [[ord::get_db_tech] findLayer $via] setResistance [expr { $kilohms * 1000.0 }]
  }
}
close $settings
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/recovery_SS.spef
read_spef $out/recovery_SS.spef

# ============================================================================
# Figures
# ============================================================================

# Standard-cell leakage is the sum of the sequential, combinational and
# clock groups of report_power, in mW.
proc cell_leakage {} {
  with_output_to_variable text { report_power }
  set leakage 0.0
  foreach line [split $text "\n"] {
    if { [regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $line -> group watts] } {
      set leakage [expr { $leakage + $watts * 1000.0 }]
    }
  }
  return $leakage
}

proc worst_setup {} {
  with_output_to_variable text { report_worst_slack -max -digits 2 }
  regexp {worst slack max (\S+)} $text -> slack
  return $slack
}

proc vt_of { master } {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix] } {
    return [dict get {SL SLVT L LVT R RVT} $suffix]
  }
  return ""
}

# Fillers, taps and decaps are left out of the counts
proc vt_counts {} {
  set counts [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match FILLER* $master] || [string match DECAP* $master] \
           || [string match TAPCELL* $master] } {
      continue
    }
    set vt [vt_of $master]
    if { $vt ne "" } {
      dict incr counts $vt
    }
  }
  return $counts
}

proc figures { label } {
  set counts [vt_counts]
  set total [expr { [dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] }]
  puts [format "recovery: %s WNS %.1f ps, SLVT %d (%.2f %%), LVT %d, RVT %d, leakage %.4f mW" \
    $label [worst_setup] \
    [dict get $counts SLVT] [expr { 100.0 * [dict get $counts SLVT] / $total }] \
    [dict get $counts LVT] [dict get $counts RVT] [cell_leakage]]
}

figures before

# ============================================================================
# Cells kept for hold and setup
# ============================================================================

# The FF pass lists the nets of the worst hold paths near the guard. The
# driver and every load of such a net keep their masters, because a load
# pin's capacitance sets the driver's delay.
set block [ord::get_db_block]
set kept [dict create]
set hold_nets 0
set listed [open $::env(RECOVERY_HOLD_NETS)]
gets $listed header
if { $header ne "net\tendpoint" } {
  error "$::env(RECOVERY_HOLD_NETS) does not start with the net header."
}
while { [gets $listed line] >= 0 } {
  set net [$block findNet [lindex [split $line "\t"] 0]]
  if { $net eq "NULL" } {
    error "[lindex [split $line "\t"] 0] is not a net of the layout."
  }
  incr hold_nets
  foreach iterm [$net getITerms] {
    dict set kept [[$iterm getInst] getName] hold
  }
}
close $listed
if { $hold_nets == 0 } {
  error "$::env(RECOVERY_HOLD_NETS) lists no net."
}
set hold_kept [dict size $kept]

# Cells with an input on the worst setup path of an endpoint under the
# bar keep theirs too. A side load's slew moved the east readies by
# 0.1 ps in a trial.
set setup_paths [find_timing_paths -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $bar]
foreach path $setup_paths {
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if { [llength $net] == 0 } {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      set cell [get_cells -quiet -of_objects $other]
      if { [llength $cell] == 1 && [get_property $other direction] eq "input"
           && ![dict exists $kept [get_full_name $cell]] } {
        dict set kept [get_full_name $cell] setup
      }
    }
  }
}
puts [format "recovery: %d cells on %d hold nets and %d more on %d setup paths keep their masters" \
  $hold_kept $hold_nets [expr { [dict size $kept] - $hold_kept }] [llength $setup_paths]]

# ============================================================================
# Candidates
# ============================================================================

set db [ord::get_db]
set candidates {}
set outputs  [dict create]
set original [dict create]
set cells    [dict create]
set kept_candidates [dict create hold 0 setup 0]
set kept_names {}
foreach cell [get_cells *] {
  set name   [get_full_name $cell]
  set master [get_property $cell ref_name]
  if { [vt_next $master] eq "" || [vt_fixed_reason [sta::sta_to_db_inst $cell]] ne "" } {
    continue
  }
  set skip 0
  set pins [get_pins -of_objects $cell]
  foreach pin $pins {
    if { [get_property $pin is_clock] || [get_property $pin is_register_clock] } {
      set skip 1
    }
  }
  set driven {}
  foreach pin $pins {
    if { [get_property $pin direction] eq "output" } {
      lappend driven $pin
    }
  }
  if { $skip || [llength $driven] == 0 } {
    continue
  }
  if { [dict exists $kept $name] } {
    dict incr kept_candidates [dict get $kept $name]
    lappend kept_names [list $name $master]
    continue
  }
  lappend candidates $name
  dict set outputs $name $driven
  dict set original $name $master
  dict set cells $name $cell
}
set candidates [lsort $candidates]
set report [open $out/vt_kept.tsv w]
puts $report "instance\tmaster\treason"
foreach entry [lsort -index 0 $kept_names] {
  lassign $entry name master
  puts $report "$name\t$master\t[dict get $kept $name]"
}
close $report
puts [format "recovery: %d data cells below RVT are candidates, %d more kept for hold and %d for setup" \
  [llength $candidates] [dict get $kept_candidates hold] [dict get $kept_candidates setup]]

# ============================================================================
# Rounds
# ============================================================================

# Worst setup slack through a cell, over its outputs
proc through_slack { name } {
  set worst 1e9
  foreach pin [dict get $::outputs $name] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc under_bar {} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $::bar] {
    set end [get_property $path endpoint]
    dict set ends [get_full_name $end] [list [get_property $path slack] $end]
  }
  return $ends
}

proc swap { name master } {
  replace_cell [dict get $::cells $name] $master
}

# Incremental timing after thousands of replace_cell calls has shown worst
# slacks several hundred ps low that a fresh session on the same swaps did
# not. A fall of more than 5 ps is timed again from the parasitics before
# any swap is undone for it.
proc settle { reference } {
  set wns [worst_setup]
  if { $wns < $reference - 5.0 } {
    read_spef $::out/recovery_SS.spef
    incr ::rereads
    puts [format "recovery: incremental WNS %.1f ps, %.1f ps with the parasitics read again" \
      $wns [worst_setup]]
  }
}

# Thresholds in ps above the bar. A cell is tried when the slack through
# it is at least the threshold. In the trial of run 45 nearly every swap
# came at 100 ps or more, and rounds under 70 ps undid most of what they
# tried, so the last round is at 40 ps.
set ends_start [under_bar]
set margins {300 200 140 100 70 40}
set held [dict create]
set round 0
set rereads 0
while { 1 } {
  incr round
  if { $round > [llength $margins] } {
    break
  }
  set margin [lindex $margins [expr { $round - 1 }]]
  set threshold [expr { $bar + $margin }]
  set ends_before [under_bar]
  set wns_start [worst_setup]

  set tried {}
  foreach name $candidates {
    if { [dict exists $held $name] } {
      continue
    }
    set master [get_property [dict get $cells $name] ref_name]
    set next [vt_next $master]
    if { $next eq "" || [llength [get_lib_cells -quiet */$next]] == 0 \
           || [$db findMaster $next] eq "NULL" } {
      continue
    }
    if { [through_slack $name] >= $threshold } {
      lappend tried [list $name $master $next]
    }
  }
  if { [llength $tried] == 0 } {
    puts [format "recovery: round %d threshold %.0f ps, no candidate" $round $threshold]
    continue
  }
  foreach entry $tried {
    lassign $entry name master next
    swap $name $next
  }

  # Revert every swap of the round on a cell under the bar, and every swap
  # on the worst path of an endpoint that fell under the bar or further
  # under it. A reverted cell is not tried again.
  set reverted 0
  while { 1 } {
    settle $wns_start
    set failing [dict create]
    foreach entry $tried {
      set name [lindex $entry 0]
      if { [dict exists $held $name] } {
        continue
      }
      if { [through_slack $name] < $bar } {
        dict set failing $name 1
      }
    }
    set ends_after [under_bar]
    foreach end [lsort [dict keys $ends_after]] {
      lassign [dict get $ends_after $end] slack pin
      if { [dict exists $ends_before $end] && $slack >= [lindex [dict get $ends_before $end] 0] - 0.01 } {
        continue
      }
      set path [find_timing_paths -path_delay max -to $pin -group_path_count 1]
      foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if { [llength $net] == 0 } {
          continue
        }
        foreach other [get_pins -quiet -of_objects $net] {
          set cell [get_cells -quiet -of_objects $other]
          if { [llength $cell] == 1 } {
            dict set failing [get_full_name $cell] 1
          }
        }
      }
    }
    set undone 0
    foreach entry $tried {
      lassign $entry name master next
      if { [dict exists $failing $name] && ![dict exists $held $name] } {
        swap $name $master
        dict set held $name 1
        incr undone
      }
    }
    if { $undone == 0 } {
      break
    }
    incr reverted $undone
  }
  settle $wns_start

  puts [format "recovery: round %d threshold %.0f ps, tried %d, kept %d, reverted %d, WNS %.1f ps" \
    $round $threshold [llength $tried] [expr { [llength $tried] - $reverted }] $reverted \
    [worst_setup]]
}

# ============================================================================
# Check on a full update
# ============================================================================

# Incremental timing between rounds printed worst slacks several hundred
# ps below zero, which a fresh session on the same swaps did not show. The
# parasitics are read again for a last check, and any swapped cell under
# the bar, or on the worst path of an endpoint that fell, goes back to its
# original master. The hold check and sign-off time the swaps afresh.
read_spef $out/recovery_SS.spef
set restored 0
while { 1 } {
  set failing [dict create]
  foreach name $candidates {
    set cell [dict get $cells $name]
    if { [get_property $cell ref_name] ne [dict get $original $name] && [through_slack $name] < $bar } {
      dict set failing $name 1
    }
  }
  set ends_after [under_bar]
  foreach end [lsort [dict keys $ends_after]] {
    lassign [dict get $ends_after $end] slack pin
    if { [dict exists $ends_start $end] && $slack >= [lindex [dict get $ends_start $end] 0] - 0.01 } {
      continue
    }
    set path [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if { [llength $net] == 0 } {
        continue
      }
      foreach other [get_pins -quiet -of_objects $net] {
        set cell [get_cells -quiet -of_objects $other]
        if { [llength $cell] == 1 } {
          dict set failing [get_full_name $cell] 1
        }
      }
    }
  }
  set undone 0
  foreach name [lsort [dict keys $failing]] {
    if { [dict exists $original $name] && [get_property [dict get $cells $name] ref_name] ne [dict get $original $name] } {
      swap $name [dict get $original $name]
      incr undone
    }
  }
  if { $undone == 0 } {
    break
  }
  incr restored $undone
}
puts "recovery: parasitics read again $rereads times between rounds"
puts [format "recovery: full update, %d swaps restored, WNS %.1f ps, %d endpoints under %s ps (%d at the start)" \
  $restored [worst_setup] [dict size [under_bar]] $bar [dict size $ends_start]]

# ============================================================================
# Swaps and figures
# ============================================================================

set swaps 0
set report [open $out/vt_swaps.tsv w]
puts $report "instance\told_master\tnew_master"
foreach name $candidates {
  set master [get_property [dict get $cells $name] ref_name]
  if { $master ne [dict get $original $name] } {
    puts $report "$name\t[dict get $original $name]\t$master"
    incr swaps
  }
}
close $report
puts "recovery: $swaps cells moved to a higher Vt"

figures after

