# ----------------------------------------------------------------------------
# closing.tcl : hold buffers off setup paths on the routed layout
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

set names {}
set listed [open $::env(CLOSING_BUFFERS)]
foreach line [split [read $listed] "\n"] {
  if { $line ne "" } {
    lappend names $line
  }
}
close $listed

# remove_buffers without an argument strips every buffer, the clock tree
# too, so an empty list stops here.
if { [llength $names] == 0 } {
  error "The list of buffers to remove is empty."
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

set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

set before [llength [$block getInsts]]
remove_buffers [get_cells $names]
set removed [expr { $before - [llength [$block getInsts]] }]
if { $removed != [llength $names] } {
  error "remove_buffers took $removed instances, not [llength $names]."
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

puts "closing: removed $removed hold buffers, routed $rerouted nets again, placed $filled fillers"
write_db $out_dir/route.odb
