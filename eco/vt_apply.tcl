# ----------------------------------------------------------------------------
# vt_apply.tcl : Vt swaps on the closed routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] vt_rules.tcl]

read_db $::env(RECOVERY_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every swap is checked before any is made
set swaps [vt_read_swaps $::env(RECOVERY_SWAPS)]
if { [llength $swaps] == 0 } {
  error "$::env(RECOVERY_SWAPS) holds no swap."
}
foreach swap $swaps {
  lassign $swap name old new
  vt_check_swap [$block findInst $name] $old $new
}

# The Vt flavours share footprint and pin shapes, so the routed wires
# stay as they are and only the masters change.
set moved [dict create SLVT 0 LVT 0]
foreach swap $swaps {
  lassign $swap name old new
  set inst [$block findInst $name]
  if { ![$inst swapMaster [$db findMaster $new]] } {
    error "$name did not take $new."
  }
  dict incr moved [expr { [string match *_SL $old] ? "SLVT" : "LVT" }]
}

set counts [dict create SL 0 L 0 R 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match FILLER* $master] || [string match DECAP* $master] \
         || [string match TAPCELL* $master] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] } {
    dict incr counts $vt
  }
}
puts "recovery: [llength $swaps] swaps, [dict get $moved SLVT] from SLVT and [dict get $moved LVT] from LVT;\
  SLVT [dict get $counts SL], LVT [dict get $counts L], RVT [dict get $counts R]"

check_placement
write_db $::env(RECOVERY_OUT)/vt.odb
