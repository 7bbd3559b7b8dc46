# ===========================================================================
# floorplan.tcl : netlist to floorplan with scan flops and grid
# ===========================================================================

source flow/lib/setup.tcl
source flow/lib/fp_util.tcl

load_design $build/1_synth.v

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
source flow/lib/scan.tcl

# ---------------------------------------------------------------------------
# Level floorplan
# ---------------------------------------------------------------------------
source flow/$level/floorplan.tcl

# ---------------------------------------------------------------------------
# Ties
# ---------------------------------------------------------------------------
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
}
global_connect
set_layers
write_stage 2_floorplan

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
source flow/lib/report.tcl
report_stage 2_floorplan
