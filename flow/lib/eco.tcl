# ===========================================================================
# eco.tcl : hold and transition repair on the routed database
# ===========================================================================

source flow/lib/setup.tcl
source flow/lib/fp_util.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
load_design $build/5_2_route.odb
set_layers
if {[info exists clock_min_routing_layer]} {
    set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
}

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------
proc read_extracted {name} {
    global build corners rcx_rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    set spef $build/$name.spef
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

proc eco_summary {file_name} {
    global build corners
    set file [open $build/reports/$file_name w]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            puts $file [format "%-5s %-6s wns %8.1f ps  tns %10.1f ps" $corner $check \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    puts $file "slew violations [sta::max_slew_violation_count]"
    close $file
    puts [exec cat $build/reports/$file_name]
}

read_extracted 5_3_eco.before
eco_summary 5_3_eco.before.rpt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Cells as routed, by name, so that new, resized and moved cells can be told
# apart after the repair.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold is repaired with 4 ps more margin than at global routing, because
# sign-off read up to 3.6 ps less hold than the flow's own extraction.
set eco_hold_margin [expr {$hold_margin + 4}]
if {[info exists hold_extra_margin]} {
    foreach {pattern extra} $hold_extra_margin {
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] \
            [get_pins -hierarchical $pattern]
    }
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Only new and resized cells are legalized, the rest stay where they were
# routed.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# Every net of a new, resized or moved cell loses its detailed wires.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr changed
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 210 "ECO: $changed cells added, resized, moved or removed, [dict size $touched] nets rerouted"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route of the touched nets
# ---------------------------------------------------------------------------
if {$changed > 0} {
    detailed_route -droute_end_iter 64 -verbose 1 \
        -output_drc $build/reports/5_3_eco.drc.rpt \
        -output_maze $build/logs/5_3_eco.maze.log
    set file [open $build/reports/5_3_eco.drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
    close $file
} else {
    set violations 0
}
set antennas [check_antennas -report_file $build/reports/5_3_eco.antenna.rpt]
set routed [design_is_routed]
utl::info FLW 211 "ECO route: $violations violations, $antennas antenna violations, routed $routed"
if {$violations > 0 || $antennas > 0 || !$routed} {
    write_db $build/5_3_eco-failed.odb
    utl::error FLW 212 "ECO route not clean, see $build/reports/5_3_eco.drc.rpt"
}
check_placement -verbose
global_connect
write_stage 5_3_eco

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
read_extracted 5_3_eco.after
eco_summary 5_3_eco.after.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/5_3_eco.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_3_eco.slew.rpt
