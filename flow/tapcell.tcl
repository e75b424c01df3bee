# ----------------------------------------------------------------------------
# tapcell.tcl : row cutting and well taps, channels included
# ----------------------------------------------------------------------------

# The tap cell also serves as the endcap, so every row piece between macros
# starts and ends on a tap, however short it is.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Channel taps
# A row piece left without a tap gets one at its west end.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) } {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set covered 0
  if { [dict exists $tapped $row_y] } {
    foreach x [dict get $tapped $row_y] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set covered 1
        break
      }
    }
  }
  if { $covered } {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "CHANNEL_TAP_[incr added]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] $row_y
  $tap setPlacementStatus FIRM
}
utl::info FLW 951 "Added $added channel taps to [llength [$block getRows]] row pieces."
