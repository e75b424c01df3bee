# ----------------------------------------------------------------------------
# spares.tcl : spare-cell groups and revision straps
# ----------------------------------------------------------------------------

# The flow sources this file inside a proc, so the tables that the procs
# below share are made global.
global block group_rows vt_suffix high_inputs group_width row_height site_width \
  pieces orients row_levels taken channels reach group_count centres

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Group mix
# ============================================================================

# Two rows of one group, west to east.  The kit has no mux cell, so an AO22
# with one of the group's inverters on the select stands in for the 2:1 mux.
# Inverters and buffers take their input from the tie-high cell, every
# other input from the tie-low cell.
set group_rows {
  {flop0 SDFHx1 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 tielo TIELOx1}
  {flop1 SDFHx1 xor2 XOR2x1 mux2 AO22x1 inv1 INVx1 inv4 INVx4 buf2 BUFx2 buf4 BUFx4 tiehi TIEHIx1}
}
set vt_suffix _ASAP7_75t_R
set high_inputs {inv1 inv4 buf2 buf4}

proc master_of { cell } {
  set master [[ord::get_db] findMaster "${cell}$::vt_suffix"]
  if { $master == "NULL" } {
    utl::error FLW 981 "No master ${cell}$::vt_suffix for the spare cells."
  }
  return $master
}

set row_widths {}
foreach row $group_rows {
  set width 0
  foreach {kind cell} $row {
    incr width [[master_of $cell] getWidth]
  }
  lappend row_widths $width
}
set group_width  [tcl::mathfunc::max {*}$row_widths]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]

# ============================================================================
# Free row space
# ============================================================================

# Row pieces by their lower edge, and what the taps and macros hold of them
set pieces {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
set row_levels [lsort -integer [dict keys $pieces]]

set taken {}
proc take { y x0 x1 } {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
    take $y [$box xMin] [$box xMax]
  }
}

