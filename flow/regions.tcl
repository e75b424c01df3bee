# ----------------------------------------------------------------------------
# regions.tcl : placement region of the register block
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The register block and the reg_clk registers of the crossing stay by the
# register port's pins on the south edge, among the spare groups kept for
# host-visible fixes (SPARE_DENSE_REGIONS).  Left free, the placer took
# them 140 um west of their pins (run 30).
lassign $::env(REGISTER_BLOCK_REGION) x0 y0 x1 y1
set region [odb::dbRegion_create $block register_block]
odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
  [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region register_block]

set members {}
foreach inst [$block getInsts] {
  if { [string match u_reg_block.* [$inst getName]] } {
    lappend members $inst
  }
}
foreach cell [all_registers -cells -clock reg_clk] {
  set inst [$block findInst [get_full_name $cell]]
  if { $inst != "NULL" && ![string match u_reg_block.* [$inst getName]] } {
    lappend members $inst
  }
}
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 990 [format "Register block region (%g %g %g %g um): %d cells." $x0 $y0 $x1 $y1 [llength $members]]
