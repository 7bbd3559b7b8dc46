# ===========================================================================
# global_place.tcl : port buffers, pins and global placement
# ===========================================================================

source flow/lib/setup.tcl
source flow/lib/fp_util.tcl
load_design $build/2_floorplan.odb
set_layers

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach {group_name prefixes} $region_ports {
    add_port_buffers $group_name $prefixes
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 4 -min_distance_in_tracks -corner_avoidance 1.0

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
set anchored {}
foreach {patterns box} [anchors] {
    set anchored [concat $anchored [anchor_registers $patterns {*}$box]]
}
global_placement -density $place_density -timing_driven {*}$place_options \
    -pad_left 1 -pad_right 1
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement
write_stage 3_1_global

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
source flow/lib/report.tcl
report_stage 3_1_global 1
