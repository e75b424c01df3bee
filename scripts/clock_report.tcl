# ----------------------------------------------------------------------------
# clock_report.tcl : clock skew and insertion delay at one corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CLOCK_REPORT_DB)
set corner   $::env(CLOCK_REPORT_CORNER)
set sdc      $::env(CLOCK_REPORT_SDC)
set mode     [file rootname [file tail $sdc]]
set macros   {fakeram7_256x32 fakeram7_128x64 fakeram_256x64}

if { $corner ni {SS FF} } {
  error "CLOCK_REPORT_CORNER is $corner, not SS or FF."
}
foreach file [list $database $sdc] {
  if { ![file readable $file] } {
    error "Cannot read $file."
  }
}

# ============================================================================
# Libraries and layout
# ============================================================================

# The clock gates' clock arcs carry a condition on enable and scan enable.
# With scan enable held at 1 in mode shift, the timer stopped the clock at
# every gate and found only 112 of the 8,535 clk registers, so the report
# reads the sequential libraries without those conditions.
set lib_dir $platform/lib/NLDM
set plain_dir [file dirname $database]/clock_report_liberty_${mode}_$corner
file mkdir $plain_dir
foreach vt {L R SL} {
  foreach {family version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set library [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${version}.lib*]
    if { $family eq "SEQ" } {
      set source [open $library]
      set text [read $source]
      close $source
      set plain $plain_dir/[file tail $library]
      set target [open $plain w]
      puts -nonewline $target [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text ""]
      close $target
      set library $plain
    }
    read_liberty $library
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

if { [file extension $database] eq ".def" } {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $database
} else {
  read_db $database
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Routed wires are extracted, placed ones estimated
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  # The technology LEF gives the cuts no resistance, so each via layer takes
  # the kit's resistance from its RC settings before extraction.
  set settings [open $platform/setRC.tcl]
  foreach line [split [read $settings] "\n"] {
    if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms] } {
      [[ord::get_db_tech] findLayer $via] setResistance [expr { $kilohms * 1000.0 }]
    }
  }
  close $settings
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $database]_clock_${mode}_$corner.spef
  write_spef $spef
  read_spef $spef
  set wires "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# ============================================================================
# Latencies
# ============================================================================

# A pin's latency is the mean of its early and late arrival of the rising
# edge, so that the derates cancel.
proc latency { pin } {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" || $early > 1e9 || $late > 1e9 } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

puts "Clock report at $corner, mode $mode, wires $wires, times in ps"
puts ""
puts [format "%-10s %9s %9s %9s %9s %9s" clock registers min mean max skew]

# A clock port that drives more than a few pins has no tree below it
set failures 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    set loads [llength [[$bterm getNet] getITerms]]
    if { $loads > 4 } {
      puts "Clock [get_name $clock] has no tree: its port drives $loads pins."
      incr failures
    }
  }
}

set macro_rows {}
set registers {}
set extremes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  set named {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] } {
      continue
    }
    set value [latency $pin]
    if { $value eq "" } {
      continue
    }
    if { $master in $macros } {
      lappend macro_rows [list $name [get_full_name $cell] $value $cell]
    } else {
      dict set registers [get_full_name $cell] [list $name $value]
      lappend values $value
      lappend named [list $value [get_full_name $pin]]
    }
  }
  if { $values eq "" } {
    puts "Clock $name reaches no register."
    incr failures
    continue
  }
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  dict set means $name $mean
  puts [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" $name [llength $values] \
    [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr { [lindex $sorted end] - [lindex $sorted 0] }]]
  set named [lsort -real -index 0 $named]
  lappend extremes [format "%-10s earliest %s, latest %s" $name \
    [lindex $named 0 1] [lindex $named end 1]]
}
puts ""
puts [join $extremes "\n"]

