# ===========================================================================
# close.tcl : last repairs on the routed top, before its final stage
# ===========================================================================
# The stage after the top's ECO (5_3_eco.odb), which the top's final reads.
# Unlike the ECO, which routes every signal net from a new global route, it
# gives a new global route only to the nets whose pins its changes touch (a
# plain global route of the nets without wires); every other net keeps its
# wires and the ECO's guides, and the detailed router routes the nets
# without wires among them.
#
# On the ECO's extraction it runs the repairs named in close_repairs
# (CLOSE_REPAIRS; by default clock and hold, the two whose routes came out
# clean on the top):
#   clock       takes delay buffers out of the dedicated clock branch of any
#               port register whose clock arrives more than close_skew_limit
#               after the port registers' mean at SS (sign-off's port-skew
#               check allows 50 ps);
#   transition  repairs transition at SS (repair_design), and gives each
#               buffer that still drives a pin over the limit on a net of
#               close_long_net um or more close_long_drive;
#   setup       repairs setup on the extracted wires;
#   hold        repairs hold with the stages' margin (hold_margin), with the
#               port budgets counted as sign-off counts them at each corner
#               alone (see section 4);
# and then legalizes the new and resized cells with the others locked,
# routes and reports every corner on a new extraction.

source flow/lib/setup.tcl
source flow/lib/fp_util.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1

set close_skew_limit  40.0
set close_skew_target 10.0
set close_long_net    60.0
set close_long_drive  BUFx12f
set close_slew_margin 10
set close_setup_margin 5
set close_change_limit 5.0
set close_repairs [expr {[info exists env(CLOSE_REPAIRS)] ? $env(CLOSE_REPAIRS)
    : "clock hold"}]

set source [expr {[info exists env(CLOSE_SOURCE)] ? $env(CLOSE_SOURCE) : "$build/5_3_eco.odb"}]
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
# patches, so the database as found is extracted in a session of its own.
proc read_spef_corners {spef} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
proc extract_apart {odb spef log} {
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    exec $openroad -no_init -no_splash -threads [thread_count] -exit << [join [list \
        "source flow/lib/setup.tcl" \
        "set ::clock_tree_built 1" \
        "load_design $odb" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file \$rcx_rules" \
        "write_spef $spef"] "\n"] >& $log
}
set spef $build/5_4_close.before.spef
extract_apart $source $spef $build/logs/5_4_close.before.log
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
        dict set figures $corner transition $violators
    }
    return $figures
}
set before_figures [timing_figures]

# ---------------------------------------------------------------------------
# Cells as found
# ---------------------------------------------------------------------------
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

# Registers and macros keep master and place (the resizer may not size a
# register; a macro never moves).
set frozen [dict create]
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    dict set frozen [$inst getName] [[$inst getMaster] getName]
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
        utl::warn FLW 262 "$restored registers resized by repair, their masters restored"
    }
}

# ---------------------------------------------------------------------------
# 1 Late port registers
# ---------------------------------------------------------------------------
# The port registers are those that an input other than a clock or scan
# port reaches, or that reach an output other than scan_out, as in
# sign-off's port-skew check. Arrivals are read at SS (the latest corner).
proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set cells [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                      [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
        if {[string match SDF* [get_property $cell ref_name]]} {
            dict set cells [get_full_name $cell] 1
        }
    }
    return [dict keys $cells]
}

# Joins the input and output nets of a buffer and removes it; returns the
# net that remains.
proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
        utl::error FLW 263 "[$inst getName] drives a port"
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return [$input getName]
}

