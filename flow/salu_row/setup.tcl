# ===========================================================================
# setup.tcl : row slice settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
set macro_lefs [list $sram_lef]
proc macro_libs {corner} {
    global sram_lib
    return [list $sram_lib]
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set core_utilization      0.54
set sram_master           fakeram_256x64
set sram_pair_gap         8.0
set sram_halo             1.0
set min_routing_layer     M2
set max_routing_layer     M5
set pin_layers_horizontal M4
set pin_layers_vertical   {M3 M5}
set port_buffer           BUFx4_ASAP7_75t_L
set region_ports          {}
proc anchors {} {
    return {}
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# The M5 straps are the slice's supply pins and cross the SRAMs' M4 rails.
set pdn_pin_layer          M5
set pdn_strap_width        0.312
set pdn_strap_pitch        4.32
set pdn_strap_offset       1.08
set pdn_macro_masters      [list $sram_master]
set pdn_macro_connect      {M4 M5}
set pdn_macro_connect_args {}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density     0.62
set place_options     {-routability_driven}
set setup_margin      20
set layer_adjustment  {M2 0.5 M3 0.3 M4 0.3 M5 0.3}

# Conservative-update loop, both halves
set path_reports {
    cm_min  {-from [get_ports cm_min*]}
    cm_cand {-to [get_ports cm_cand*]}
}