# Pin channels are the soft blockages in front of the macro pins
set channels {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc in_channel { x0 y0 x1 y1 } {
  foreach box $::channels {
    lassign $box cx0 cy0 cx1 cy1
    if { $x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1 } {
      return 1
    }
  }
  return 0
}

proc span_free { y x0 x1 } {
  if { ![dict exists $::pieces $y] } {
    return 0
  }
  set inside 0
  foreach piece [dict get $::pieces $y] {
    lassign $piece px0 px1
    if { $x0 >= $px0 && $x1 <= $px1 } {
      set inside 1
      break
    }
  }
  if { !$inside } {
    return 0
  }
  if { [dict exists $::taken $y] } {
    foreach span [dict get $::taken $y] {
      lassign $span tx0 tx1
      if { $x0 < $tx1 && $tx0 < $x1 } {
        return 0
      }
    }
  }
  return 1
}

# Lowest row and site of a free block of rows nearest to a point, or ""
proc free_spot { x y width rows search channel_allowed } {
  set best ""
  set best_distance ""
  set half [expr { $width / 2 }]
  foreach level $::row_levels {
    set dy [expr { abs($level + $rows * $::row_height / 2 - $y) }]
    if { $dy > $search } {
      continue
    }
    set first [expr { (($x - $half - $search) / $::site_width) * $::site_width }]
    set last  [expr { $x - $half + $search }]
    for { set left $first } { $left <= $last } { incr left $::site_width } {
      set dx [expr { abs($left + $half - $x) }]
      if { $best ne "" && $dx + $dy >= $best_distance } {
        continue
      }
      set top [expr { $level + $rows * $::row_height }]
      if { !$channel_allowed && [in_channel $left $level [expr { $left + $width }] $top] } {
        continue
      }
      set free 1
      for { set row 0 } { $row < $rows } { incr row } {
        if { ![span_free [expr { $level + $row * $::row_height }] $left [expr { $left + $width }]] } {
          set free 0
          break
        }
      }
      if { $free } {
        set best [list $left $level]
        set best_distance [expr { $dx + $dy }]
      }
    }
  }
  return $best
}

proc place_cell { inst x y } {
  $inst setOrient [dict get $::orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  take $y $x [expr { $x + [[$inst getMaster] getWidth] }]
}

# ============================================================================
# Revision straps
# ============================================================================

# The four tie cells of the ID register's metal revision sit in one row at
# a fixed place beside the register block, each with a spare tie cell of
# the other level next to it, so that a metal-only change restraps a bit
# between neighbours.
set straps {}
foreach inst [$block getInsts] {
  if { [regexp {g_metal_revision\\?\[(\d+)\\?\]} [$inst getName] -> bit]
       && [string match TIE* [[$inst getMaster] getName]] } {
    dict set straps $bit $inst
  }
}
if { [dict size $straps] != 4 } {
  utl::error FLW 982 "Expected 4 revision strap tie cells, found [dict size $straps]."
}

lassign $::env(REVISION_STRAPS_AT) strap_x strap_y
set strap_x [expr { round($strap_x * $dbu) }]
set strap_y [expr { round($strap_y * $dbu) }]
set tie_width [[master_of TIEHIx1] getWidth]
set spot [free_spot $strap_x $strap_y [expr { 8 * $tie_width }] 1 [expr { 10 * $dbu }] 0]
if { $spot eq "" } {
  utl::error FLW 983 "No free row for the revision straps near $::env(REVISION_STRAPS_AT)."
}
lassign $spot x y
foreach bit {0 1 2 3} {
  set inst [dict get $straps $bit]
  set other [expr { [string match TIEHI* [[$inst getMaster] getName]] ? "TIELOx1" : "TIEHIx1" }]
  set kind [expr { $other eq "TIEHIx1" ? "tiehi" : "tielo" }]
  set alternate [odb::dbInst_create $block [master_of $other] "spare_strap${bit}_$kind"]
  place_cell $inst $x $y
  incr x $tie_width
  place_cell $alternate $x $y
  incr x $tie_width
  $inst setDoNotTouch 1
  $alternate setDoNotTouch 1
  utl::info FLW 984 [format "Revision bit %d: %s at (%.3f, %.3f), spare %s beside it." $bit \
    [[$inst getMaster] getName] [expr { double([lindex [$inst getLocation] 0]) / $dbu }] \
    [expr { double($y) / $dbu }] [$alternate getName]]
}

# ============================================================================
# Groups
# ============================================================================

proc add_group { x y } {
  set index [format %02d $::group_count]
  set high [odb::dbNet_create $::block "spare_${index}_high"]
  set low  [odb::dbNet_create $::block "spare_${index}_low"]
  set members {}
  foreach row $::group_rows offset {0 1} {
    set left $x
    set level [expr { $y + $offset * $::row_height }]
    foreach {kind cell} $row {
      set inst [odb::dbInst_create $::block [master_of $cell] "spare_${index}_$kind"]
      place_cell $inst $left $level
      lappend members $inst
      incr left [[$inst getMaster] getWidth]
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
          continue
        }
        if { $kind eq "tiehi" } {
          $iterm connect $high
        } elseif { $kind eq "tielo" } {
          $iterm connect $low
        } elseif { [$iterm isInputSignal] } {
          $iterm connect [expr { $kind in $::high_inputs ? $high : $low }]
        }
      }
    }
  }
  # Repair and buffering must leave the group as it is
  foreach object [concat $members [list $high $low]] {
    $object setDoNotTouch 1
  }
  lappend ::centres [list [expr { $x + $::group_width / 2 }] [expr { $y + $::row_height }]]
  incr ::group_count
}

# Sample points every 1.5 um over every row piece, inside channels or not
set step [expr { round(1.5 * $dbu) }]
set samples {}
foreach level $row_levels {
  if { ($level / $row_height) % 6 != 0 } {
    continue
  }
  foreach piece [dict get $pieces $level] {
    lassign $piece x0 x1
    for { set x [expr { $x0 + $step / 2 }] } { $x < $x1 } { incr x $step } {
      lappend samples [list $x [expr { $level + $row_height / 2 }] \
        [in_channel $x $level [expr { $x + 1 }] [expr { $level + $row_height }]]]
    }
  }
}

# A group reaches a cell whose centre lies within SPARE_REACH of its
# centre.  The plan keeps 2 um of it for the sample grid and cell sizes.
set reach [expr { round(($::env(SPARE_REACH) - 2.0) * $dbu) }]

proc uncovered { points } {
  set left {}
  foreach point $points {
    lassign $point x y
    set near 0
    foreach centre $::centres {
      lassign $centre cx cy
      if { abs($cx - $x) + abs($cy - $y) <= $::reach } {
        set near 1
        break
      }
    }
    if { !$near } {
      lappend left $point
    }
  }
  return $left
}

