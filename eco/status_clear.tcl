# ----------------------------------------------------------------------------
# status_clear.tcl : release 1.2.1 clear of the error count on spares
# ----------------------------------------------------------------------------

set base_db      $::env(ECO_BASE_DB)
set base_chains  $::env(ECO_BASE_CHAINS)
set out_dir      $::env(ECO_OUT)
set threads      $::env(ECO_THREADS)

read_db $base_db
set block [ord::get_db_block]
set_thread_count $threads

# ============================================================================
# Edit helpers
# ============================================================================

set taken   {}
set touched [dict create]

# Names are given as the netlist prints them. The database keeps the
# brackets of a flattened name escaped.
proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "no instance $name in the base" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the base" }
    return $net
}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# Each net made by the change is named eco_<function>
proc new_net {function} {
    set net [odb::dbNet_create $::block eco_$function]
    if {$net eq "NULL"} { error "net eco_$function exists already" }
    touch $net
    return $net
}

# A spare is taken once, under the function that it serves. Pins that stay
# on the group's ties as constants are listed with it.
proc take {name function {tied -}} {
    if {![string match spare_* $name]} { error "$name is not a spare cell" }
    foreach row $::taken {
        if {[lindex $row 0] eq $name} { error "$name is taken twice" }
    }
    set inst [find_inst $name]
    $inst setDoNotTouch 0
    set group [lindex [split $name _] 1]
    if {[string match strap* $group]} { set group strap }
    lappend ::taken [list $name [[$inst getMaster] getName] $group $function $tied]
    return $inst
}

# Moves one pin to a net, marking both the old and the new net for routing.
# Spare and strap nets are kept from the flow's repair by dont_touch, which
# is lifted for the edit and set again at the end.
set kept {}

proc release {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::kept $object
    }
}

proc wire_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    if {[$inst isDoNotTouch]} { error "[$inst getName] is dont_touch and not taken" }
    set old [$iterm getNet]
    release $old
    release $net
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is unconnected" }
    return $net
}

# The driver of a net must be the expected pin, so that a base other than
# release 1.2's stops the change here
proc expect_driver {net_name inst_name pin} {
    set net [find_net $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$found ne "$inst_name/$pin"} { error "$net_name is driven by $found, not $inst_name/$pin" }
            return $net
        }
    }
    error "$net_name has no driver"
}

set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# ============================================================================
# Status write decode, reg_clk
# ============================================================================
# The read select of STATUS is start & hit_status & ~reg_rst, held inverted
# on _033976_. With the write flop it gives the write pulse.
set status_select_n [expect_driver _033976_ _072985_ Y]
set write_n         [expect_driver _009292_ {u_reg_block.write$_DFF_P_} QN]
set reg_reset       [expect_driver net2451 rebuffer2483 Y]

set status_write [new_net status_write]
set cell [take spare_21_nor2 status_write]
wire_pin $cell A $status_select_n
wire_pin $cell B $write_n
wire_pin $cell Y $status_write

# ============================================================================
# Clear toggle, reg_clk
# ============================================================================
set toggle_n    [new_net clear_toggle_n]
set toggle_keep [new_net clear_toggle_keep]
set toggle_next [new_net clear_toggle_next]
set toggle      [new_net clear_toggle]

# XOR of the inverted toggle and the write is low where the toggle flips
set cell [take spare_21_xor2 clear_toggle_keep]
wire_pin $cell A $toggle_n
wire_pin $cell B $status_write
wire_pin $cell Y $toggle_keep

set cell [take spare_21_aoi21 clear_toggle_next]
wire_pin $cell A1 $toggle_keep
wire_pin $cell A2 $toggle_keep
wire_pin $cell B  $reg_reset
wire_pin $cell Y  $toggle_next

set cell [take spare_21_flop0 clear_toggle]
wire_pin $cell CLK [find_net clknet_leaf_28_reg_clk]
wire_pin $cell D   $toggle_next
wire_pin $cell QN  $toggle_n

set cell [take spare_21_inv1 clear_toggle_out]
wire_pin $cell A $toggle_n
wire_pin $cell Y $toggle

# ============================================================================
# Clear synchronizer and edge register, clk
# ============================================================================
set core_leaf [find_net clknet_leaf_24_clk]

