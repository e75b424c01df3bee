# ----------------------------------------------------------------------------
# macros.tcl : staging, bank and chroma macro placement
# ----------------------------------------------------------------------------

# Every macro has its pins on M4 along its west edge.  R0 faces them west
# and MY faces them east, so each mirrored pair shares one pin channel.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] \
    [expr { double([$master getHeight]) / $dbu }]]
}

set staging [macros_of fakeram_256x64]
set banks   [macros_of fakeram7_256x32]
set chroma  [macros_of fakeram7_128x64]
foreach {group count} [list staging 4 banks 8 chroma 8] {
  if { [llength [set $group]] != $count } {
    utl::error FLW 911 "Expected $count $group macros, found [llength [set $group]]."
  }
}

set core    [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set channel $::env(PIN_CHANNEL)

# Stacked macros are set apart, because the lowest pin wire of the upper
# macro broke M4 spacing to the top of the macro below when they abutted.
set stack_gap $::env(MACRO_STACK_GAP)

# Staging column
# Two columns of two at the north-west, set back from the west edge so that
# the cin_* port registers sit between the pins and the macros.
lassign [macro_size [lindex $staging 0]] staging_w staging_h
set west_x [expr { $core_x0 + $::env(STAGING_SETBACK) }]
set east_x [expr { $west_x + $staging_w + $channel }]
foreach name $staging x [list $west_x $west_x $east_x $east_x] \
  orient {MY MY R0 R0} row {1 2 1 2} {
  place_macro -macro_name $name -orientation $orient \
    -location [list $x [expr { $core_y1 - $row * $staging_h - ($row - 1) * $stack_gap }]]
}
set staging_x1 [expr { $east_x + $staging_w }]

# Chroma columns
# Ancestor copy (macros 0 to 3) in the west column, children copy in the
# east column, set back from the east edge for the output port registers.
lassign [macro_size [lindex $chroma 0]] chroma_w chroma_h
set east_x [expr { $core_x1 - $::env(CHROMA_SETBACK) - $chroma_w }]
set west_x [expr { $east_x - $channel - $chroma_w }]
foreach name $chroma index {0 1 2 3 4 5 6 7} {
  set column [expr { $index / 4 }]
  set row    [expr { $index % 4 + 1 }]
  place_macro -macro_name $name \
    -orientation [lindex {MY R0} $column] \
    -location [list [lindex [list $west_x $east_x] $column] \
      [expr { $core_y1 - $row * $chroma_h - ($row - 1) * $stack_gap }]]
}
set chroma_x0 $west_x

# Bank row
# Four mirrored pairs, back to back, centred between staging and chroma.
lassign [macro_size [lindex $banks 0]] bank_w bank_h
set pair_w [expr { 2 * $bank_w + $channel }]
set row_w  [expr { 4 * $pair_w }]
set gap    [expr { ($chroma_x0 - $staging_x1 - $row_w) / 2.0 }]
if { $gap < [lindex $::env(MACRO_PLACE_HALO) 0] } {
  utl::error FLW 912 [format "The bank row needs %.1f um more width." \
    [expr { [lindex $::env(MACRO_PLACE_HALO) 0] - $gap }]]
}
set x [expr { $staging_x1 + $gap }]
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set in_pair [expr { $index % 2 }]
  set bank_x [expr { $x + ($index / 2) * $pair_w + $in_pair * ($bank_w + $channel) }]
  place_macro -macro_name $name -orientation [lindex {MY R0} $in_pair] \
    -location [list $bank_x [expr { $core_y1 - $bank_h }]]
}

# Fix and report
foreach name [concat $staging $banks $chroma] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-60s %-3s %8.3f %8.3f" $name [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}

# Pin channels
# Soft blockages keep global placement out of the channels, which are left
# to the buffers that repair adds on the macro pins.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" || [$inst getOrient] ne "MY" } {
    continue
  }
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr { [$box xMax] + round($channel * $dbu) }] [$box yMax]]
  $blockage setSoft
}
