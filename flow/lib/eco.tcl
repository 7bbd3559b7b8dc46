# ===========================================================================
# eco.tcl : transition and hold repair on a routed database
# ===========================================================================

source flow/lib/setup.tcl
source flow/lib/fp_util.tcl
source flow/lib/report.tcl
source flow/$level/eco.tcl
set ::clock_tree_built 1

# A later revision starts from the finished layout of the one before
# (ECO_SOURCE), the chain from the detailed route.
set source [expr {[info exists env(ECO_SOURCE)] ? $env(ECO_SOURCE) : "$build/5_2_route.odb"}]
load_design $source
set_layers
if {[info exists clock_min_routing_layer]} {
    set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
# Extraction rewrites the wires that it reads and drops the router's
# patches, after which the detailed router finds violations everywhere.
# The database as found is therefore extracted in a session of its own,
# and the repaired one only after it has been written.
proc read_spef_corners {spef} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

set spef $build/5_3_eco.before.spef
set openroad [expr {[info exists env(OPENROAD)] ? $env(OPENROAD) : "openroad"}]
exec $openroad -no_init -no_splash -threads [thread_count] -exit << [join [list \
    "source flow/lib/setup.tcl" \
    "set ::clock_tree_built 1" \
    "load_design $source" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file \$rcx_rules" \
    "write_spef $spef"] "\n"] >& $build/logs/5_3_eco.before.log
read_spef_corners $spef
file delete $spef

# Slack in ps and transition violations, by corner
proc timing_figures {} {
    global corners
    set figures [dict create]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            dict set figures $corner $check [list \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
        sta::redirect_string_begin
        report_check_types -max_slew -violators -scenes $corner
        set violators [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
        sta::redirect_string_begin
        report_check_types -max_slew -scenes $corner
        set worst [sta::redirect_string_end]
        if {![regexp -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$} $worst \
                -> pin limit slew slack]} {
            utl::error FLW 213 "no transition check at $corner"
        }
        dict set figures $corner transition [list $violators $slew $slack $pin]
    }
    return $figures
}

set before_figures [timing_figures]

# ---------------------------------------------------------------------------
# Cells as found
# ---------------------------------------------------------------------------
# Master, place and nets of every cell but the fillers, so that added,
# resized, moved and rewired cells can be told apart after each step.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] \
            [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

set found [cell_states]
set standard_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        incr standard_cells
    }
}

# Frozen cells and outline
# Registers, macros and the cells that drive clock nets keep name, master
# and place. They cannot be set dont_touch, because the resizer then buffers
# none of their input pins, so a frozen cell that repair resizes gets its
# master back at once.
set frozen [dict create]
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    dict set frozen [$inst getName] [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set frozen [$inst getName] [$master getName]
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set frozen [$inst getName] [$master getName]
        }
    }
}
proc restore_frozen {} {
    global frozen
    set block [ord::get_db_block]
    set restored 0
    dict for {name master} $frozen {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr restored
        }
    }
    if {$restored} {
        utl::warn FLW 224 "$restored frozen cells resized by repair, their masters restored"
    }
}
proc corners_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
proc frozen_state {} {
    global frozen
    set block [ord::get_db_block]
    set state [list [corners_of [$block getDieArea]] [corners_of [$block getCoreArea]]]
    foreach name [lsort [dict keys $frozen]] {
        set inst [$block findInst $name]
        lappend state $name [expr {$inst eq "NULL" ? "" :
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
    }
    foreach bterm [$block getBTerms] {
        lappend state [$bterm getName] [corners_of [$bterm getBBox]]
    }
    return $state
}
set frozen_before [frozen_state]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
global_route -start_incremental

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
restore_frozen

# A level that sets eco_setup_repair repairs setup on the extracted wires
# as well, before hold: the repair on the global route's parasitics
# estimates the nets that it changes from placement, and its buffers are
# legalized around the cells in place.
if {[info exists eco_setup_repair] && $eco_setup_repair} {
    repair_timing -setup -setup_margin $eco_setup_repair_margin -repair_tns 100 -verbose \
        -skip_buffer_removal -skip_gate_cloning
    restore_frozen
}
set designed [cell_states]

if {[info exists hold_extra_margin]} {
    foreach {pattern extra} $hold_extra_margin {
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] \
            [get_pins -hierarchical $pattern]
    }
}
if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -verbose
restore_frozen

# ---------------------------------------------------------------------------
# Legalization of the new and resized cells
# ---------------------------------------------------------------------------
set resized {}
set removed {}
dict for {name state} $found {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[[$inst getMaster] getName] ne [lindex $state 0]} {
        lappend resized $name
    }
}
set edited [expr {[cell_states] ne $found}]
if {$edited} {
    remove_fillers
    set_placement_padding -global -left 1 -right 1
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $found $name] && [lsearch -exact $resized $name] < 0
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------
set placed [cell_states]
set repair_buffers {}
set hold_buffers   {}
dict for {name state} $placed {
    if {[dict exists $found $name]} {
        continue
    } elseif {[dict exists $designed $name]} {
        lappend repair_buffers $name
    } else {
        lappend hold_buffers $name
    }
}
set moved   {}
set rewired {}
dict for {name state} $found {
    if {![dict exists $placed $name] || [lsearch -exact $resized $name] >= 0} {
        continue
    }
    lassign $state master location orient nets
    lassign [dict get $placed $name] new_master new_location new_orient new_nets
    if {$location ne $new_location || $orient ne $new_orient} {
        lappend moved $name
    } elseif {$nets ne $new_nets} {
        lappend rewired $name
    }
}
set changed [expr {[llength $repair_buffers] + [llength $hold_buffers] + [llength $resized]
    + [llength $moved] + [llength $removed]}]
