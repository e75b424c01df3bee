# ----------------------------------------------------------------------------
# cts_finish.tcl : macro clocks, trunk rule and timing repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc is_register_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] }]
}

proc is_tree_cell { inst } {
  return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Nets of the tree below a net, each once
proc tree_nets { root } {
  set found [list $root]
  for { set i 0 } { $i < [llength $found] } { incr i } {
    foreach iterm [[lindex $found $i] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![is_tree_cell $inst] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

proc drives_registers { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_register_pin $iterm] } {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Macro clock leaves
# ============================================================================

# Each macro gets a buffer of its own beside its clock pin.  The buffer is
# hung on the level of its unit's tree, and given the size, that brings the
# pin closest to the mean arrival at the clock's registers, late at SS and
# early at FF.  A plain leaf was 25 to 65 ps late, because the macro pins
# lie up to 50 um from the registers of their unit.  A second pass settles
# the choice once every macro adds its load.
proc arrivals { pin } {
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc register_means { clock } {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    lassign [arrivals $pin] pin_late pin_early
    set late  [expr { $late + $pin_late }]
    set early [expr { $early + $pin_early }]
    incr count
  }
  return [list [expr { $late / $count }] [expr { $early / $count }]]
}

# Nets from the register leaf nearest to a point up to the root
proc branch_nets { root x y } {
  set nearest "NULL"
  set nearest_distance 1e18
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![drives_registers $net] } {
      continue
    }
    set leaf [$driver getInst]
    if { [string match ICG* [[$leaf getMaster] getName]] } {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if { $nearest == "NULL" } {
    return {}
  }

  # The gate's own output is no candidate, because the ICGx1 slows its whole
  # subtree under the extra load.
  set nets {}
  set net [[$nearest findITerm A] getNet]
  while { $net ne $root } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    lappend nets $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

set db [ord::get_db]
set sizes {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Buffers beside the pins
set leaves {}
set leaf_index 0
dict for {name source} $::macro_clock_sources {
  lassign $source source_inst source_pin
  set root [[[$block findInst $source_inst] findITerm $source_pin] getNet]
  set macro [$block findInst $name]
  set clock_pin [$macro findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set candidates [branch_nets $root $pin_x $pin_y]
  if { $candidates eq "" } {
    utl::error FLW 971 "No register leaf under $source_inst for $name."
  }

  set buffer [odb::dbInst_create $block [$db findMaster [lindex $sizes 0]] \
    "macro_clock_leaf_$leaf_index"]
  set leaf_net [odb::dbNet_create $block "macro_clock_$leaf_index"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  $clock_pin connect $leaf_net
  [$buffer findITerm A] connect [lindex $candidates 0]

  # The pin side of the macro faces its pin channel
  set box [$macro getBBox]
  set side [expr { $pin_x <= [$box xMin] ? -1 : 1 }]
  $buffer setLocation [expr { $pin_x + $side * 2700 }] [expr { $pin_y - 1000 }]
  $buffer setPlacementStatus PLACED

  set pin [get_pins "[string map {\\ {}} $name]/clk"]
  lappend leaves [list $name $buffer $pin $candidates]
  incr leaf_index
}

# Level and size
estimate_parasitics -placement
lassign [register_means clk] target_late target_early
foreach pass {1 2} {
  foreach leaf $leaves {
    lassign $leaf name buffer pin candidates
    set best {}
    foreach net $candidates {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      foreach size $sizes {
        $buffer swapMaster [$db findMaster $size]
        estimate_parasitics -placement
        lassign [arrivals $pin] late early
        set late  [expr { $late - $target_late }]
        set early [expr { $early - $target_early }]
        set cost  [expr { abs($late) + abs($early) }]
        if { $best eq "" || $cost < [lindex $best 2] } {
          set best [list $net $size $cost $late $early]
        }
      }
    }
    lassign $best net size cost late early
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer swapMaster [$db findMaster $size]
    if { $pass == 2 } {
      utl::info FLW 972 [format "%s: %s on %s, %+.1f ps late, %+.1f ps early" \
        $name $size [$net getName] $late $early]
    }
  }
}
estimate_parasitics -placement
global_connect

# ============================================================================
# Trunk rule
# ============================================================================

set rule [$block findNonDefaultRule CLOCK_TRUNK]
set trunks 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [drives_registers $net] } {
    continue
  }
  set driver [net_driver $net]
  if { $driver == "NULL" || ![is_tree_cell [$driver getInst]] } {
    continue
  }
  $net setNonDefaultRule $rule
  incr trunks
}
utl::info FLW 973 "Gave CLOCK_TRUNK to $trunks trunk nets."

# ============================================================================
# Constraints after the tree
# ============================================================================

# Port budgets count from the mean register clock arrival, which exists
# only now.
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

# Scan enable is left free in the flow, so that hold repair also covers the
# chains that shift mode times.
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Report
# ============================================================================

puts "Timing after the clock tree, worst over both corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} > $report
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} >> $report
