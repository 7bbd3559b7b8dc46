# ===========================================================================
# setup.tcl : stage top settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The slice enters as the abstract and timing models of its placed layout,
# from the A0 build unless SLICE_BUILD names another, such as B0's.
set slice_build [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "build/salu_row"}]
set slice_views $slice_build/views
set macro_lefs  [list $slice_views/salu_row.lef]
proc macro_libs {corner} {
    global slice_views
    return [list $slice_views/salu_row_$corner.lib]
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Strips and channels are multiples of 0.432 um across and 2.16 um up, so
# every slice, mirrored or not, keeps its pins on the top's tracks.
set slice_master      salu_row
# At 19.44 um the north strip was packed to 83% by its registers, the hash
# unit and the collector, and spilled 60 um down the middle channel.
set north_strip       30.24
set south_strip       4.32
set side_strip        8.208
set column_channel    11.664
set row_channel       10.8
set core_margin       0.54
set slice_halo        0.5
set min_routing_layer M2
set max_routing_layer M7

# Slices by column, north row first
set slice_columns {
    {u_row0 u_row2}
    {u_row1 u_row3}
    {u_row4 u_row6}
    {u_row5 u_row7}
}

# Cells kept in place by instance name
set passthru_west_cells {u_passthru.pt_west_* u_passthru.u_west_gate.*}
set passthru_east_cells {pt_out_*_reg u_passthru.pt_east_* u_passthru.u_east_gate.*}
set min4_cells          {{u_min4_a.*} {u_min4_b.*}}
set north_registers     {u_hash.* u_ingress.* sample_key* u_collect.* key_mask* index_sel* out_*_reg}

# The input, CRC and result registers are held in the north strip during
# global placement, so that the hash logic between them stays there too.
# The long nets get their planned repeaters first.
# Without that the placer pulls the CRC registers down to the slices' pins
# and stretches the hash cycle over 130 um.
source flow/salu/repeaters.tcl
set repeater_nets {u_passthru.pt_west_data* u_passthru.pt_east_load}
set repeater_cell     BUFx4f_ASAP7_75t_L
set repeater_inverter INVx4_ASAP7_75t_L

# The hash unit's registers are put in order across the middle of the strip
# before the anchoring packs them into rows: the sample and mask registers of
# each key bit side by side, key bits 0 to 127 west of the CRC and select
# registers and bits 128 to 255 east of them. Each CRC bit is the parity of
# about half the masked key bits, so its tree spans every key register, and
# the hash cycle's wires are as long as the key registers are spread. Left
# at the first placement's x, the key registers spread over 430 um of the
# strip (the sample registers were not anchored at all), the hash gates with
# them, and the cycle missed by 224 ps at placement with ideal clocks (run
# of commit e495db5); its copies were 45 ps short where the first placement
# happened to keep them together.
set hash_width 160.0

proc order_hash_registers {} {
    global hash_width
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [expr {([um [$core xMin]] + [um [$core xMax]] - $hash_width) / 2}]
    set names {}
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend names "sample_key\\\[$bit\\\]_reg" "key_mask\\\[$bit\\\]_reg"
    }
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend names "u_hash.crc_value\\\[$bit\\\]_reg"
    }
    for {set row 0} {$row < 8} {incr row} {
        for {set bit 0} {$bit < 4} {incr bit} {
            lappend names "u_hash.g_row\\\[$row\\\].select\\\[$bit\\\]_reg"
        }
    }
    for {set bit 128} {$bit < 256} {incr bit} {
        lappend names "sample_key\\\[$bit\\\]_reg" "key_mask\\\[$bit\\\]_reg"
    }
    set step [expr {$hash_width / [llength $names]}]
    set index 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 146 "no hash register $name"
        }
        set y [lindex [$inst getLocation] 1]
        $inst setLocation [dbu [expr {$x0 + $index * $step}]] $y
        incr index
    }
    utl::info FLW 147 [format "%d hash registers ordered over %.2f to %.2f um" \
        $index $x0 [expr {$x0 + $hash_width}]]
}

proc anchors {} {
    global north_registers slice_halo
    anchor_passthru
    plan_repeaters
    order_hash_registers
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set slices_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set slices_top [expr {max($slices_top, [[$inst getBBox] yMax])}]
        }
    }
    return [list $north_registers [list [um [$core xMin]] [expr {[um $slices_top] + $slice_halo}] \
        [um [$core xMax]] [um [$core yMax]]]]
}

# Port buffers that join each region
set region_ports {
    passthru_west {pt_in_ ring_in_ ring_rst_n}
    passthru_east {pt_out_ ring_out_}
    scan_ports    {scan_}
}

