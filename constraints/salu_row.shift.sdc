# ===========================================================================
# salu_row.shift.sdc : row slice constraints, scan shift
# ===========================================================================

set revision_file [file join [file dirname [info script]] revision.tcl]
if {![file exists $revision_file]} {
    # The flow may read a copy of this file from the build folder
    set revision_file constraints/revision.tcl
}
source $revision_file

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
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

# The SRAM has a typical view only, so its delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set_max_transition $data_transition [current_design]
set_max_transition -clock_path $clock_transition [get_clocks clk]

# ---------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ---------------------------------------------------------------------------
# Every port takes 40% of the shift period outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0    $inputs

set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
