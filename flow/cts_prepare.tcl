# ----------------------------------------------------------------------------
# cts_prepare.tcl : clock wires, gate places and macro clock pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Clock wire estimate
# The tree routes on M4 to M7, its upper levels at double width.  M5
# (19 ohm/um) is taken for all of it, because the platform's 51 ohm/um made
# the builder add levels, insertion delay and clock power that the routed
# tree does not need.
set_wire_rc -clock -layer M5

# Clock slew
# The limit at register clock pins is 60 ps at the typical corner.  The
# tree aims at that figure at SS, where slews are longer.
set_max_transition -clock_path 60 [all_clocks]

# ============================================================================
# Clock gates
# ============================================================================

# Each unit's gate moves to the centre of the pins it clocks, so that its
# subtree starts in the middle of its registers.  Placement had pulled the
# gates to their enable logic, up to 70 um from their registers.
proc gated_pins { gate } {
  set net [[$gate findITerm GCLK] getNet]
  if { $net == "NULL" } {
    return {}
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

set moved 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set pins [gated_pins $gate]
  if { $pins eq "" } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set master [$gate getMaster]
  set x [expr { round($sum_x / [llength $pins] - [$master getWidth] / 2.0) }]
  set y [expr { round($sum_y / [llength $pins] - [$master getHeight] / 2.0) }]
  $gate setLocation $x $y
  incr moved
}
utl::info FLW 961 "Moved $moved clock gates to the centres of their registers."
detailed_placement

# ============================================================================
# Macro clock pins
# ============================================================================

# The builder gives macros a tree of their own, which clocked them up to
# 150 ps ahead of their registers.  Their clock pins leave the net here and
# are joined to the register tree once it is built.
set ::macro_clock_sources {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
    utl::error FLW 962 "Macro [$inst getName] has no clock net."
  }
  set driver "NULL"
  foreach iterm [[$clock_pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" } {
    utl::error FLW 964 "The clock of macro [$inst getName] comes from no cell."
  }
  dict set ::macro_clock_sources [$inst getName] \
    [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
  $clock_pin disconnect
}
utl::info FLW 963 "Took [dict size $::macro_clock_sources] macro clock pins off the tree."

# ============================================================================
# Trunk rule
# ============================================================================

# Double width and spacing on the clock layers.  The rule is given to the
# nets above the leaves after the tree is built.  Leaf nets keep the
# default rule, because they make up most of the clock wire and reach the
# register pins through crowded M2 and M3.
create_ndr -name CLOCK_TRUNK -width {M4:M7 *2} -spacing {M4:M7 *2}