# Pins by edge
set pin_layers_horizontal {M4 M6}
# North and south pins stay off M5. The grid's M5 straps are not on the M5
# track grid, and pins on the next track stood 12 nm from them, under the
# 24 nm of M5.S.1.
set pin_layers_vertical   {M7}
set pins_middle {in_ rst_n}
set pins_north  {out_}
set pins_west  {pt_in_ ring_in_ ring_clk ring_rst_n}
set pins_east  {pt_out_ ring_out_}
set pins_south {scan_}
set port_buffer BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set pdn_pin_layer          ""
set pdn_strap_width        0.312
set pdn_strap_pitch        4.32
set pdn_strap_offset       1.08
# A via stack from M5 to M8 leaves M6 and M7 pads as tall as the M8 strap
# is wide, and M6 may be at most 640 nm tall (M6.W.2), so M8 takes
# straps of 544 nm at a third of the pitch that 1.6 um straps had.
set pdn_mesh_width         {M8 0.544 M9 1.6}
set pdn_mesh_pitch         {M8 3.2 M9 8.0}
set pdn_mesh_offset        {M8 2.0 M9 1.2}
set pdn_macro_masters      [list $slice_master]
set pdn_macro_connect      {M5 M8}
# One cut a level at each crossing of a slice pin and an M8 strap gives
# about 240 cuts a level for each slice and rail, and leaves M6 and M7 open
# for the nets that cross the slices.
set pdn_macro_connect_args {-cut_pitch 0.078 -max_rows 1 -max_columns 1}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density     0.55

# Routability mode inflated the cells at the channel crossings until the
# placer diverged; the channels are judged at global routing instead.
set place_options     {}
set setup_margin      0

# Conservative-update loop, candidate to minimum through salu_min4
set path_reports {
    cm_loop {-to [get_pins u_row*/cm_min*] -group_path_count 4}
}
# Over the slices M6 is the only horizontal layer, and global routing
# starts it at 58% of its tracks (M7, of the same pitch, at 100%). With 0.3
# taken off it as well, two rounds left 90,068 of overflow, nearly all on
# M6 within 25 um of the central channel; with M6 whole and M7 at 0.1,
# 6,208, of which 1,700 in the channel itself, where M4 gets 0.2.
set layer_adjustment  {M2 0.5 M3 0.3 M4 0.2 M5 0.3 M6 0.0 M7 0.1}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set clock_trunk_buffer   BUFx16f_ASAP7_75t_L
set clock_root_buffer    BUFx24_ASAP7_75t_L
# Steps of 80 um on the router's choice of layers gave 117 to 146 ps of
# transition at the next buffer at SS, against the clock limit of 60 ps.
# Kept to M6 and M7, a step of 80 um has about 1 kOhm and 14 fF of wire.
set clock_trunk_step     80.0
set clock_bin_size       50.0
set clock_tree_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_tree_options   {-sink_clustering_enable -sink_clustering_max_diameter 25 -sink_clustering_size 15 -distance_between_buffers 50 -repair_clock_nets}
set clock_delay_buffer   BUFx2_ASAP7_75t_L
set clock_gate_reach     25.0
set clock_spine_reach    120.0
set clock_gate_span      60.0
set clock_wire_layer     M6
set clock_tap_sinks      40
set clock_balance_margin 5.0

# Clock pin to mean register of the slice at SS in ps, from the stock tree of
# the placed slice. Read from the slice's view once that has its tree.
set slice_insertion      222

# ---------------------------------------------------------------------------
# Repair after the tree
# ---------------------------------------------------------------------------
# Data nets are repaired to 90 ps against the A0 limit of 100 ps. A repair
# to the B0 limit of 75 ps added 3,881 buffers after the tree and cost 200 ps
# of setup, so the B0 limit is left to the planned drivers of the long nets.
# Hold keeps the 5 ps that B0 adds to the uncertainty.
set slew_margin       10
set cts_setup_margin  10
set hold_margin       5

# The delay cells are barred by the platform's *xp* pattern. Freed for hold
# repair alone, they gave 1,960 hold cells (198 um2) where BUFx2 took 5,635
# (411 um2), because the input ports miss hold by 60 to 85 ps.
set hold_delay_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
set grt_setup_margin  5
# The trunk and spine nets (every clock net above the leaves) route on M6
# and M7 only, where the slices leave the whole width free.
set clock_min_routing_layer M6
# Clock balance on the first route's parasitics (GRT_REPAIR=reroute)
set grt_balance_script flow/salu/balance.tcl

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------
set macro_gds         [list $slice_build/6_final.gds]
set gds_allow_empty   fakeram_256x64