# The delay buffers of the clock branch that serves only this register,
# nearest first: the branch is followed up while each net has one sink.
proc dedicated_delay_chain {register} {
    set inst [[ord::get_db_block] findInst $register]
    set net [[$inst findITerm CLK] getNet]
    set chain {}
    while {$net ne "NULL" && [$net getITermCount] == 2 && ![$net getBTermCount]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        if {[string match *delay* [$driver getName]]} {
            lappend chain $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

set clock_touched {}
set trimmed {}
if {"clock" in $close_repairs} {
    set registers [port_registers]
    set arrivals [dict create]
    set clk_registers [dict create]
    foreach cell [all_registers -clock [get_clocks clk] -cells] {
        dict set clk_registers [get_full_name $cell] 1
    }
    foreach register $registers {
        if {[dict exists $clk_registers $register]} {
            dict set arrivals $register [clock_arrival $register/CLK]
        }
    }
    if {![dict size $arrivals]} {
        utl::error FLW 264 "no port register clocked by clk found"
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    utl::info FLW 265 [format "port registers on clk: %d, mean clock arrival %.1f ps" [llength $values] $mean]
    dict for {register arrival} $arrivals {
        set excess [expr {$arrival - $mean}]
        if {$excess <= $close_skew_limit} {
            continue
        }
        set chain [dedicated_delay_chain $register]
        if {![llength $chain]} {
            utl::warn FLW 266 [format "%s: %+.1f ps from the mean, and no delay buffer of its own" $register $excess]
            continue
        }
        set delays [lmap buffer $chain {expr {[clock_arrival [$buffer getName]/Y] - [clock_arrival [$buffer getName]/A]}}]
        set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
        set count [expr {min(int(ceil(($excess - $close_skew_target) / $step)), [llength $chain])}]
        utl::info FLW 267 [format "%s: %+.1f ps from the mean, %d delay buffers of its own at %.1f ps: %d taken out" \
            $register $excess [llength $chain] $step $count]
        foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
            lappend trimmed [$buffer getName]
            lappend clock_touched [bypass_buffer $buffer]
        }
    }
    utl::info FLW 268 "clock delay buffers taken out: [llength $trimmed] $trimmed"
}
# The found states name the removed buffers; they count as removed.

# ---------------------------------------------------------------------------
# 2 Transition
# ---------------------------------------------------------------------------
proc pins_box_um {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Buffers in order of drive. After the repair, a buffer below the target
# drive that still drives a pin over the transition limit at SS, on a net
# of close_long_net um or more, is given the target in its own flavour.
# Only those: on the ECO's final, 3,410 buffers drove nets of 60 um or
# more, and sizing them all would move thousands of cells.
set buffer_drives {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f}
proc slew_violator_nets {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $text] {
        set sta_pin [get_pins -quiet $pin]
        if {$sta_pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $sta_pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
    return [dict keys $nets]
}
proc size_long_drivers {} {
    global close_long_net close_long_drive buffer_drives frozen
    set target_index [lsearch -exact $buffer_drives $close_long_drive]
    set resized [dict create]
    foreach name [slew_violator_nets SS] {
        set net [sta::sta_to_db_net [get_nets $name]]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [pins_box_um $net] < $close_long_net} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $frozen [$inst getName]]
                || ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> kind flavour]} {
                continue
            }
            set index [lsearch -exact $buffer_drives $kind]
            if {$index < 0 || $index >= $target_index} {
                continue
            }
            replace_cell [$inst getName] ${close_long_drive}_ASAP7_75t_$flavour
            dict incr resized "$kind to $close_long_drive"
        }
    }
    utl::info FLW 269 "drivers of long nets over the limit sized up: $resized"
}

if {"transition" in $close_repairs} {
    repair_design -slew_margin $close_slew_margin -cap_margin $close_slew_margin
    size_long_drivers
    repair_design -slew_margin $close_slew_margin -cap_margin $close_slew_margin
    restore_frozen
}

# ---------------------------------------------------------------------------
# 3 Setup and 4 hold
# ---------------------------------------------------------------------------
if {"setup" in $close_repairs} {
    repair_timing -setup -setup_margin $close_setup_margin -repair_tns 100 -verbose \
        -skip_buffer_removal -skip_gate_cloning
    restore_frozen
}
set designed [cell_states]

