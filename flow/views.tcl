# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(VIEWS_DB)
set view     $::env(VIEWS_KIND)
set output   $::env(VIEWS_OUTPUT)
set macros   {fakeram7_256x32 fakeram7_128x64 fakeram_256x64}

if { $view ni {abstract model sdc} } {
  error "VIEWS_KIND is $view, not abstract, model or sdc."
}
if { ![file readable $database] } {
  error "Cannot read $database."
}

# ============================================================================
# Libraries and layout
# ============================================================================

# The abstract and the mode SDC are written at SS.
set corner SS
if { $view eq "model" } {
  set corner $::env(VIEWS_CORNER)
}
if { $corner ni {SS TT FF} } {
  error "VIEWS_CORNER is $corner, not SS, TT or FF."
}

set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  foreach {family version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${version}.lib*]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_db $database

# ============================================================================
# LEF abstract
# ============================================================================

if { $view eq "abstract" } {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# SDC by mode
# ============================================================================

# The port budgets come out as numbers, so the written file does not need
# the sign-off procedure that computed them.
if { $view eq "sdc" } {
  write_sdc -digits 3 -map_hpins $output
  exit
}

# ============================================================================
# Parasitics
# ============================================================================

# The platform has one RC model, so every corner gets the same wires and
# differs only in its cells. The extraction reaches the timer only through
# its SPEF.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -library_name sarissa_$corner -cell_name sarissa $output
