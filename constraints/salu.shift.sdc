# ===========================================================================
# salu.shift.sdc : stage top constraints, scan shift
# ===========================================================================

set revision_file [file join [file dirname [info script]] revision.tcl]
if {![file exists $revision_file]} {
    # The flow may read a copy of this file from the build folder
    set revision_file constraints/revision.tcl
}
source $revision_file

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# Both clocks shift at 100 MHz and stay asynchronous to each other.
set core_period 10000
set ring_period 10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk ring_clk}]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift mode holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers, loads, derates and limits
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs sit inside the slices and appear only in flat timing. Their view
# is typical only, so their delays carry twice the derate there.
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams]} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late  1.10 -cell_delay $srams
}

set_max_transition $data_transition [current_design]
set_max_transition -clock_path $clock_transition [get_clocks {clk ring_clk}]

# ---------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ---------------------------------------------------------------------------
# Every port takes 40% of the shift period outside.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Match unit, north edge
set requests [get_ports {rst_n in_*}]
set_input_delay  {*}$core_outside -max 4000 $requests
set_input_delay  {*}$core_outside -min 0    $requests
set_output_delay {*}$core_outside -max 4000 [get_ports out_*]
set_output_delay {*}$core_outside -min 0    [get_ports out_*]

# Pass-through bus, west and east edges
set_input_delay  {*}$core_outside -max 4000 [get_ports pt_in_*]
set_input_delay  {*}$core_outside -min 0    [get_ports pt_in_*]
set_output_delay {*}$core_outside -max 4000 [get_ports pt_out_*]
set_output_delay {*}$core_outside -min 0    [get_ports pt_out_*]

# Register ring, west and east edges
set ring_inputs [get_ports {ring_rst_n ring_in_*}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

# Scan, south edge: chains 0 to 8 on clk, chain 9 on ring_clk
set core_chains {0 1 2 3 4 5 6 7 8}
set core_scan_inputs  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs

set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[9]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[9]}]

# ---------------------------------------------------------------------------
# Crossings between ring_clk and clk
# ---------------------------------------------------------------------------
# Flops of the flat netlist by name. A name that matches nothing stops the
# read, because an exception with an empty list would cover every path.
proc flops {patterns} {
    foreach pattern $patterns {
        if {![llength [get_cells -quiet $pattern]]} {
            error "no cell matches $pattern"
        }
    }
    return [get_cells $patterns]
}

set ring_request      [flops ring_request_reg]
set request_first     [flops u_config.u_sync_request.sync_first_reg]
set core_acknowledge  [flops core_acknowledge_reg]
set acknowledge_first [flops u_ring_stop.u_sync_acknowledge.sync_first_reg]
set core_reset_flag   [flops core_reset_flag_reg]
set core_reset_first  [flops u_ring_stop.u_sync_core_reset.sync_first_reg]
set ring_held         [flops {ring_hold_addr*_reg ring_hold_wdata*_reg ring_hold_write_reg}]
set core_captured     [flops {u_config.access_target*_reg cfg_addr*_reg cfg_write_reg cfg_wdata*_reg}]
set core_held         [flops {core_hold_rdata*_reg core_hold_failed_reg}]
set ring_captured     [flops {u_ring_stop.last_rdata*_reg u_ring_stop.access_done_reg u_ring_stop.access_failed_reg}]

# The request is sampled by a two-flop synchronizer in clk, so its first
# stage only has to settle within one core period.
set_max_delay $core_period -ignore_clock_latency -from $ring_request -to $request_first
set_false_path -hold -from $ring_request -to $request_first

# The acknowledge is sampled by a two-flop synchronizer in ring_clk, so its
# first stage only has to settle within one ring period.
set_max_delay $ring_period -ignore_clock_latency -from $core_acknowledge -to $acknowledge_first
set_false_path -hold -from $core_acknowledge -to $acknowledge_first

# The core-in-reset flag is sampled by a two-flop synchronizer in ring_clk,
# so its first stage only has to settle within one ring period.
set_max_delay $ring_period -ignore_clock_latency -from $core_reset_flag -to $core_reset_first
set_false_path -hold -from $core_reset_flag -to $core_reset_first

# Address, write flag and write data stay still while the request is high,
# and clk captures them two or more cycles after the synchronized request
# rises. One core period bounds the skew between the bits.
set_max_delay $core_period -ignore_clock_latency -from $ring_held -to $core_captured
set_false_path -hold -from $ring_held -to $core_captured

# Read data and outcome stay still while the acknowledge is high, and
# ring_clk captures them two or more cycles after the synchronized
# acknowledge rises. One ring period bounds the skew between the bits.
set_max_delay $ring_period -ignore_clock_latency -from $core_held -to $ring_captured
set_false_path -hold -from $core_held -to $ring_captured
