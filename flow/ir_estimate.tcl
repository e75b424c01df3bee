# ----------------------------------------------------------------------------
# ir_estimate.tcl : static IR drop at SS from bump feeds
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr { double([$die xMax]) / $dbu }]
set die_h [expr { double([$die yMax]) / $dbu }]

# Supply and layers
# M8 and M9 carry no resistance in the platform, which stops the analysis.
set supply 0.63
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow

# Loads
# Until a workload gives activities, every cell net toggles once in ten
# cycles, which is closer to the engine at full load than activity
# propagated from the ports through the adders.
set_power_activity -global -activity 0.1 -duty 0.5
set macro_watts {fakeram7_256x32 1.5e-3 fakeram7_128x64 1.5e-3 fakeram_256x64 2.5e-3}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_watts $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master] \
      -corner slow
  }
}

# Bump feeds
# Each rail has its own 40 um bump grid, centred on the die and offset from
# the other rail by half a pitch on the diagonal.  A bump feeds the rail at
# points every 4 um along each of its M9 straps under the 16 um pad.
set bump_pitch  40.0
set pad_size    16.0
set point_step  4.0
set centre_x    [expr { $die_w / 2.0 }]
set centre_y    [expr { $die_h / 2.0 }]
set rail_offset {VDD -10.0 VSS 10.0}

proc m9_straps { net_name } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps [list [expr { double([$box xMin]) / $dbu }] \
        [expr { double([$box yMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] \
        [expr { double([$box yMax]) / $dbu }]]
    }
  }
  return $straps
}

set toml [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set offset [dict get $rail_offset $net]
  set first_x [expr { fmod($centre_x + $offset, $bump_pitch) }]
  set first_y [expr { fmod($centre_y + $offset, $bump_pitch) }]
  set straps  [m9_straps $net]
  set points  {}
  set bumps   0
  for { set bump_x $first_x } { $bump_x < $die_w } { set bump_x [expr { $bump_x + $bump_pitch }] } {
    for { set bump_y $first_y } { $bump_y < $die_h } { set bump_y [expr { $bump_y + $bump_pitch }] } {
      set pad_x0 [expr { $bump_x - $pad_size / 2 }]
      set pad_x1 [expr { $bump_x + $pad_size / 2 }]
      set pad_y0 [expr { max($bump_y - $pad_size / 2, 0.0) }]
      set pad_y1 [expr { min($bump_y + $pad_size / 2, $die_h) }]
      set fed 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set x [expr { ($x0 + $x1) / 2 }]
        if { $x < $pad_x0 || $x > $pad_x1 } {
          continue
        }
        for { set y [expr { $pad_y0 + $point_step / 2 }] } { $y < $pad_y1 } \
          { set y [expr { $y + $point_step }] } {
          if { $y >= $y0 && $y <= $y1 } {
            lappend points [list $x $y]
            set fed 1
          }
        }
      }
      incr bumps $fed
    }
  }
  if { $points eq "" } {
    utl::error FLW 941 "No M9 strap of $net lies under a bump."
  }

  set vsrc_file $::env(RESULTS_DIR)/ir_sources_$net.csv
  set vsrc [open $vsrc_file w]
  set rows {}
  foreach point $points {
    lassign $point x y
    puts $vsrc [format "%.3f, %.3f, 1.6, %.2f" $x $y [expr { $net eq "VDD" ? $supply : 0.0 }]]
    lappend rows [format "  \[\"M9\", %.3f, %.3f\]" $x $y]
  }
  close $vsrc
  puts $toml "sources.$net = \[\n[join $rows ",\n"],\n\]"
  utl::info FLW 942 "$net fed by $bumps bumps at [llength $points] strap points."

  analyze_power_grid -net $net -corner slow -vsrc $vsrc_file \
    -voltage_file $::env(REPORTS_DIR)/3_place_ir_$net.csv
}
close $toml