# Sign-off times one corner a session, and its port budgets count from the
# register nearest the clock's mean arrival at that corner alone
# (at_mean_arrival); with every corner loaded, the SDC's reference is the
# register nearest the mean at all of them at once. Where that reference's
# clock arrives later than the one-corner reference, the flow reads the
# input ports' hold paths better than sign-off does (on the top of run 77,
# ring_hold_write_reg against u_ring_stop.beat_data[9]_reg at FF: 14.7 ps,
# and scan_in[9] to u_ring_stop.beat_index[2]_reg read +11.5 ps here and
# -1.5 ps in sign-off). The difference, the largest over the corners, is
# added to the hold uncertainty of the registers that the clock's input
# ports reach, before the hold repair.
proc one_corner_reference_offsets {} {
    set offsets [dict create]
    foreach key [array names ::clock_arrival::chosen] {
        set clock [lindex [split $key ,] 0]
        set reference $::clock_arrival::chosen($key)
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict exists $pins $reference]} {
            utl::error FLW 277 "$clock: the SDC's reference register [sta::get_full_name $reference] has no clock arrival"
        }
        set worst 0.0
        dict for {corner mean} $means {
            set nearest ""
            set distance 1.0
            dict for {pin arrivals} $pins {
                set off [expr {abs([dict get $arrivals $corner] - $mean)}]
                if {$off < $distance} {
                    set distance $off
                    set nearest $pin
                }
            }
            set offset [expr {1e12 * ([dict get $pins $reference $corner] - [dict get $pins $nearest $corner])}]
            utl::info FLW 278 [format "%s at %s: SDC reference %s, one-corner reference %s, %+.1f ps" \
                $clock $corner [sta::get_full_name $reference] [sta::get_full_name $nearest] $offset]
            set worst [expr {max($worst, $offset)}]
        }
        dict set offsets $clock $worst
    }
    if {![dict size $offsets]} {
        utl::error FLW 279 "the SDC named no reference register (at_mean_arrival)"
    }
    return $offsets
}
proc port_hold_margins {} {
    # scan_en, free here and held constant in sign-off's modes, reaches
    # every register and is left out.
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "scan_en"} {
            lappend inputs $port
        }
    }
    set endpoints [get_fanout -from $inputs -endpoints_only -flat -only_cells]
    dict for {clock offset} [one_corner_reference_offsets] {
        if {$offset <= 0.0} {
            continue
        }
        set clocked [dict create]
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            dict set clocked [get_full_name $cell] 1
        }
        set pins {}
        foreach cell $endpoints {
            set name [get_full_name $cell]
            if {[dict exists $clocked $name]} {
                set pin [get_pins -quiet $name/CLK]
                if {$pin ne ""} {
                    lappend pins $pin
                }
            }
        }
        utl::info FLW 280 [format "%s: hold uncertainty %+.1f ps on %d registers that its input ports reach" \
            $clock $offset [llength $pins]]
        if {[llength $pins]} {
            set_clock_uncertainty -hold [expr {$::hold_uncertainty + $offset}] $pins
        }
    }
}

if {"hold" in $close_repairs} {
    port_hold_margins
    if {[info exists hold_delay_cells]} {
        unset_dont_use $hold_delay_cells
    }
    repair_timing -hold -hold_margin $hold_margin -setup_margin $close_setup_margin -verbose
    restore_frozen
}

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
utl::info FLW 270 [format "close: %d repair buffers, %d hold buffers, %d resized, %d moved, %d removed, %d rewired (%.2f%% of %d cells)" \
    [llength $repair_buffers] [llength $hold_buffers] [llength $resized] [llength $moved] \
    [llength $removed] [llength $rewired] $changed_pct $standard_cells]
if {$changed_pct > $close_change_limit} {
    utl::error FLW 271 [format "the stage changes %.2f%% of the cells, over its bound of %.1f%%" \
        $changed_pct $close_change_limit]
}

