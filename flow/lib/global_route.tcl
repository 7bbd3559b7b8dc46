# ===========================================================================
# global_route.tcl : global routing and repair on its parasitics
# ===========================================================================

source flow/lib/setup.tcl
source flow/lib/fp_util.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
load_design $build/4_cts.odb
set_layers
if {[info exists clock_min_routing_layer]} {
    set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
}
set_placement_padding -global -left 1 -right 1

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# A level may end with overflow that detailed routing is left to resolve
# (GRT_OPTIONS=-allow_congestion, with its reason in the Makefile).
set grt_options [expr {[info exists env(GRT_OPTIONS)] ? $env(GRT_OPTIONS) : ""}]
set grt_iterations 30
set incremental_options $grt_options
if {[info exists env(GRT_ITERATIONS)] && $env(GRT_ITERATIONS) ne ""} {
    set grt_iterations $env(GRT_ITERATIONS)
    lappend incremental_options -congestion_iterations $grt_iterations
}
# The clock nets' non-default rules can go as well (GRT_CLOCK_RULES=default),
# since the router otherwise restarts its rounds each time it drops one.
if {[info exists env(GRT_CLOCK_RULES)] && $env(GRT_CLOCK_RULES) eq "default"} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
}
pin_access
# A route after edits in the same session leaves the estimator with nets
# marked invalid, and the next repair stops on them (EST-0104); the
# placement estimate clears that state before the route's own.
proc route_all {} {
    global grt_iterations grt_options build
    global_route -congestion_iterations $grt_iterations -verbose {*}$grt_options \
        -congestion_report_file $build/reports/5_1_grt.congestion.rpt
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}
route_all

# ---------------------------------------------------------------------------
# Repair on the global route
# ---------------------------------------------------------------------------
# With the route's own parasitics, each net that repair changes is routed
# again at once. On a level left with overflow every such route runs the
# congestion rounds again (16 minutes without progress on the top), so that
# such a level either skips this repair (GRT_REPAIR=none) or repairs on the
# route's parasitics read back as SPEF (GRT_REPAIR=spef). There the
# estimator works from placement, so only the nets that repair changes take
# the placement estimate, and those nets alone are routed again, in one
# incremental route at the end. Every cell that was there before stays in
# place, so that the other nets keep their routes: three whole routes of
# the top moved its long clock chains by up to 120 ps against each other.
# In that mode the level's clock balance script, if it names one, runs
# first, in an incremental route of its own.
set grt_repair [expr {[info exists env(GRT_REPAIR)] ? $env(GRT_REPAIR) : ""}]
proc hold_margins {} {
    global hold_extra_margin
    if {[info exists hold_extra_margin]} {
        foreach {pattern extra} $hold_extra_margin {
            set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] \
                [get_pins -hierarchical $pattern]
        }
    }
}
proc route_parasitics_fixed {} {
    global build corners
    set base $build/5_1_grt.route
    estimate_parasitics -global_routing -spef_file $base.spef
    estimate_parasitics -placement
    # One file a corner, named after the corner
    foreach corner $corners {
        set spef ${base}_$corner.spef
        if {![file exists $spef]} {
            utl::error FLW 191 "no route parasitics for $corner: [glob -nocomplain ${base}*]"
        }
        read_spef -corner $corner $spef
        file delete $spef
    }
}
# Cells by name and master, before an edit
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
# Only new and resized cells are legalized; the others are locked meanwhile.
proc legalize_new_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
proc route_changed {report} {
    global incremental_options build
    global_route -end_incremental {*}$incremental_options \
        -congestion_report_file $build/reports/5_1_grt.congestion_$report.rpt
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}
if {$grt_repair eq "spef"} {
    if {[info exists grt_balance_script]} {
        set before [cell_masters]
        global_route -start_incremental
        source $grt_balance_script
        legalize_new_cells $before
        route_changed balance
        clock_offset
    }
    route_parasitics_fixed
    set before [cell_masters]
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    hold_margins
    # Inside the incremental route a removed buffer's net is destroyed
    # under the router, which crashed (dbNet::destroy from UnbufferMove).
    repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -verbose \
        -skip_buffer_removal
    # GRT_HOLD_MARGIN, where the level sets one, replaces the margin after
    # the tree.
    repair_timing -hold -verbose -hold_margin \
        [expr {[info exists env(GRT_HOLD_MARGIN)] && $env(GRT_HOLD_MARGIN) ne "" ? $env(GRT_HOLD_MARGIN) : $hold_margin}]
    legalize_new_cells $before
    route_changed repair
    if {[info procs clock_report] ne ""} {
        clock_report
    }
} elseif {$grt_repair ne "none"} {
    # Electrical repair
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$incremental_options \
        -congestion_report_file $build/reports/5_1_grt.congestion_design.rpt
    estimate_parasitics -global_routing

    # Setup and hold repair, with the extra hold margin of the listed clock
    # pins as after the tree
    hold_margins
    repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$incremental_options \
        -congestion_report_file $build/reports/5_1_grt.congestion_timing.rpt
    estimate_parasitics -global_routing
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The kit's LEF carries no antenna rules and no diode cell, so there is
# nothing is repaired and the check must stay clean.
set antennas [check_antennas -report_file $build/reports/5_1_grt.antenna.rpt]
if {$antennas > 0} {
    utl::error FLW 190 "$antennas antenna violations after global route"
}

check_placement -verbose
global_connect
write_stage 5_1_grt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_stage 5_1_grt 1
report_paths 5_1_grt
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/5_1_grt.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_1_grt.slew.rpt

set file [open $build/reports/5_1_grt.corners.rpt w]
set hold_area 0.0
set hold_cells [insts_named hold*]
foreach inst $hold_cells {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts $file [format "hold buffers %d, %.1f um2" [llength $hold_cells] $hold_area]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        puts $file [format "%-5s %-6s wns %8.1f ps  tns %10.1f ps" $corner $check \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
close $file
puts [exec cat $build/reports/5_1_grt.corners.rpt]