set first_n  [new_net clear_first_stage_n]
set first    [new_net clear_first_stage]
set synced_n [new_net clear_synced_n]
set synced   [new_net clear_synced]
set seen_n   [new_net clear_seen_n]
set seen     [new_net clear_seen]

set cell [take spare_58_flop0 clear_sync_first_stage]
wire_pin $cell CLK $core_leaf
wire_pin $cell D   $toggle
wire_pin $cell QN  $first_n

set cell [take spare_58_inv1 clear_sync_first_stage_out]
wire_pin $cell A $first_n
wire_pin $cell Y $first

set cell [take spare_58_flop1 clear_sync_second_stage]
wire_pin $cell CLK $core_leaf
wire_pin $cell D   $first
wire_pin $cell QN  $synced_n

set cell [take spare_58_inv4 clear_synced_out]
wire_pin $cell A $synced_n
wire_pin $cell Y $synced

set cell [take spare_21_flop1 clear_seen]
wire_pin $cell CLK $core_leaf
wire_pin $cell D   $synced
wire_pin $cell QN  $seen_n

set cell [take spare_21_inv4 clear_seen_out]
wire_pin $cell A $seen_n
wire_pin $cell Y $seen

# ============================================================================
# Clear pulse, clk
# ============================================================================
# The XOR of the inverted second stage and the edge register is the clear,
# active low. One buffer drives the nine gates below.
set clear_local [new_net error_clear_n_local]
set clear_n     [new_net error_clear_n]

set cell [take spare_58_xor2 error_clear_n]
wire_pin $cell A $synced_n
wire_pin $cell B $seen
wire_pin $cell Y $clear_local

set cell [take spare_58_buf4 error_clear_n_drive]
wire_pin $cell A $clear_local
wire_pin $cell Y $clear_n

# ============================================================================
# Counter clock gate
# ============================================================================
# The gate's enable is count_event | status_rst, formed by a NAND of their
# inverses. The clear joins the reset input, so the gate opens for it.
set enable_gate [find_inst _073379_]
set reset_n [pin_net $enable_gate B]
expect_driver [$reset_n getName] rebuffer1284 Y
expect_driver [[pin_net $enable_gate Y] getName] _073379_ Y

set gated_reset_n [new_net counter_reset_n]
set cell [take spare_31_mux2 counter_gate_enable {B1 B2}]
wire_pin $cell A1 $reset_n
wire_pin $cell A2 $clear_n
wire_pin $cell Y  $gated_reset_n
wire_pin $enable_gate B $gated_reset_n

# ============================================================================
# Format-error count, clk
# ============================================================================
# Each bit's next value is ANDed with the active-low clear. An AO22 whose
# second pair stays on the group's low tie is an AND, and so is a NAND or an
# AOI21 (third input low) followed by an inverter.
proc clear_gate {bit kind cells} {
    set flop [find_inst "u_config_sync.format_errors\[$bit\]\$_DFFE_PP_"]
    set next [pin_net $flop D]
    set gated [new_net format_errors_d_$bit]
    switch $kind {
        ao22 {
            set cell [take [lindex $cells 0] format_errors_clear_$bit {B1 B2}]
            wire_pin $cell A1 $next
            wire_pin $cell A2 $::clear_n
            wire_pin $cell Y  $gated
        }
        nand2 {
            set inverse [new_net format_errors_d_${bit}_n]
            set cell [take [lindex $cells 0] format_errors_clear_$bit]
            wire_pin $cell A $next
            wire_pin $cell B $::clear_n
            wire_pin $cell Y $inverse
            set cell [take [lindex $cells 1] format_errors_clear_${bit}_out]
            wire_pin $cell A $inverse
            wire_pin $cell Y $gated
        }
        aoi21 {
            set inverse [new_net format_errors_d_${bit}_n]
            set cell [take [lindex $cells 0] format_errors_clear_$bit B]
            wire_pin $cell A1 $next
            wire_pin $cell A2 $::clear_n
            wire_pin $cell Y  $inverse
            set cell [take [lindex $cells 1] format_errors_clear_${bit}_out]
            wire_pin $cell A $inverse
            wire_pin $cell Y $gated
        }
    }
    wire_pin $flop D $gated
}

