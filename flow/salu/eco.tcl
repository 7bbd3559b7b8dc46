# ===========================================================================
# eco.tcl : stage top settings for the routed repair
# ===========================================================================

# The SDC sets the limits of the revision (SALU_REVISION): a data transition
# of 100 ps and a hold uncertainty of 5 ps in A0, 75 ps and 10 ps in B0.
# Hold is repaired with the margins of the stages before (setup.tcl).

set eco_slew_margin   10
set eco_setup_margin  5

# Setup is repaired on the extracted wires too. On the build of commit
# acedca2, the conservative-update loop lost about 120 ps between the tree
# (+15.9 ps on estimates) and the global route's repair, whose buffers were
# legalized around the crowded group centres and routed again with detours.
set eco_setup_repair        1
set eco_setup_repair_margin 5

# B0 may change at most 3% of the cells. The A0 ECO in the build chain is
# bound by no such rule; it is given 20% so that a larger first repair on
# the extracted wires still ends in a database, with its count in its
# report (9.70% with the sizing of long nets below, before the hold margin
# of the input port registers; 16.00% on the route of the mended RTL, whose
# hash cycle missed by 188 ps there).
set eco_revision [expr {[info exists env(SALU_REVISION)] ? $env(SALU_REVISION) : "A0"}]
set eco_change_limit [expr {$eco_revision eq "B0" ? 3.0 : 20.0}]

# Input port registers
# Hold at the registers of the pass-through and request inputs lost about
# 9 ps between the repair's figures and sign-off: on the final of commit
# d562c30 the ECO had repaired them to its margin of 5 ps, and sign-off
# read -4.2 ps at FF on 236 endpoints (pt_in_data[501] to
# u_passthru.pt_west_data[501]_reg). Their hold repair therefore aims
# 10 ps higher.
set hold_extra_margin {u_passthru.pt_west_data*_reg/CLK 10 req_*_reg/CLK 10}

# A revision's top reads the views of the same revision's slice
# (SLICE_BUILD), so the slice views in use are checked against it.
if {[info exists env(SLICE_BUILD)]
    && [file normalize $slice_views] ne [file normalize $env(SLICE_BUILD)/views]} {
    utl::error FLW 225 "slice views read from $slice_views, not from $env(SLICE_BUILD)/views"
}

# The ECO's global route is a whole global route of every signal net, with
# the options of the top's global route stage (salu_GRT_OPTIONS and
# salu_GRT_ITERATIONS in the Makefile), not an incremental one. The global
# router leaves every net that has detailed wires as it is (their wires
# block its tracks, their guides stay), and routes the nets without wires.
# On the routed top of commit 40305ff the incremental route (global_route
# -end_incremental, with overflow allowed and five rounds) ran on one
# thread in maze routing for more than 55 minutes on 6,852 touched nets
# without ending. The repair reads extracted parasitics, not the global
# route's, so it needs no incremental route beside it.
#
# Every signal net loses its wires before that route, not only the touched
# ones; the clock nets keep theirs (the repair timed the tree as routed,
# and B0 freezes it). With the touched nets alone routed again, their
# guides went round the detailed wires of the 46,150 nets kept, while the
# kept guides were those of the placement before the repair (4,115 cells
# legalized, up to 50.9 um): on the build of 40305ff the detailed route
# from that mix of guides stayed between 23 and 30 violations from its
# 17th to its 27th iteration, and between 43 and 57 from its eighth to its
# eleventh with every signal net routed from those guides, mostly shorts
# and spacing on M7 and M5, while the first route of that build, from one
# global route of all nets, was clean after its seventh. Pin access runs
# first, as in the global route stage, for the repair's new cells.
set eco_grt_options {-allow_congestion -congestion_iterations 5 -verbose}
rename ::global_route ::salu_eco_global_route
proc ::global_route {args} {
    if {"-start_incremental" in $args} {
        release_planned_nets
        return
    }
    if {"-end_incremental" in $args} {
        set destroyed [destroy_signal_wires]
        utl::info FLW 234 "ECO: wires of all $destroyed routed signal nets destroyed, global route of every signal net"
        pin_access
        set args [lsearch -all -inline -not -exact $args -end_incremental]
        lappend args {*}$::eco_grt_options \
            -congestion_report_file $::build/reports/5_3_eco.congestion.rpt
    }
    uplevel 1 [list ::salu_eco_global_route {*}$args]
}

