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

# Positions of release 1.0
# Every signal pin keeps the position that it had in release 1.0, so that a
# chip built around 1.0 takes this block unchanged. The sizes are those
# that the pin placer gave 1.0 on each layer.
set listed {}
set handle [open $::env(RELEASE_PINS)]
while { [gets $handle line] >= 0 } {
  if { $line eq "" || [string match "#*" $line] || [string match "pin\t*" $line] } {
    continue
  }
  lassign [split $line "\t"] name side layer x y
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 923 "Listed pin $name is not a port."
  }
  if { $side in {west east} } {
    set size {0.084 0.024}
  } else {
    set size {0.024 0.084}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  dict set listed $name 1
}
close $handle

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $listed [$bterm getName]] } {
    utl::error FLW 924 "Port [$bterm getName] has no position of release 1.0."
  }
}