set changed_pct [expr {100.0 * $changed / max($standard_cells, 1)}]
utl::info FLW 214 [format "ECO: %d repair buffers, %d hold buffers, %d resized, %d moved, %d removed, %d rewired (%.2f%% of %d cells)" \
    [llength $repair_buffers] [llength $hold_buffers] [llength $resized] [llength $moved] \
    [llength $removed] [llength $rewired] $changed_pct $standard_cells]
if {$changed_pct > $eco_change_limit} {
    utl::error FLW 215 [format "ECO changes %.2f%% of the cells, over the limit of %.1f%%" \
        $changed_pct $eco_change_limit]
}
if {[frozen_state] ne $frozen_before} {
    utl::error FLW 216 "a register, macro, clock cell, pin or the outline changed"
}

# ---------------------------------------------------------------------------
# Incremental global route
# ---------------------------------------------------------------------------
# Every net of a new, resized, moved or removed cell loses its detailed
# wires, and of a rewired cell the nets that it gained or lost.
set touched [dict create]
foreach name [concat $repair_buffers $hold_buffers $resized $moved] {
    foreach net_name [lindex [dict get $placed $name] 3] {
        dict set touched $net_name 1
    }
}
foreach name $rewired {
    foreach old_net [lindex [dict get $found $name] 3] new_net [lindex [dict get $placed $name] 3] {
        if {$old_net ne $new_net} {
            dict set touched $old_net 1
            dict set touched $new_net 1
        }
    }
}
foreach name $removed {
    foreach net_name [lindex [dict get $found $name] 3] {
        dict set touched $net_name 1
    }
}
proc destroy_wires {names} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$name eq "" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}
set rerouted [destroy_wires [dict keys $touched]]
utl::info FLW 217 "ECO: wires of $rerouted nets destroyed, [dict size $touched] nets touched"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route of the touched nets
# ---------------------------------------------------------------------------
# A routed block can stop in pin access (DRT-1231) on pins of nets that
# were not touched. Those nets lose their wires as well, and the route
# runs again.
proc route_touched {} {
    global build
    set log $build/logs/5_3_eco.droute.log
    for {set round 1} {$round <= 3} {incr round} {
        file delete $log
        set route [list detailed_route -droute_end_iter 64 -verbose 1 \
            -output_drc $build/reports/5_3_eco.drc.rpt \
            -output_maze $build/logs/5_3_eco.maze.log]
        if {![catch {tee -file $log $route} message]} {
            return
        }
        set file [open $log]
        set lines [regexp -all -inline -line {^.*DRT-1231.*$} [read $file]]
        close $file
        set nets {}
        foreach line $lines {
            foreach word [split $line " "] {
                set iterm [[ord::get_db_block] findITerm $word]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend nets [[$iterm getNet] getName]
                }
            }
        }
        if {![llength $nets]} {
            error $message
        }
        utl::warn FLW 218 "pin access failed on [llength $nets] nets, route $round repeated: [lsort -unique $nets]"
        destroy_wires $nets
    }
    utl::error FLW 219 "detailed route failed after [expr {$round - 1}] rounds"
}

