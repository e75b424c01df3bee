# ----------------------------------------------------------------------------
# closing.tcl : hold buffers moved on the routed layout
# ----------------------------------------------------------------------------

set out_dir $::env(CLOSING_OUT)

# The resizer knows a buffer by its Liberty function
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*]] {
    read_liberty $file
  }
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(CLOSING_DB)
set_thread_count $::env(CLOSING_THREADS)
set block [ord::get_db_block]

# ============================================================================
# Buffers to remove
# ============================================================================

proc read_list { path } {
  set names {}
  set listed [open $path]
  foreach line [split [read $listed] "\n"] {
    if { $line ne "" } {
      lappend names $line
    }
  }
  close $listed
  return $names
}

set names   [read_list $::env(CLOSING_BUFFERS)]
set inserts [read_list $::env(CLOSING_INSERTS)]
if { [llength $names] == 0 && [llength $inserts] == 0 } {
  error "The lists of buffers to remove and to insert are both empty."
}

set buffers {}
set touched {}
foreach name $names {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "$name is not in the layout."
  }
  if { ![string match "hold*" $name] || ![string match "BUF*" [[$inst getMaster] getName]] } {
    error "$name is not a hold buffer."
  }
  foreach pin {A Y} {
    lappend touched [[[$inst findITerm $pin] getNet] getName]
  }
  lappend buffers $inst
}

# ============================================================================
# Edit
# ============================================================================

# The holes are filled later with the masters that the flow filled with
set fill_masters {}
foreach inst [$block getInsts] {
  if { [string match "FILLER_*" [$inst getName]] } {
    lappend fill_masters [[$inst getMaster] getName]
  }
}
set fill_masters [lsort -unique $fill_masters]

remove_fillers

set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# remove_buffers without an argument strips every buffer, the clock tree
# too, so it runs only on a list that holds names.
set removed 0
if { [llength $names] > 0 } {
  set before [llength [$block getInsts]]
  remove_buffers [get_cells $names]
  set removed [expr { $before - [llength [$block getInsts]] }]
  if { $removed != [llength $names] } {
    error "remove_buffers took $removed instances, not [llength $names]."
  }
}

# Hold buffers in front of macro inputs, placed by their driver
set dbu [$block getDbUnitsPerMicron]
foreach name $inserts {
  set pin [get_pins $name]
  if { [llength $pin] != 1 } {
    error "$name is not one pin of the layout."
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    error "$name has no driver."
  }
  lassign [[$driver getInst] getLocation] x y
  lappend touched [$net getName]
  insert_buffer -buffer_cell $::env(CLOSING_HOLD_CELL) -load_pins $pin \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name closing_hold -net_name closing_hold_net
}

set inserted {}
foreach inst [$block getInsts] {
  if { [string match closing_hold* [$inst getName]] } {
    lappend inserted $inst
  }
}
if { [llength $inserted] != [llength $inserts] } {
  error "[llength $inserted] hold buffers were inserted for [llength $inserts] macro inputs."
}

# Only the new buffers move into legal sites
set moving $inserted
if { [llength $moving] > 0 } {
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $moving } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $inserted {
    lassign [$inst getLocation] x y
    utl::info FLW 960 [format "Hold buffer %s at (%.3f, %.3f) um." [$inst getName] \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" } {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}

# Wires of the joined nets are routed again
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental

# ============================================================================
# Routing and fill
# ============================================================================

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  -output_drc $out_dir/closing_drc.rpt
filler_placement -prefix CLOSING_FILLER_ $fill_masters
global_connect
check_placement

# Every new filler must sit on both rails
set filled 0
set loose 0
foreach inst [$block getInsts] {
  if { [string match "CLOSING_FILLER_*" [$inst getName]] } {
    incr filled
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        incr loose
      }
    }
  }
}
if { $loose > 0 } {
  error "$loose supply pins of the new fillers are unconnected."
}

puts "closing: removed $removed hold buffers, inserted [llength $inserted] at macro inputs, routed $rerouted nets again, placed $filled fillers"
write_db $out_dir/route.odb