puts ""
puts "Macro clock pins against the mean of their clock's registers"
puts ""
puts [format "%-60s %9s %9s" macro latency offset]
foreach row [lsort -index 1 $macro_rows] {
  lassign $row clock name value
  puts [format "%-60s %9.1f %+9.1f" $name $value [expr { $value - [dict get $means $clock] }]]
}
if { $macro_rows eq "" } {
  puts "No macro clock pin is clocked."
  incr failures
}

# ============================================================================
# Macros against their launch and capture registers
# ============================================================================

# Only registers on the macro's clock count in a group. Other macros and
# clock gates in a cone are not registers and are left out.
proc register_mean { clock pins } {
  set values {}
  if { $pins ne "" } {
    foreach cell [get_cells -of_objects $pins] {
      set name [get_full_name $cell]
      if { [dict exists $::registers $name] } {
        lassign [dict get $::registers $name] register_clock value
        if { $register_clock eq $clock } {
          lappend values $value
        }
      }
    }
  }
  if { $values eq "" } {
    return {0 ""}
  }
  return [list [llength $values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
}

proc worst_pin_slack { pins property } {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if { $slack eq "" || abs($slack) > 1e9 } {
      continue
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc figure { value pattern } {
  if { $value eq "" } {
    return "-"
  }
  return [format $pattern $value]
}

puts ""
puts "Macro clock pins against the mean of the registers that launch into them"
puts "and capture from them, with the worst slack of the paths in and out"
puts ""
puts [format "%-60s %9s %9s %6s %9s %6s %9s %9s %9s %9s" macro latency launch count \
  capture count "setup in" "hold in" "setup out" "hold out"]
set macro_faults {}
foreach row [lsort -index 1 $macro_rows] {
  lassign $row clock name value cell
  set inputs  [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]

  set launch  [register_mean $clock [get_fanin -to $inputs -startpoints_only]]
  set capture [register_mean $clock [get_fanout -from $outputs -endpoints_only]]
  lassign $launch  launch_count  launch_mean
  lassign $capture capture_count capture_mean
  if { $launch_count == 0 } {
    lappend macro_faults "Macro $name has no $clock register in its input fan-in."
  }
  if { $capture_count == 0 } {
    lappend macro_faults "Macro $name has no $clock register in its output fan-out."
  }

  set launch_offset  [expr { $launch_count  ? $value - $launch_mean  : "" }]
  set capture_offset [expr { $capture_count ? $value - $capture_mean : "" }]
  puts [format "%-60s %9.1f %9s %6d %9s %6d %9s %9s %9s %9s" $name $value \
    [figure $launch_offset %+.1f] $launch_count \
    [figure $capture_offset %+.1f] $capture_count \
    [figure [worst_pin_slack $inputs slack_max] %.1f] \
    [figure [worst_pin_slack $inputs slack_min] %.1f] \
    [figure [worst_pin_slack $outputs slack_max] %.1f] \
    [figure [worst_pin_slack $outputs slack_min] %.1f]]
}
# ============================================================================
# Hold into the macros
# ============================================================================

# The worst hold slack over the inputs of each macro, clock uncertainty and
# derates of the constraints included
puts ""
puts "Hold into the macros at $corner, mode $mode"
puts ""
puts [format "%-60s %-14s %9s" macro pin slack]
set macro_inputs {}
foreach row [lsort -index 1 $macro_rows] {
  lassign $row clock name value cell
  set worst ""
  set worst_pin ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"] {
    lappend macro_inputs $pin
    set slack [get_property $pin slack_min]
    if { $slack eq "" || abs($slack) > 1e9 } {
      continue
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set worst_pin [get_name $pin]
    }
  }
  if { $worst eq "" } {
    lappend macro_faults "Macro $name has no timed input for hold."
    continue
  }
  puts [format "MACRO_HOLD %-60s %-14s %9.1f" $name $worst_pin $worst]
}
puts ""
report_checks -path_delay min -to $macro_inputs -format full_clock_expanded -digits 1

if { $macro_faults ne "" } {
  puts ""
  puts [join $macro_faults "\n"]
  incr failures [llength $macro_faults]
}

if { $failures } {
  error "Clock report found $failures clock faults."
}