clear_gate 0 ao22  {spare_18_mux2}
clear_gate 1 aoi21 {spare_18_aoi21 spare_18_inv4}
clear_gate 2 nand2 {spare_18_nand2 spare_18_inv1}
clear_gate 3 ao22  {spare_67_mux2}
clear_gate 4 nand2 {spare_67_nand2 spare_67_inv1}
clear_gate 5 ao22  {spare_58_mux2}
clear_gate 6 aoi21 {spare_31_aoi21 spare_31_inv4}
clear_gate 7 nand2 {spare_31_nand2 spare_31_inv1}

# ============================================================================
# Scan chains
# ============================================================================
# Each taken flop is spliced between two neighbouring flops of a chain of
# its own clock, and takes the scan enable of the flop after it. The
# synchronizer's stages follow each other, as in the design's own.
set chain_rows {}
set handle [open $base_chains]
gets $handle chain_header
while {[gets $handle line] >= 0} {
    if {$line ne ""} { lappend chain_rows [split $line "\t"] }
}
close $handle

proc splice {before after flops} {
    set previous [find_inst $before]
    set next     [find_inst $after]

    # Hold buffers may stand between the two, and the taken flops go in
    # after them
    set link [pin_net $next SI]
    set net $link
    for {set step 0} {$step < 8} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "[$net getName] has no driver" }
        if {$driver eq $previous} break
        if {![string match BUF* [[$driver getMaster] getName]]} {
            error "$before does not feed $after in the chain"
        }
        set net [pin_net $driver A]
    }
    if {$driver ne $previous} { error "$before does not feed $after in the chain" }
    set enable [pin_net $next SE]
    foreach name $flops {
        set flop [find_inst $name]
        wire_pin $flop SI $link
        wire_pin $flop SE $enable
        set link [pin_net $flop QN]
    }
    wire_pin $next SI $link

    # Chain map: the taken flops go in before the next flop
    set rows {}
    set found 0
    foreach row $::chain_rows {
        lassign $row chain position instance clock edge
        if {$instance eq $after} {
            set found 1
            foreach name $flops { lappend rows [list $chain - $name $clock H] }
        }
        lappend rows $row
    }
    if {!$found} { error "$after is not in the chain map" }
    set ::chain_rows $rows
}

splice {u_reg_block.rate_register[8].rate[6]$_SDFF_PP0_} {u_reg_block.rate_register[6].rate[6]$_SDFF_PP0_} \
    {spare_21_flop0}
splice {u_config_sync.units_completed[10]$_DFFE_PP_} {u_config_sync.units_completed[12]$_DFFE_PP_} \
    {spare_58_flop0 spare_58_flop1}
splice {u_config_sync.active_rates[18]$_DFF_P_} {u_config_sync.received_rates[76]$_DFF_P_} \
    {spare_21_flop1}

# ============================================================================
# Metal revision 1
# ============================================================================
# Bit 0 moves from its low strap to the spare high tie beside it. The
# strap stays placed, with its net left without loads.
set strap [find_inst {u_reg_block.g_metal_revision[0].u_strap.g_low.u_tie}]
set strap_net [pin_net $strap L]
set revision_bit [new_net metal_revision_0]
set tie [take spare_strap0_tiehi metal_revision_0]
wire_pin $tie H $revision_bit
foreach iterm [$strap_net getITerms] {
    if {[$iterm isInputSignal]} { wire_pin [$iterm getInst] [[$iterm getMTerm] getName] $revision_bit }
}

foreach object $kept { $object setDoNotTouch 1 }
foreach row $taken { [find_inst [lindex $row 0]] setDoNotTouch 1 }

# ============================================================================
# Routing
# ============================================================================
# Every touched net is routed again, on M2 and above, so that no layer up
# to M1 changes.
puts "change: [llength $taken] spare cells taken, [dict size $touched] nets to route"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0 \
    -output_drc $out_dir/route_drc.rpt

# ============================================================================
# Outputs
# ============================================================================
write_db $out_dir/route.odb

set handle [open $out_dir/spares_taken.tsv w]
puts $handle "instance\tmaster\tgroup\tfunction\ttied"
foreach row $taken { puts $handle [join $row "\t"] }
close $handle

# Positions are numbered again within each chain
set handle [open $out_dir/scan_chains.tsv w]
puts $handle $chain_header
set position -1
set current ""
foreach row $chain_rows {
    lassign $row chain position_old instance clock edge
    if {$chain ne $current} { set current $chain; set position -1 }
    incr position
    puts $handle [join [list $chain $position $instance $clock $edge] "\t"]
}
close $handle

set handle [open $out_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $handle $name }
close $handle