# Destroys the wires of every net that is not a supply or clock net, and
# returns their count.
proc destroy_signal_wires {} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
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

# Late clock gate copies (A0)
# The tree's gate copies were balanced to each other on the placement
# estimate, with chains of delay buffers in front of them, and the global
# route stage balances only the register groups. On the route's extraction
# of the final of commit d499f84 (sign-off's SS parasitics, an own probe),
# the registers of the request gate's copy 9 read 64.7 ps later than the
# mean of the clk registers and those of copy 11 45.9 ps, the pass-through
# west gate's copies up to 38.6 ps; sign-off's port-skew check failed on
# req_instr[30]_reg (copy 9, the head of scan chain 4) at 52.6 ps from the
# port registers' mean, against 50 ps. A0's ECO therefore takes delay
# buffers out of the chain in front of each gate copy whose registers read
# later than the mean by more than eco_gate_trim_margin, one for each step
# that the chain's own buffers measure, never below the mean plus the
# margin. Nothing is added where a copy is early. B0 freezes the tree and
# takes none out. The trim runs on the route's extraction, before the
# cells as found are taken, so the ECO's change counts leave the removed
# delay buffers out; FLW-0251 and FLW-0254 name them. The wires of each
# net that they joined are destroyed, and the ECO's routes route it again.
set eco_gate_trim_margin 10.0

# Late arrival at a pin in ps (the SDC's unit)
proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        arrival_max_rise]
}

# Register clock pins below a clock net, through buffers
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set pins [concat $pins [registers_below [$output getNet]]]
            }
        } elseif {[string match SDF* $master]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Joins the input and output nets of a buffer and removes it
proc bypass_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength [$output getBTerms]]} {
        utl::error FLW 252 "[$inst getName] drives a port"
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
    }
    return [$input getName]
}

proc trim_late_gates {} {
    global eco_gate_trim_margin
    set block [ord::get_db_block]
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend arrivals [pin_arrival $iterm]
        }
    }
    if {![llength $arrivals]} {
        utl::error FLW 253 "no register clocked by clk found"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    utl::info FLW 250 [format "clk registers: %d, mean arrival %.1f ps at SS" [llength $arrivals] $mean]
    set removed {}
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set sinks [registers_below [[$gate findITerm GCLK] getNet]]
        if {![llength $sinks]} {
            continue
        }
        set gate_arrivals [lmap sink $sinks {pin_arrival $sink}]
        set gate_mean [expr {[tcl::mathop::+ {*}$gate_arrivals] / [llength $gate_arrivals]}]
        # The chain in front of the gate, nearest first
        set chain {}
        set net [[$gate findITerm CLK] getNet]
        while {[$net getITermCount] == 2} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match clk_delay* [$driver getName]]} {
                break
            }
            lappend chain $driver
            set net [[$driver findITerm A] getNet]
        }
        set excess [expr {$gate_mean - $mean - $eco_gate_trim_margin}]
        if {$excess <= 0 || ![llength $chain]} {
            continue
        }
        set delays [lmap buffer $chain {expr {[pin_arrival [$buffer findITerm Y]] - [pin_arrival [$buffer findITerm A]]}}]
        set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
        set count [expr {min(int(floor($excess / $step)), [llength $chain])}]
        utl::info FLW 251 [format "%-40s %4d registers, mean %+6.1f ps, chain of %2d at %.1f ps: %d taken out" \
            [$gate getName] [llength $sinks] [expr {$gate_mean - $mean}] [llength $chain] $step $count]
        foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
            lappend removed [$buffer getName]
            bypass_buffer $buffer
        }
    }
    utl::info FLW 254 "ECO: [llength $removed] delay buffers taken out of gate chains: $removed"
}

rename ::read_spef ::salu_eco_read_spef
proc ::read_spef {args} {
    uplevel 1 [list ::salu_eco_read_spef {*}$args]
    set corner [lindex $args [expr {[lsearch -exact $args -corner] + 1}]]
    if {$::eco_revision eq "A0" && $corner eq [lindex $::corners end]
        && ![info exists ::eco_gates_trimmed]} {
        set ::eco_gates_trimmed 1
        trim_late_gates
    }
}

