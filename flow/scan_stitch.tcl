# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location and domain
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc is_scan_flop { inst } {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc is_flop { inst } {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc input_iterms { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follows a clock pin back through gates and buffers to its port.
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin != "NULL" } {
      set iterm $clock_pin
    } else {
      set inputs [input_iterms $inst]
      if { [llength $inputs] != 1 } {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# A flop whose D input comes from another domain's flop or from a reset
# port, directly or through buffers and inverters, is a synchronizer's
# first stage.  The scan bypass of a reset synchronizer (an AO22 named
# u_bypass) is followed on every input, because a reset that crosses into
# another domain's synchronizer comes through it: run 36 ended a chain on
# such a stage, and the crossing check failed it.
proc first_stage { inst domain domain_of } {
  set nets [list [[$inst findITerm D] getNet]]
  for { set depth 0 } { $depth < 5 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        if { [string match *rst_n [$bterm getName]] } {
          return 1
        }
      }
      set driver [net_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      set source [$driver getInst]
      if { [is_flop $source] } {
        set name [$source getName]
        if { [dict exists $domain_of $name] } {
          set source_domain [dict get $domain_of $name]
          if { $source_domain ne "" && $source_domain ne $domain } {
            return 1
          }
        }
        continue
      }
      set inputs [input_iterms $source]
      if { [llength $inputs] == 1 || [string match *u_bypass [$source getName]] } {
        foreach input $inputs {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc remove_if_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set upstream {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [is_flop $inst] || [[$inst getMaster] getType] eq "BLOCK" } {
      return
    }
    foreach input [input_iterms $inst] {
      lappend upstream [$input getNet]
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach upstream_net [lsort -unique $upstream] {
    remove_if_unloaded $upstream_net
  }
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 931 "The netlist has no port $name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Flops by domain
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  # Spare flops have their clock and scan pins tied and stay out of chains
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  if { [is_flop $inst] } {
    set clock ""
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin != "NULL" } {
      set clock [clock_root $clock_pin]
    }
    dict set domain_of [$inst getName] $clock
    if { [is_scan_flop $inst] } {
      if { $clock eq "" } {
        utl::error FLW 932 "Scan flop [$inst getName] has no clock port."
      }
      set edge [string index [[$inst getMaster] getName] 3]
      dict lappend flops "$clock $edge" $inst
    }
  }
}

# Chains per domain
# Every domain gets the chains that its length limit needs, and the rest
# are shared out by flop count.
set chain_total $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX_LENGTH)
set flop_total 0
set chains_of {}
dict for {domain members} $flops {
  set count [llength $members]
  incr flop_total $count
  dict set chains_of $domain [expr { ($count + $chain_limit - 1) / $chain_limit }]
}
set spare [expr { $chain_total - [tcl::mathop::+ {*}[dict values $chains_of]] }]
if { $spare < 0 } {
  utl::error FLW 933 "$flop_total scan flops need more than $chain_total chains of $chain_limit."
}
while { $spare > 0 } {
  set longest ""
  set longest_length 0
  dict for {domain count} $chains_of {
    set length [expr { double([llength [dict get $flops $domain]]) / $count }]
    if { $length > $longest_length } {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
  incr spare -1
}

# Order by location
# Each domain is cut into strips of equal count from west to east.  A chain
# runs north up the west half of its strip and back south down the east
# half, so both of its ends lie near the scan pins on the south edge.
proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

set chains {}
dict for {domain members} $flops {
  set count [dict get $chains_of $domain]
  set by_x {}
  foreach inst $members {
    lappend by_x [list $inst {*}[location $inst]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set total [llength $by_x]
  for { set c 0 } { $c < $count } { incr c } {
    set first [expr { $c * $total / $count }]
    set last  [expr { ($c + 1) * $total / $count - 1 }]
    set strip [lrange $by_x $first $last]
    set half  [expr { [llength $strip] / 2 }]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr { $half - 1 }]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 0]
    }

    # Synchronizer first stages stay inside a chain, never at its end.
    set end [expr { [llength $order] - 1 }]
    for { set i $end } { $i >= 0 } { incr i -1 } {
      set inst [lindex $order $i]
      if { ![first_stage $inst [lindex $domain 0] $domain_of] } {
        break
      }
    }
    if { $i < 0 } {
      utl::error FLW 934 "Chain of $domain holds only synchronizer flops."
    }
    if { $i != $end } {
      set order [concat [lreplace $order $i $i] [list $inst]]
    }

    set middle_x [expr { ([lindex $strip 0 1] + [lindex $strip end 1]) / 2 }]
    lappend chains [list $middle_x $domain $order]
  }
}
set chains [lsort -integer -index 0 $chains]

# Stitch
set map [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $map "chain\tposition\tinstance\tclock\tedge"
set index 0
foreach chain $chains {
  lassign $chain middle_x domain order
  lassign $domain clock edge

  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_q_[incr ::scan_net_index]"]
      $qn connect $previous
    }
    puts $map "$index\t$position\t[string map {\\ {}} [$inst getName]]\t$clock\t$edge"
    incr position
  }

  set out_port [$block findBTerm "scan_out\[$index\]"]
  if { $out_port == "NULL" } {
    utl::error FLW 935 "The netlist has no port scan_out\[$index\]."
  }
  set tied_net [$out_port getNet]
  if { $tied_net != "NULL" } {
    $out_port disconnect
    remove_if_unloaded $tied_net
  }
  $out_port connect $previous

  utl::info FLW 936 [format "Chain %2d: %-8s %s edge, %4d flops" \
    $index $clock [string map {H rising L falling} $edge] [llength $order]]
  incr index
}
close $map

if { $index != $chain_total } {
  utl::error FLW 937 "Stitched $index chains, expected $chain_total."
}
