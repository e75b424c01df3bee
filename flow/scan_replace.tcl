# ----------------------------------------------------------------------------
# scan_replace.tcl : swap plain flops for scan flops
# ----------------------------------------------------------------------------

# The flow's own scan insertion fails on this platform, so the flops are
# replaced here by database edits.  SDFH and SDFL have only QN, which matches
# the DFFHQN and DFFLQN flops of the netlist, and SE and SI stay free until
# the chains are stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 901 "The netlist has no scan_en port."
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Replace
set swapped  0
set no_twin  {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])Q(N?)x(\d+)(_ASAP7_75t_\w+)$} $name -> edge inverted drive suffix] } {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}${suffix}"]
  if { $inverted eq "" || $scan_master == "NULL" } {
    lappend no_twin "[$inst getName] ($name)"
    continue
  }

  # The scan flop has two more pins, so the cell is rebuilt under its name.
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en_net
  incr swapped
}

if { [llength $no_twin] > 0 } {
  utl::error FLW 903 "Flops without a scan twin: [join [lrange $no_twin 0 9] {, }]"
}
utl::info FLW 904 "Swapped $swapped flops for scan flops."

# Timing drops every exception that named a replaced flop, so the
# constraints are read again now that the scan flops carry those names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
