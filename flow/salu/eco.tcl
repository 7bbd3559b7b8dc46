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
# bound by no such rule; it is given 10% so that a larger first repair on
# the extracted wires still ends in a database, with its count in its
# report (3.55% on a copy of the build of commit acedca2).
set eco_revision [expr {[info exists env(SALU_REVISION)] ? $env(SALU_REVISION) : "A0"}]
set eco_change_limit [expr {$eco_revision eq "B0" ? 3.0 : 10.0}]

# A revision's top reads the views of the same revision's slice
# (SLICE_BUILD), so the slice views in use are checked against it.
if {[info exists env(SLICE_BUILD)]
    && [file normalize $slice_views] ne [file normalize $env(SLICE_BUILD)/views]} {
    utl::error FLW 225 "slice views read from $slice_views, not from $env(SLICE_BUILD)/views"
}

# The ECO's global route of its touched nets is a whole global route with
# the options of the top's global route stage (salu_GRT_OPTIONS and
# salu_GRT_ITERATIONS in the Makefile), not an incremental one. The global
# router leaves every net that has detailed wires as it is (their wires
# block its tracks, their guides stay), and routes only the nets whose
# wires the ECO destroyed. On the routed top of commit 40305ff the
# incremental route (global_route -end_incremental, with overflow allowed
# and five rounds) ran on one thread in maze routing for more than
# 55 minutes on 6,852 touched nets without ending; on a copy of the same
# database with the wires of 4,197 signal nets destroyed, the whole global
# route took 39 s, kept the guides of all 47,200 routed nets and gave
# guides to the 4,197. The repair reads extracted parasitics, not the
# global route's, so it needs no incremental route beside it.
set eco_grt_options {-allow_congestion -congestion_iterations 5}
rename ::global_route ::salu_eco_global_route
proc ::global_route {args} {
    if {"-start_incremental" in $args} {
        release_planned_nets
        return
    }
    if {"-end_incremental" in $args} {
        set args [lsearch -all -inline -not -exact $args -end_incremental]
        lappend args {*}$::eco_grt_options
    }
    uplevel 1 [list ::salu_eco_global_route {*}$args]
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
# no signal wire left. On the routed top of commit 40305ff the route of the
# 6,849 new and touched nets among the 46,150 routed signal nets kept began
# with 36,780 violations and stayed between 23 and 30 from its 17th to its
# 26th iteration, on one thread most of the time (about four and a half
# hours, stopped without a database), while the first route of the same
# build, all nets from their guides, began with 16,834 and was clean after
# its seventh iteration (5,542 s). The global route above gives guides to
# the unrouted nets and keeps the guides of the routed ones, so every signal
# net has guides here (FLW 232 otherwise). The clock nets keep their wires:
# the repair timed the tree as routed, and B0 freezes it.
rename ::detailed_route ::salu_eco_detailed_route
proc ::detailed_route {args} {
    set destroyed 0
    set unguided {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] >= 2
            && [llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    if {[llength $unguided]} {
        utl::error FLW 232 "[llength $unguided] signal nets without guides: [lrange $unguided 0 9]"
    }
    utl::info FLW 233 "ECO: wires of all $destroyed routed signal nets destroyed, detailed route from the guides"
    uplevel 1 [list ::salu_eco_detailed_route {*}$args]
}
