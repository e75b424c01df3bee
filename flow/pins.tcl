# ----------------------------------------------------------------------------
# pins.tcl : port sides by name prefix
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_w [expr { double([[$block getDieArea] xMax]) / $dbu }]
set middle [expr { $die_w / 2.0 }]

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if { $names eq "" } {
    utl::error FLW 921 "No port matches $patterns."
  }
  return $names
}

# West and east
set_io_pin_constraint -pin_names [ports_matching {cin_*}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {tree_* chroma_*}] -region right:*

# South
# Clocks and resets enter at the centre, the register port spreads around
# them under the register block, and scan takes the rest of the edge.
set_io_pin_constraint -pin_names [ports_matching {clk reg_clk rst_n reg_rst_n}] \
  -region [format "bottom:%.2f-%.2f" [expr { $middle - 4 }] [expr { $middle + 4 }]]
set register_ports [lsearch -all -inline -not -regexp [ports_matching {reg_*}] {^reg_(clk|rst_n)$}]
set_io_pin_constraint -pin_names $register_ports \
  -region [format "bottom:%.2f-%.2f" [expr { $middle - 60 }] [expr { $middle + 60 }]]
set_io_pin_constraint -pin_names [ports_matching {scan_*}] -region bottom:*

# Every signal port has a side
set no_side {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![regexp {^(cin_|tree_|chroma_|reg_|scan_|clk$|rst_n$)} $name] } {
    lappend no_side $name
  }
}
if { $no_side ne "" } {
  utl::error FLW 922 "Ports without a side: $no_side"
}
