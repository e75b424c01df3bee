# ----------------------------------------------------------------------------
# closing_paths.tcl : setup paths under the bar and their hold buffers
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CLOSING_CORNER)
set out      $::env(CLOSING_OUT)
set bar      $::env(CLOSING_SETUP_BAR)
set macros   {fakeram7_256x32 fakeram7_128x64 fakeram_256x64}

if { $corner ni {SS FF} } {
  error "CLOSING_CORNER is $corner, not SS or FF."
}

# ============================================================================
# Libraries, layout and parasitics
# ============================================================================

# Extracted as sign-off extracts: OpenRCX with the kit's rules and the
# via resistances of its RC settings, one corner in a session.
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*]] {
    read_liberty $file
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CLOSING_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOSING_SDC)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms] } {
    [[ord::get_db_tech] findLayer $via] setResistance [expr { $kilohms * 1000.0 }]
  }
}
close $settings
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/closing_$corner.spef
read_spef $out/closing_$corner.spef

# Data inputs of the macros, for their hold margin
set macro_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *]] {
  if { [get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]] } {
    lappend macro_inputs $pin
  }
}
if { [llength $macro_inputs] == 0 } {
  error "No macro input pins found."
}

proc is_hold_buffer { inst } {
  return [regexp {^hold[0-9]+$} [get_full_name $inst]]
}

# ============================================================================
# SS: endpoints under the bar and the hold buffers on their worst paths
# ============================================================================

if { $corner eq "SS" } {
  set report [open $out/closing_setup.tsv w]
  puts $report "endpoint\tslack_ps\tbuffer\tdelay_ps"
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $bar] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { [get_property $pin direction] eq "output" && [is_hold_buffer [get_cells -of_objects $pin]] } {
        set delay [expr { $arrival - $previous }]
        puts $report [format "%s\t%.1f\t%s\t%.1f" $end $slack [get_full_name [get_cells -of_objects $pin]] $delay]
      }
      set previous $arrival
    }
    puts $report [format "%s\t%.1f\t-\t0" $end $slack]
    incr count
  }
  close $report
  puts "closing: $count setup endpoints under $bar ps at SS"

  # Setup slack at every macro input, for the hold buffers that may go in
  set report [open $out/closing_macro_setup.tsv w]
  puts $report "pin\tslack_ps"
  set count 0
  foreach path [find_timing_paths -path_delay max -to $macro_inputs -group_path_count 100000 \
                  -endpoint_path_count 1] {
    puts $report [format "%s\t%.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
  }
  close $report
  puts "closing: $count macro inputs timed at SS"
}

# ============================================================================
# FF: hold slack through each hold buffer and its delay
# ============================================================================

if { $corner eq "FF" } {
  set wanted {}
  set listed [open $::env(CLOSING_BUFFERS)]
  foreach line [split [read $listed] "\n"] {
    if { $line ne "" } {
      lappend wanted $line
    }
  }
  close $listed
  set report [open $out/closing_hold.tsv w]
  puts $report "buffer\thold_slack_ps\tdelay_ps"
  foreach name $wanted {
    set output [get_pins $name/Y]
    set input  [get_pins $name/A]
    set path [find_timing_paths -path_delay min -through $output -group_path_count 1]
    if { [llength $path] != 1 } {
      error "No hold path through $name."
    }
    set delay ""
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_full_name $pin] eq [get_full_name $output] } {
        set delay [expr { [get_property $point arrival] - $previous }]
      }
      set previous [get_property $point arrival]
    }
    if { $delay eq "" } {
      error "The hold path through $name does not pass its output."
    }
    puts $report [format "%s\t%.1f\t%.1f" $name [get_property $path slack] $delay]
  }
  close $report
  puts "closing: [llength $wanted] hold buffers timed at FF"

  # Macro inputs under the hold bar
  set macro_bar $::env(CLOSING_MACRO_HOLD_BAR)
  set report [open $out/closing_macro_hold.tsv w]
  puts $report "pin\tslack_ps"
  set count 0
  foreach path [find_timing_paths -path_delay min -to $macro_inputs -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $macro_bar] {
    puts $report [format "%s\t%.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
  }
  close $report
  puts "closing: $count macro inputs under $macro_bar ps of hold at FF"
}
