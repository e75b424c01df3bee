# ----------------------------------------------------------------------------
# views_timing.tcl : port timing of the block, model or flat
# ----------------------------------------------------------------------------

set side   $::env(PORT_TIMING_SIDE)
set corner $::env(PORT_TIMING_CORNER)
set output $::env(PORT_TIMING_OUTPUT)

if { $side ni {model flat} } {
  error "PORT_TIMING_SIDE is $side, not model or flat."
}

# ============================================================================
# Libraries and design
# ============================================================================

foreach lef $::env(PORT_TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(PORT_TIMING_LIBS) {
  read_liberty $lib
}

if { $side eq "model" } {
  read_lef $::env(PORT_TIMING_BLOCK_LEF)
  read_liberty $::env(PORT_TIMING_BLOCK_LIB)
}

read_verilog $::env(PORT_TIMING_NETLIST)
link_design $::env(PORT_TIMING_TOP)

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The flat block reads the SDC that its models were written from, and the
# top reads the clocks, modes, loads and derates of the same mode.  Port
# budgets, uncertainty and the setup exceptions of the ports are taken off,
# so that each port is timed against its clock at the port with zero delay.
# Hold exceptions from inputs stay, because the models leave those checks
# out.  The model's clock-to-output arcs carry no derate, so the top must
# apply the mode's OCV to them as the chip will.
if { $side eq "flat" } {
  read_spef $::env(PORT_TIMING_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PORT_TIMING_SDC)
set_propagated_clock [all_clocks]

set clocks [all_clocks]
set clock_names [lmap clock $clocks { get_name $clock }]
set data_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_names } {
    lappend data_inputs $port
  }
}

foreach clock $clocks {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
unset_path_exceptions -setup -from [all_inputs]
unset_path_exceptions -to [all_outputs]
unset_clock_uncertainty [all_clocks]

# ============================================================================
# Port quantities
# ============================================================================

# Requirements and delays in ps.  An input takes the largest setup and hold
# requirement over its paths and edges, an output the latest and earliest
# clock-to-output delay.  A port with no path to a register of the clock is
# written as none.
set found [dict create]

proc worst_end {ends clock pick} {
  set found ""
  foreach end $ends {
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    if { $start_clock eq "" || $end_clock eq "" } continue
    if { [get_name $start_clock] ne $clock || [get_name $end_clock] ne $clock } continue
    set value [uplevel 1 [list apply $pick $end]]
    if { $found eq "" || $value > $found } {
      set found $value
    }
  }
  return $found
}

proc format_value {value} {
  if { $value eq "" } {
    return none
  }
  return [format %.2f $value]
}

foreach clock_object $clocks {
  set clock [get_name $clock_object]

  foreach port $data_inputs {
    set_input_delay 0 -clock $clock $port
  }
  foreach port [all_outputs] {
    set_output_delay 0 -clock $clock $port
  }

  # Setup requirement is the capture edge less the slack, hold requirement
  # the slack below the launch edge, both with the data leaving the port at
  # the edge.
  foreach port $data_inputs {
    set name [get_full_name $port]
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 8 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
    set late [worst_end $ends $clock {{end} {
      expr {[sta::time_sta_ui [$end target_clk_time]] - [get_property $end slack]}
    }}]
    set ends [find_timing_paths -from $port -path_delay min -group_path_count 8 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
    set early [worst_end $ends $clock {{end} {
      expr {- [sta::time_sta_ui [$end target_clk_time]] - [get_property $end slack]}
    }}]
    if { $late ne "" || $early ne "" } {
      dict set found $name $clock [list $late $early]
    }
  }

  foreach port [all_outputs] {
    set name [get_full_name $port]
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 8 \
                -endpoint_path_count 1]
    set late [worst_end $ends $clock {{end} {
      get_property $end arrival
    }}]
    set ends [find_timing_paths -to $port -path_delay min -group_path_count 8 \
                -endpoint_path_count 1]
    set early [worst_end $ends $clock {{end} {
      expr {- [get_property $end arrival]}
    }}]
    if { $early ne "" } {
      set early [expr {-$early}]
    }
    if { $late ne "" || $early ne "" } {
      dict set found $name $clock [list $late $early]
    }
  }

  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock [all_outputs]
}

# ============================================================================
# Table
# ============================================================================

# Every port is written, one that reaches no register of any clock with the
# clock given as a dash.
set stream [open $output w]
puts $stream "# side $side corner $corner"
puts $stream "port\tdirection\tclock\tlate\tearly"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { ![dict exists $found $name] } {
    puts $stream "$name\t$direction\t-\tnone\tnone"
    continue
  }
  dict for {clock values} [dict get $found $name] {
    lassign $values late early
    puts $stream "$name\t$direction\t$clock\t[format_value $late]\t[format_value $early]"
  }
}
puts $stream "# end"
close $stream