set violations 0
if {$edited} {
    route_touched
    set file [open $build/reports/5_3_eco.drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
    close $file
}
set antennas [check_antennas -report_file $build/reports/5_3_eco.antenna.rpt]
set routed [design_is_routed]
utl::info FLW 220 "ECO route: $violations violations, $antennas antenna violations, routed $routed"

global_connect
if {$violations > 0 || $antennas > 0 || !$routed} {
    write_db $build/5_3_eco-failed.odb
    utl::error FLW 221 "ECO route not clean, see $build/reports/5_3_eco.drc.rpt"
}
write_stage 5_3_eco

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
if {$edited} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    set spef $build/5_3_eco.after.spef
    write_spef $spef
    read_spef_corners $spef
    file delete $spef
    set after_figures [timing_figures]
} else {
    set after_figures $before_figures
}

set file [open $build/reports/5_3_eco.rpt w]
puts $file [format "%-24s %s" stage 5_3_eco]
puts $file [format "%-24s %s" source $source]
puts $file [format "%-24s %s" revision $::revision]
puts $file [format "%-24s %d" standard_cells $standard_cells]
puts $file [format "%-24s %d" repair_buffers [llength $repair_buffers]]
puts $file [format "%-24s %d" hold_buffers [llength $hold_buffers]]
puts $file [format "%-24s %d" resized [llength $resized]]
puts $file [format "%-24s %d" moved [llength $moved]]
puts $file [format "%-24s %d" removed [llength $removed]]
puts $file [format "%-24s %.2f" changed_pct $changed_pct]
puts $file [format "%-24s %d" rewired [llength $rewired]]
puts $file [format "%-24s %d" nets_rerouted $rerouted]
puts $file [format "%-24s %d" route_violations $violations]

# With several corners loaded, a generated clock's latency mixes them, and
# its paths must be judged in a session with one corner.
set generated [get_clocks -quiet -filter is_generated]
puts $file [format "%-24s %d" generated_clocks [llength $generated]]
if {[llength $generated] && [llength $corners] > 1} {
    utl::warn FLW 222 "generated clocks [get_full_name $generated]: their slack here mixes corners"
}

puts $file ""
puts $file "Slack in ps, setup judged at SS and hold at FF"
puts $file [format "%-6s %-6s %10s %12s %10s %12s" corner check wns_before tns_before wns_after tns_after]
set setup_lost {}
foreach corner $corners {
    foreach check {setup hold} {
        lassign [dict get $before_figures $corner $check] wns tns
        lassign [dict get $after_figures $corner $check] new_wns new_tns
        puts $file [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" $corner $check $wns $tns $new_wns $new_tns]
        if {$check eq "setup" && $new_wns < 0 && $new_wns < $wns} {
            lappend setup_lost $corner
        }
    }
}

puts $file ""
puts $file "Transition in ps: violations, worst transition and its slack"
puts $file [format "%-6s %6s %8s %8s %6s %8s %8s  %s" corner before slew slack after slew slack worst_pin]
foreach corner $corners {
    lassign [dict get $before_figures $corner transition] count slew slack
    lassign [dict get $after_figures $corner transition] new_count new_slew new_slack pin
    puts $file [format "%-6s %6d %8.1f %8.1f %6d %8.1f %8.1f  %s" $corner \
        $count $slew $slack $new_count $new_slew $new_slack $pin]
}
close $file
puts [exec cat $build/reports/5_3_eco.rpt]

report_checks -path_delay min -group_path_count 20 -format end > $build/reports/5_3_eco.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_3_eco.slew.rpt

# Setup that the repair cost fails the stage; its database is kept under
# another name, since make deletes the target of a failed stage.
if {[llength $setup_lost]} {
    file rename -force $build/5_3_eco.odb $build/5_3_eco-failed.odb
    utl::error FLW 223 "ECO lost setup at $setup_lost, see $build/reports/5_3_eco.rpt"
}