# ---------------------------------------------------------------------------
# Incremental global route
# ---------------------------------------------------------------------------
# Every net of a new, resized, moved or removed cell loses its detailed
# wires, and of a rewired cell the nets that it gained or lost.
set touched [dict create]
foreach name $clock_touched {
    dict set touched $name 1
}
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
utl::info FLW 272 "close: wires of $rerouted nets destroyed, [dict size $touched] nets touched"
# A plain global route, which routes only the nets without wires and takes
# the wires of the others as obstacles. The incremental route
# (global_route -start_incremental and -end_incremental) ran for more than
# 17 minutes on one thread, on the 1,185 nets of the first run of this
# stage, without ending; the plain one routed them in under a minute.
global_route -allow_congestion -congestion_iterations 5 -verbose \
    -congestion_report_file $build/reports/5_4_close.congestion.rpt
# ---------------------------------------------------------------------------
# Detailed route of the touched nets
# ---------------------------------------------------------------------------
# A routed block can stop in pin access (DRT-1231) on pins of nets that
# were not touched. Those nets lose their wires as well, and the route
# runs again.
proc route_touched {} {
    global build
    set log $build/logs/5_4_close.droute.log
    for {set round 1} {$round <= 3} {incr round} {
        file delete $log
        set route [list detailed_route -droute_end_iter 64 -verbose 1 \
            -output_drc $build/reports/5_4_close.drc.rpt \
            -output_maze $build/logs/5_4_close.maze.log]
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
        utl::warn FLW 273 "pin access failed on [llength $nets] nets, route $round repeated: [lsort -unique $nets]"
        destroy_wires $nets
    }
    utl::error FLW 274 "detailed route failed after [expr {$round - 1}] rounds"
}
route_touched
set file [open $build/reports/5_4_close.drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
close $file
set antennas [check_antennas -report_file $build/reports/5_4_close.antenna.rpt]
set routed [design_is_routed]
utl::info FLW 275 "close route: $violations violations, $antennas antenna violations, routed $routed"

global_connect
if {$violations > 0 || $antennas > 0 || !$routed} {
    write_db $build/5_4_close-failed.odb
    utl::error FLW 276 "route not clean, see $build/reports/5_4_close.drc.rpt"
}
write_stage 5_4_close

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef $build/5_4_close.after.spef
write_spef $spef
read_spef_corners $spef
file delete $spef
set after_figures [timing_figures]

set file [open $build/reports/5_4_close.rpt w]
puts $file [format "%-24s %s" stage 5_4_close]
puts $file [format "%-24s %s" source $source]
puts $file [format "%-24s %d" standard_cells $standard_cells]
puts $file [format "%-24s %d" clock_buffers_removed [llength $trimmed]]
puts $file [format "%-24s %d" repair_buffers [llength $repair_buffers]]
puts $file [format "%-24s %d" hold_buffers [llength $hold_buffers]]
puts $file [format "%-24s %d" resized [llength $resized]]
puts $file [format "%-24s %d" moved [llength $moved]]
puts $file [format "%-24s %d" removed [llength $removed]]
puts $file [format "%-24s %.2f" changed_pct $changed_pct]
puts $file [format "%-24s %d" rewired [llength $rewired]]
puts $file [format "%-24s %d" nets_rerouted $rerouted]
puts $file [format "%-24s %d" route_violations $violations]
puts $file ""
puts $file "Slack in ps and pins over the transition limit"
puts $file [format "%-6s %-10s %12s %12s" corner check before after]
foreach corner $corners {
    foreach check {setup hold} {
        lassign [dict get $before_figures $corner $check] wns tns
        lassign [dict get $after_figures $corner $check] new_wns new_tns
        puts $file [format "%-6s %-10s %12.1f %12.1f" $corner ${check}_wns $wns $new_wns]
        puts $file [format "%-6s %-10s %12.1f %12.1f" $corner ${check}_tns $tns $new_tns]
    }
    puts $file [format "%-6s %-10s %12d %12d" $corner transition \
        [dict get $before_figures $corner transition] [dict get $after_figures $corner transition]]
}
close $file
puts [exec cat $build/reports/5_4_close.rpt]
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/5_4_close.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_4_close.slew.rpt