# Of a few free spots around a point, the one that reaches most points
proc best_spot { x y points channel_allowed } {
  set best ""
  set best_count -1
  set group_height [expr { 2 * $::row_height }]
  set quarter [expr { $::reach / 2 }]
  foreach dx [list 0 -$quarter $quarter] {
    foreach dy [list 0 -$quarter $quarter] {
      set spot [free_spot [expr { $x + $dx }] [expr { $y + $dy }] $::group_width 2 $quarter $channel_allowed]
      if { $spot eq "" } {
        continue
      }
      lassign $spot left level
      set cx [expr { $left + $::group_width / 2 }]
      set cy [expr { $level + $::row_height }]
      if { abs($cx - $x) + abs($cy - $y) > $::reach } {
        continue
      }
      set count 0
      foreach point $points {
        lassign $point px py
        if { abs($cx - $px) + abs($cy - $py) <= $::reach } {
          incr count
        }
      }
      if { $count > $best_count } {
        set best $spot
        set best_count $count
      }
    }
  }
  return $best
}

set group_count 0
set centres {}

# Base lattice
# Points on a square grid of pitch r, every other one, reach every point
# within r Manhattan.  The lattice takes 4 um less than the reach, so
# that a point moved to a free spot still covers its diamond.
set core  [$block getCoreArea]
set pitch [expr { $reach - 4 * $dbu }]
set column 0
for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x < [$core xMax] } { incr x $pitch } {
  set line 0
  for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { incr y $pitch } {
    if { ($column + $line) % 2 == 0 } {
      set spot [free_spot $x $y $group_width 2 [expr { $pitch / 3 }] 0]
      if { $spot ne "" } {
        add_group {*}$spot
      }
    }
    incr line
  }
  incr column
}
set lattice_groups $group_count

# Gaps outside the pin channels, then inside them
foreach channel_allowed {0 1} {
  set open [uncovered $samples]
  while { [llength $open] } {
    set point ""
    foreach candidate $open {
      if { [lindex $candidate 2] <= $channel_allowed } {
        set point $candidate
        break
      }
    }
    if { $point eq "" } {
      break
    }
    lassign $point x y
    set spot [best_spot $x $y $open $channel_allowed]
    if { $spot eq "" } {
      if { $channel_allowed } {
        utl::error FLW 985 [format "No spot for a spare group reaches (%.1f, %.1f)." \
          [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
      }
      # Left to the channel pass
      set open [lsearch -all -inline -not -exact $open $point]
      lset point 2 1
      lappend open $point
      continue
    }
    add_group {*}$spot
    set open [uncovered $open]
  }
  set gap_groups($channel_allowed) [expr { $group_count - $lattice_groups \
    - ($channel_allowed ? $gap_groups(0) : 0) }]
}

# Host-visible logic
# The register block, the configuration crossing and the output writer
# take a second lattice at a fraction of the pitch, because fixes of what a
# host sees are the likeliest.  The register block takes a third, so that
# a change there leaves full groups within reach of its cells.
set dense_groups 0
foreach {x0 y0 x1 y1 divisor} $::env(SPARE_DENSE_REGIONS) {
  set x0 [expr { round($x0 * $dbu) }]
  set y0 [expr { round($y0 * $dbu) }]
  set x1 [expr { round($x1 * $dbu) }]
  set y1 [expr { round($y1 * $dbu) }]
  set dense_pitch [expr { $pitch / $divisor }]
  set column 0
  for { set x [expr { $x0 + $dense_pitch / 2 }] } { $x < $x1 } { incr x $dense_pitch } {
    set line 0
    for { set y [expr { $y0 + $dense_pitch / 2 }] } { $y < $y1 } { incr y $dense_pitch } {
      set near 0
      foreach centre $centres {
        lassign $centre cx cy
        if { abs($cx - $x) + abs($cy - $y) < $dense_pitch } {
          set near 1
          break
        }
      }
      if { ($column + $line) % 2 == 0 && !$near } {
        set spot [free_spot $x $y $group_width 2 [expr { $dense_pitch / 3 }] 0]
        if { $spot ne "" } {
          add_group {*}$spot
          incr dense_groups
        }
      }
      incr line
    }
    incr column
  }
}

global_connect

# ============================================================================
# Report
# ============================================================================

set left [llength [uncovered $samples]]
if { $left } {
  utl::error FLW 986 "$left sample points have no spare group within reach."
}
set area 0
set cells 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    incr cells
  }
}
utl::info FLW 987 [format "Spare groups: %d on the lattice, %d in gaps, %d in pin channels, %d by host-visible logic; %d cells, %.1f um2." \
  $lattice_groups $gap_groups(0) $gap_groups(1) $dense_groups $cells $area]

source [file join [file dirname [info script]] floorplan_report.tcl]
