# ----------------------------------------------------------------------------
# vt_rules.tcl : cells that may change Vt, and the next step
# ----------------------------------------------------------------------------

set ::vt_fixed_masters $::env(RECOVERY_FIXED_MASTERS)
set ::vt_fixed_names   $::env(RECOVERY_FIXED_NAMES)

proc vt_next { master } {
  if { [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} next] } {
    return $next
  }
  if { [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} next] } {
    return $next
  }
  return ""
}

# Empty for a data cell, else the reason it keeps its master
proc vt_fixed_reason { inst } {
  set master [[$inst getMaster] getName]
  foreach pattern $::vt_fixed_masters {
    if { [string match $pattern $master] } {
      return "master $master"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return "clock net [$net getName]"
    }
  }
  if { [$inst isDoNotTouch] } {
    return "do not touch"
  }
  foreach pattern $::vt_fixed_names {
    if { [string match $pattern [$inst getName]] } {
      return "name"
    }
  }
  return ""
}

proc vt_read_swaps { path } {
  set swaps {}
  set listed [open $path]
  gets $listed header
  if { $header ne "instance\told_master\tnew_master" } {
    error "$path does not start with the swap header."
  }
  while { [gets $listed line] >= 0 } {
    if { $line ne "" } {
      lappend swaps [split $line "\t"]
    }
  }
  close $listed
  return $swaps
}

# A swap must name a data cell at its old master and go up one or two
# steps of the same cell.
proc vt_check_swap { inst old new } {
  if { $inst eq "NULL" } {
    error "A swap names an instance that is not in the layout."
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master ne $old } {
    error "$name is $master, not $old."
  }
  set reason [vt_fixed_reason $inst]
  if { $reason ne "" } {
    error "$name keeps its master ($reason)."
  }
  set step [vt_next $old]
  if { $new ne $step && $new ne [vt_next $step] } {
    error "$name cannot go from $old to $new."
  }
  if { [[ord::get_db] findMaster $new] eq "NULL" } {
    error "$new has no LEF master."
  }
}
