# ----------------------------------------------------------------------------
# outline.tcl : die and core outline from the netlist area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Netlist area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Outline
set margin      $::env(CORE_MARGIN)
set aspect      $::env(OUTLINE_ASPECT)
set row_pair    0.54
set utilization $::env(OUTLINE_UTILIZATION)

if { $::env(OUTLINE_HEIGHT) ne "" } {
  set die_height $::env(OUTLINE_HEIGHT)
} else {
  # Solve (aspect * h - 2m) * (h - 2m) = area for the die height h, then
  # round the core height up to a whole pair of rows.
  set core_target [expr { ($cell_area + $macro_area) / $utilization }]
  set b [expr { 2.0 * $margin * (1.0 + $aspect) }]
  set c [expr { 4.0 * $margin * $margin - $core_target }]
  set die_height [expr { ($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect) }]
  set core_rows [expr { int(ceil(($die_height - 2.0 * $margin) / $row_pair)) }]
  set die_height [expr { $core_rows * $row_pair + 2.0 * $margin }]
}
set die_width [expr { $aspect * $die_height }]

set core_llx $margin
set core_lly $margin
set core_urx [expr { $die_width - $margin }]
set core_ury [expr { $die_height - $margin }]
set core_area [expr { ($core_urx - $core_llx) * ($core_ury - $core_lly) }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]

puts [format "Outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: die %.3f x %.3f um, core %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
