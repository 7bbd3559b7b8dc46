# ===========================================================================
# setup.tcl : views, corners and parasitics for an OpenROAD stage
# ===========================================================================

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

set level   $::env(LEVEL)
set top     $::env(TOP)
set build   $::env(BUILD)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------
suppress_message STA 1212
suppress_message ORD 2056
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs $corner] [list [driver_lib $corner]] [macro_libs $corner]] {
        read_liberty -corner $corner $lib
    }
}

# ---------------------------------------------------------------------------
# Design, constraints and parasitics
# ---------------------------------------------------------------------------
proc load_design {source {sdc ""}} {
    global env top platform_dir dont_use_cells
    if {$sdc eq ""} {
        set sdc $env(SDC)
    }
    if {[file extension $source] eq ".odb"} {
        read_db $source
    } else {
        read_verilog $source
        link_design $top
    }
    read_sdc $sdc
    set_dont_use $dont_use_cells

    # A fanout bound for repair, where the level sets one. The SDC sets
    # none, so sign-off does not judge it.
    global max_fanout
    if {[info exists max_fanout]} {
        set_max_fanout $max_fanout [current_design]
    }

    # A free scan_en switches only in shift mode, whose 10 ns period bounds
    # its setup; repair would otherwise size its tree for one core cycle.
    # That is ten core cycles and two ring cycles.
    if {[info exists env(SALU_SCAN_FREE)] && $env(SALU_SCAN_FREE)
        && [llength [get_ports -quiet scan_en]]} {
        set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
        set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]
        if {[llength [get_clocks -quiet ring_clk]]} {
            set_multicycle_path -setup 2 -end -from [get_ports scan_en] -to [get_clocks ring_clk]
            set_multicycle_path -hold 1 -end -from [get_ports scan_en] -to [get_clocks ring_clk]
        }
    }

    # M8 and M9 have no resistance in the platform, which stops the drop analysis.
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
    set_wire_rc -clock -layer M5
}

proc set_layers {} {
    global min_routing_layer max_routing_layer layer_adjustment
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_routing_layer-$max_routing_layer
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb
}
