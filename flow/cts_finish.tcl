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

# The macros of a unit get a branch of their own: one buffer at the centre
# of their clock pins, and a leaf buffer beside each pin.  The branch hangs
# on the level of the unit's tree, and each leaf takes the size, that brings
# the pins closest to the mean arrival at the clock's registers, late at SS
# and early at FF.  Plain leaves were 25 to 65 ps late, because the macro
# pins lie up to 50 um from the registers of their unit, and a leaf of each
# macro on the tree's upper nets made the unit's registers late instead.
# The banks still come about 50 ps late at SS, since their pins lie 60 um
# from a unit tree of only two levels.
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

# Sum of the pins' distances from the register means
proc offset_cost { pins } {
  lassign [register_means clk] target_late target_early
  set cost 0.0
  foreach pin $pins {
    lassign [arrivals $pin] late early
    set cost [expr { $cost + abs($late - $target_late) + abs($early - $target_early) }]
  }
  return $cost
}

# Nets from the register leaf nearest to a point up to the gate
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
  set nets {}
  if { $nearest == "NULL" } {
    return $nets
  }
  set net [[$nearest findITerm A] getNet]
  while { $net ne $root } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    lappend nets $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lappend nets $root
  return $nets
}

proc new_buffer { name master x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc move_input { buffer net } {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
}

set db [ord::get_db]
set sizes {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Branches and leaves
set groups {}
dict for {name source} $::macro_clock_sources {
  dict lappend groups $source $name
}
set branches {}
set leaves {}
set index 0
dict for {source names} $groups {
  lassign $source source_inst source_pin
  set root [[[$block findInst $source_inst] findITerm $source_pin] getNet]

  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set centre_x [expr { round($sum_x / [llength $names]) }]
  set centre_y [expr { round($sum_y / [llength $names]) }]
  set candidates [branch_nets $root $centre_x $centre_y]
  if { $candidates eq "" } {
    utl::error FLW 971 "No buffered level under $source_inst for its macros."
  }
  set branch [new_buffer macro_clock_branch_$index BUFx16f_ASAP7_75t_L $centre_x $centre_y]
  [$branch findITerm A] connect [lindex $candidates 0]
  set branch_net [[$branch findITerm Y] getNet]

  set pins {}
  foreach name $names {
    set macro [$block findInst $name]
    set clock_pin [$macro findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y

    # The pin side of the macro faces its pin channel
    set side [expr { $pin_x <= [[$macro getBBox] xMin] ? -1 : 1 }]
    set leaf [new_buffer macro_clock_leaf_[llength $leaves] [lindex $sizes 0] \
      [expr { $pin_x + $side * 2700 }] [expr { $pin_y - 1000 }]]
    [$leaf findITerm A] connect $branch_net
    $clock_pin connect [[$leaf findITerm Y] getNet]
    set pin [get_pins "[string map {\\ {}} $name]/clk"]
    lappend pins $pin
    lappend leaves [list $name $leaf $pin]
  }
  lappend branches [list $source_inst $branch $candidates $pins]
  incr index
}
estimate_parasitics -placement

# Level and size of each branch
foreach entry $branches {
  lassign $entry source_inst branch candidates pins
  set best {}
  foreach net $candidates {
    move_input $branch $net
    foreach size {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
      $branch swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set cost [offset_cost $pins]
      if { $best eq "" || $cost < [lindex $best 2] } {
        set best [list $net $size $cost]
      }
    }
  }
  lassign $best net size
  move_input $branch $net
  $branch swapMaster [$db findMaster $size]
  utl::info FLW 972 "Macro branch of $source_inst: $size on [$net getName]."
}

# Leaf sizes, settled over two passes as each leaf changes its neighbours
estimate_parasitics -placement
foreach pass {1 2} {
  foreach entry $leaves {
    lassign $entry name leaf pin
    set best {}
    foreach size $sizes {
      $leaf swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set cost [offset_cost [list $pin]]
      if { $best eq "" || $cost < [lindex $best 1] } {
        set best [list $size $cost]
      }
    }
    $leaf swapMaster [$db findMaster [lindex $best 0]]
  }
}
estimate_parasitics -placement
lassign [register_means clk] target_late target_early
foreach entry $leaves {
  lassign $entry name leaf pin
  lassign [arrivals $pin] late early
  utl::info FLW 974 [format "%s: %s, %+.1f ps late, %+.1f ps early" $name \
    [[$leaf getMaster] getName] [expr { $late - $target_late }] [expr { $early - $target_early }]]
}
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
# Port buffers
# ============================================================================

# Every signal port but the clocks meets a buffer, which no later repair may
# take out.  Setup repair during placement had removed the one of cin_valid.
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set ready_buffer [$db findMaster $::env(EAST_READY_BUFFER)]
if { $ready_buffer == "NULL" } {
  utl::error FLW 988 "No master $::env(EAST_READY_BUFFER) for the east readies."
}
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} \
    || [$bterm getName] in {clk reg_clk} } {
    continue
  }
  set iterms [$net getITerms]
  if { $iterms eq "" } {
    continue
  }
  if { [llength $iterms] == 1 \
    && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    incr kept
    continue
  }

  # A bracket in an instance name reads as a bus index in the extracted
  # parasitics, which then miss the buffer: reg_addr[7] was left without
  # them.
  set suffix [string map {[ _ ] {}} [$bterm getName]]
  set master $port_buffer
  if { [$bterm getName] in {tree_ready chroma_ready} } {
    set master $ready_buffer
  }
  set buffer [odb::dbInst_create $block $master "port_buffer_$suffix"]
  set port_net [odb::dbNet_create $block "port_net_$suffix"]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
global_connect
utl::info FLW 976 "Port buffers: $kept kept, $added added."


# ============================================================================
# Constraints after the tree
# ============================================================================

# Port budgets count from the mean register clock arrival, which exists
# only now.
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

# Shift mode is repaired in the same pass.  Scan enable and scan mode are
# left free, and the chain inputs and outputs are timed for hold against
# both clocks, as the shift SDC times them: the tester drives both clocks
# from one edge, so a chain's last flop must hold its output until the
# strobe of either clock.
# The reset ports reach every register through the scan bypass, and shift
# mode gives them 5 ns of a 10 ns period with hold checked, so they get
# the same here.
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_path_exceptions -hold -from [get_ports scan_in*]
unset_path_exceptions -hold -to [get_ports scan_out*]
foreach clock {clk reg_clk} {
  set_input_delay -min 0 -add_delay {*}[at_mean_arrival $clock] [get_ports scan_in*]
  set_output_delay -min 0 -add_delay {*}[at_mean_arrival $clock] [get_ports scan_out*]
}
unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n}]
set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports rst_n]
set_input_delay -min 0 {*}[at_mean_arrival reg_clk] [get_ports reg_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]

# ============================================================================
# SRAM hold margin
# ============================================================================

# The SRAM hold times come from typical-only models, so every path into a
# macro is repaired against 20 ps more hold uncertainty than the 8 ps of
# the registers.  With the repair margin of 10 ps that leaves 30 ps at
# placement, of which routing took about 3 ps in release 1.1, above the
# 20 ps that the macro inputs must keep.  The later repairs read the
# uncertainty from the constraints that this stage saves.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_clock_pins [get_pins "[string map {\\ {}} [$inst getName]]/clk"]
  }
}
set_clock_uncertainty -hold 28 $macro_clock_pins
utl::info FLW 977 "Hold uncertainty of 28 ps on [llength $macro_clock_pins] macro clock pins."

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
