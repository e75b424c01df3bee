# -----------------------------------------------------------------------------
# func_release_1_4.sdc : functional constraints that built release 1.4
# -----------------------------------------------------------------------------
# Times in ps, loads in fF.
#
# Synthesis, the flow and its closing and Vt recovery stages read this copy,
# so that the delivered layout of release 1.4 is rebuilt exactly. Sign-off,
# the hand-off views and the own timing checks read func.sdc. This copy
# leaves the reg_clk reset synchronizer out of the crossing patterns below,
# so the one path from it into the status reset synchronizer was built as a
# synchronous reg_clk to clk path. func.sdc bounds it as a crossing, and the
# delivered layout meets that bound.

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk     -period 833   [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# Mode
# =============================================================================
# Functional mode: scan muxes select functional data, clock gates follow
# their enables and the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# =============================================================================
# Boundary electrical
# =============================================================================
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# =============================================================================
# On-chip variation
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they get twice the margin
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# =============================================================================
# Port budgets
# =============================================================================
# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# West edge, cost input
set west_inputs  [get_ports {cin_valid cin_data[*]}]
set west_outputs [get_ports cin_ready]
set_input_delay  {*}$core_clock -max 400 $west_inputs
set_input_delay  {*}$core_clock -min 0   $west_inputs
set_output_delay {*}$core_clock -max 400 $west_outputs
set_output_delay {*}$core_clock -min 0   $west_outputs

# East edge, tree and chroma output
set east_inputs  [get_ports {tree_ready chroma_ready}]
set east_outputs [get_ports {tree_valid tree_data[*] chroma_valid chroma_data[*]}]
set_input_delay  {*}$core_clock -max 500 $east_inputs
set_input_delay  {*}$core_clock -min 0   $east_inputs
set_output_delay {*}$core_clock -max 500 $east_outputs
set_output_delay {*}$core_clock -min 0   $east_outputs

# South edge, register port
set south_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set south_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_clock -max 5000 $south_inputs
set_input_delay  {*}$register_clock -min 0    $south_inputs
set_output_delay {*}$register_clock -max 5000 $south_outputs
set_output_delay {*}$register_clock -min 0    $south_outputs

# South edge, scan. The ports carry no data in this mode but reach
# registers of both clocks, so each takes a plain bound of the shift-mode
# budget in place of a clock, and no hold check.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 5000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 5000 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# =============================================================================
# Resets
# =============================================================================
# rst_n and reg_rst_n are asynchronous inputs into two-flop synchronizers.
# The wire to the first stage is bounded by one clk period, and hold does not
# apply to an asynchronous input. The bound names the first stages only: the
# scan bypass behind them is off in this mode (scan_mode is 0), and a bound
# from the ports alone would also cover the bypass into every register, which
# synthesis, blind to the case analysis, then tries to meet.
set reset_first_stages {}
foreach cell [all_registers -cells] {
    if {[string match {u_*reset_sync[./]first_stage*} [get_full_name $cell]]} {
        lappend reset_first_stages $cell
    }
}
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] -to $reset_first_stages
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# =============================================================================
# Configuration and status crossing
# =============================================================================
# clk and reg_clk are asynchronous. Configuration and status cross as held
# data under a request/acknowledge handshake through two-flop synchronizers.
# Each crossing path is bounded by one clk period, so the held data settles
# before the synchronized request samples it, and hold is not checked across.
proc crossing_registers {clock patterns} {
    set found {}
    foreach cell [all_registers -cells -clock $clock] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}
set register_side [crossing_registers reg_clk {u_reg_block[./]* u_config_sync[./]*}]
set core_side     [crossing_registers clk {u_config_sync[./]*}]

# Configuration and handshake request, reg_clk to clk
set_max_delay 833 -ignore_clock_latency -from $register_side -to $core_side
set_false_path -hold -from $register_side -to $core_side
# Status and handshake acknowledge, clk to reg_clk
set_max_delay 833 -ignore_clock_latency -from $core_side -to $register_side
set_false_path -hold -from $core_side -to $register_side