# Drivers of long new nets
# The repair reads the route's extraction, but the nets that it creates
# have no parasitics (EST-0027) and are timed on the library's wire load,
# so it chose BUFx2 for segments of 60 to 100 um. On the final build of
# commit bc8e473, 917 of the 1,151 nets over 100 ps at SS were driven by
# BUFx2, whose output alone had a median of 108.5 ps; of the nets whose
# pins' box was 60 to 100 um, 817 of 1,509 driven by BUFx2 missed and 16
# of 915 driven by BUFx6f, and of those of 40 to 60 um, 85 of 553 driven
# by BUFx2 and none of 643 driven by BUFx4f. Each buffer that the repair
# adds, and each planned repeater, is therefore given at least BUFx6f on a
# net of 40 um or more, and the repair then runs once more for the nets in
# front of the larger inputs. The box is measured before legalization,
# which moves the new buffers into the channels: with BUFx4f from 40 um
# and BUFx6f from 60 um (commit d562c30), 123 of the 1,605 BUFx4f nets
# that ended at 60 to 100 um still missed, and 35 of 964 BUFx6f nets.
set eco_long_net_drive {40 BUFx6f}
set eco_buffer_drives {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f}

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

proc size_long_drivers {found} {
    global eco_long_net_drive eco_buffer_drives
    set resized [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $found $name] && ![string match repeater* $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> kind flavour]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set length [pins_box_um [$output getNet]]
        set target ""
        foreach {threshold drive} $eco_long_net_drive {
            if {$length >= $threshold} {
                set target $drive
            }
        }
        if {$target eq ""} {
            continue
        }
        set weaker [lrange $eco_buffer_drives 0 [lsearch -exact $eco_buffer_drives $target]-1]
        if {[lsearch -exact $weaker $kind] < 0} {
            continue
        }
        replace_cell $name ${target}_ASAP7_75t_$flavour
        dict incr resized "$kind to $target"
    }
    utl::info FLW 239 "ECO: drivers of long nets sized up: $resized"
    return $resized
}

rename ::repair_design ::salu_eco_repair_design
proc ::repair_design {args} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] 1
    }
    uplevel 1 [list ::salu_eco_repair_design {*}$args]
    size_long_drivers $found
    uplevel 1 [list ::salu_eco_repair_design {*}$args]
}

# The planned repeater nets of the pass-through bus (flow/salu/repeaters.tcl)
# are kept from repair until the routed wires are extracted; the ECO's
# repair may then buffer them (released where the lib script starts its
# incremental route, just before the repair).
# Where the global route found M6 full over the slices it took such a net
# round them on M2 and M3: in the build of commit 40305ff, 984 repeater pins
# were over the transition limit on the global route's parasitics, the worst
# (repeater5331/A, 331.2 ps) on a segment that runs 103 um on M2 along the
# die's south edge, 37 um below its repeaters.
proc release_planned_nets {} {
    global repeater_nets
    set released 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isDoNotTouch]} {
            continue
        }
        set planned [string match repeater_net* [$net getName]]
        foreach pattern $repeater_nets {
            if {[string match $pattern [$net getName]]} {
                set planned 1
            }
        }
        if {!$planned} {
            utl::error FLW 230 "net [$net getName] is kept from repair and is no planned net"
        }
        $net setDoNotTouch 0
        incr released
    }
    # A later revision starts from a database whose nets were released.
    if {$released == 0 && ![info exists ::env(ECO_SOURCE)]} {
        utl::error FLW 231 "no planned net found to release"
    }
    utl::info FLW 229 "$released planned nets released for repair"
}

# The ECO's detailed route starts from the guides of every signal net, with
# no signal wire left (the global route above gives them all), and writes
# its violations after every iteration
# (5_3_eco.drc.rpt-<iteration>.rpt), so that the place of violations that
# stay is known while it runs.
rename ::detailed_route ::salu_eco_detailed_route
proc ::detailed_route {args} {
    set unguided {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] >= 2
            && [llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        utl::error FLW 232 "[llength $unguided] signal nets without guides: [lrange $unguided 0 9]"
    }
    set destroyed [destroy_signal_wires]
    utl::info FLW 233 "ECO: wires of $destroyed signal nets destroyed, detailed route from the guides"
    uplevel 1 [list ::salu_eco_detailed_route {*}$args -drc_report_iter_step 1]
}
