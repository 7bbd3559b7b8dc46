# ===========================================================================
# repeaters.tcl : planned repeaters of the stage top's long nets
# ===========================================================================

# The pass-through bus runs about 420 um from the west strip to the east
# strip in one cycle, over four slices on M6. Repair left such a net with
# 20 to 30 small buffers at 10 to 20 um, because it estimates every wire at
# the layers' mean resistance (32 Ohm/um, M6 has 12), and the bus took
# 900 ps. Here each long net gets one repeater in each column channel that
# it crosses, where M6 over the slices ends, at the height that the line
# from its driver to its loads has there. An inverter or buffer that
# drives such a net takes the repeaters' strength and starts beside its own
# driver, and a logic gate gets a repeater beside it. The planned nets are
# kept from later repair, which may still size the repeaters.
proc column_channels {} {
    global slice_master
    set edges {}
    foreach inst [insts_of_master $slice_master] {
        set box [$inst getBBox]
        lappend edges [list [um [$box xMin]] [um [$box xMax]]]
    }
    set edges [lsort -unique -real -index 0 $edges]
    set centres {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        lappend centres [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
    }
    return $centres
}

proc plan_repeaters {} {
    global repeater_nets repeater_cell repeater_inverter column_channel slice_halo
    set block [ord::get_db_block]
    set centres [column_channels]
    set members [lrepeat [llength $centres] {}]
    set planned 0
    set nets 0
    foreach net [$block getNets] {
        set matched 0
        foreach pattern $repeater_nets {
            if {[string match $pattern [$net getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![llength $loads]} {
            utl::error FLW 185 "net [$net getName] has no driver or no load"
        }
        set source [$driver getInst]
        set logic_driver [expr {![regexp {^(INV|BUF)} [[$source getMaster] getName]]}]
        if {!$logic_driver} {
            set strong [expr {[string match INV* [[$source getMaster] getName]] ? $repeater_inverter : $repeater_cell}]
            $source swapMaster [[ord::get_db] findMaster $strong]
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach other [[$iterm getNet] getITerms] {
                        if {[$other isOutputSignal]} {
                            $source setLocation {*}[[$other getInst] getLocation]
                        }
                    }
                }
            }
        }
        lassign [lmap coordinate [$source getLocation] {um $coordinate}] x0 y0
        set x1 0.0
        set y1 0.0
        foreach iterm $loads {
            lassign [lmap coordinate [[$iterm getInst] getLocation] {um $coordinate}] x y
            set x1 [expr {$x1 + $x / [llength $loads]}]
            set y1 [expr {$y1 + $y / [llength $loads]}]
        }

        # From the loads back to the driver
        set points {}
        foreach x $centres {
            if {($x - $x0) * ($x - $x1) < 0} {
                lappend points [list $x [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]]
            }
        }
        set points [lsort -real -index 0 [expr {$x1 > $x0 ? "-decreasing" : "-increasing"}] $points]
        if {$logic_driver} {
            lappend points [list $x0 $y0]
        }
        set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set segments [list [$net getName]]
        foreach point $points {
            set options [expr {[llength $pins] > 1 ? [list -net [$net getName]] : {}}]
            set buffer [get_full_name [insert_buffer {*}$options -load_pins $pins -buffer_cell $repeater_cell \
                -location $point -buffer_name repeater -net_name repeater_net]]
            lappend segments [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
            set index [lsearch -exact $centres [lindex $point 0]]
            if {$index >= 0} {
                lset members $index [concat [lindex $members $index] [list [$block findInst $buffer]]]
            }
            set pins [get_pins $buffer/A]
            incr planned
        }
        foreach segment $segments {
            set_dont_touch [get_nets $segment]
        }
        incr nets
    }
    utl::info FLW 186 "$planned repeaters on $nets nets"

    # Global placement keeps each channel's repeaters in it, until the
    # placement stage releases the regions.
    set core [$block getCoreArea]
    set half [expr {$column_channel / 2 - $slice_halo}]
    foreach x $centres insts $members index [lsearch -all $centres *] {
        if {[llength $insts]} {
            keep_in_region repeaters_$index $insts [expr {$x - $half}] [um [$core yMin]] \
                [expr {$x + $half}] [um [$core yMax]]
        }
    }
}

# ---------------------------------------------------------------------------
# Pass-through registers at their pins
# ---------------------------------------------------------------------------
# Each bit's west register stands in the west strip at the height of its
# input pin, and its east register in the east strip at the height of its
# output pin, which the floorplan puts at the same height. The registers
# are placed without overlap in the row nearest the pin, and stay fixed
# (FIRM) through the flow, so that the repeaters planned between them lie
# on one line. In the build of commit acedca2 timing-driven placement moved
# them after the plan, and 955 pins of the planned segments went over the
# transition limit.
proc passthru_pairs {} {
    set block [ord::get_db_block]
    # Bus bits keep their brackets escaped in the database's names.
    set by_name [dict create]
    foreach inst [$block getInsts] {
        if {[string match *pt_* [$inst getName]]} {
            dict set by_name [string map {\\ ""} [$inst getName]] $inst
        }
    }
    set pairs {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^pt_in_data\[(\d+)\]$} [$bterm getName] -> bit]} {
            continue
        }
        set west "NULL"
        set east "NULL"
        foreach side {west east} name [list "u_passthru.pt_west_data\[$bit\]_reg" "pt_out_data\[$bit\]_reg"] {
            if {[dict exists $by_name $name]} {
                set $side [dict get $by_name $name]
            }
        }
        set out  [$block findBTerm "pt_out_data\[$bit\]"]
        if {$west eq "NULL" || $east eq "NULL" || $out eq "NULL"} {
            utl::error FLW 187 "pass-through bit $bit has no west register, east register or output"
        }
        lappend pairs [list $bit $bterm $west $out $east]
    }
    if {[llength $pairs] != 512} {
        utl::error FLW 188 "[llength $pairs] pass-through bits found, 512 expected"
    }
    return $pairs
}

proc anchor_passthru {} {
    global side_strip
    set block [ord::get_db_block]
    set die_x1 [um [[$block getDieArea] xMax]]
    # Row pieces by their lower edge (the slices cut the rows), and the
    # spans already taken at each height
    set rows [dict create]
    set taken [dict create]
    foreach row [$block getRows] {
        dict lappend rows [[$row getBBox] yMin] $row
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach y $row_ys {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    set anchored 0
    set ::passthru_followers {}
    foreach pair [passthru_pairs] {
        lassign $pair bit in_pin west out_pin east
        foreach pin [list $in_pin $out_pin] inst [list $west $east] side {west east} {
            set pin_box [$pin getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set width [[$inst getMaster] getWidth]
            set index [expr {int(round(double($pin_y - [lindex $row_ys 0] - $row_height / 2) / $row_height))}]
            set placed 0
            foreach step {0 1 -1 2 -2 3 -3 4 -4} {
                set row_index [expr {$index + $step}]
                if {$row_index < 0 || $row_index >= [llength $row_ys]} {
                    continue
                }
                set row_y [lindex $row_ys $row_index]
                set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
                # West registers from the strip's east side inwards,
                # east registers from the east strip's west side outwards.
                foreach slot {0 1 2} {
                    foreach row [dict get $rows $row_y] {
                        set site [[$row getSite] getWidth]
                        set origin_x [lindex [$row getOrigin] 0]
                        if {$side eq "west"} {
                            set x [expr {[dbu $side_strip] - ($slot + 1) * ($width + 2 * $site)}]
                        } else {
                            set x [expr {[dbu [expr {$die_x1 - $side_strip}]] + $site + $slot * ($width + 2 * $site)}]
                        }
                        set x [expr {$origin_x + (($x - $origin_x) / $site) * $site}]
                        set row_box [$row getBBox]
                        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
                            continue
                        }
                        set free 1
                        foreach span $spans {
                            if {$x < [lindex $span 1] + $site && $x + $width + $site > [lindex $span 0]} {
                                set free 0
                            }
                        }
                        if {$free} {
                            $inst setOrient [$row getOrient]
                            $inst setLocation $x $row_y
                            $inst setPlacementStatus FIRM
                            dict lappend taken $row_y [list $x [expr {$x + $width}]]
                            set placed 1
                            break
                        }
                    }
                    if {$placed} {
                        break
                    }
                }
                if {$placed} {
                    break
                }
            }
            if {!$placed} {
                utl::error FLW 189 "no place for [$inst getName] near its pin [$pin getName]"
            }
            incr anchored
            # The inverter or buffer that the register drives is noted, and
            # follows the register after global placement (follow_registers).
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set load_inst [$load getInst]
                    if {$load_inst ne $inst && [$load_inst getGroup] eq "NULL"
                        && [regexp {^(INV|BUF)} [[$load_inst getMaster] getName]]} {
                        lappend ::passthru_followers [list $inst $load_inst]
                    }
                }
            }
        }
    }
    if {[llength $::passthru_followers] != $anchored} {
        utl::error FLW 226 "[llength $::passthru_followers] followers found for $anchored pass-through registers"
    }
    utl::info FLW 183 "$anchored pass-through registers fixed at the heights of their pins,\
 [llength $::passthru_followers] followers noted"
    trace add execution global_placement leave follow_registers
}

# Each pass-through register's inverter or buffer is put beside its register
# once, after the next (timing-driven) global placement, and detailed
# placement legalizes it there. Global placement spreads the cells that it
# is given without regard to a line: in the build of commit acedca2 it left
# 251 of the 512 west inverters up to 100 um from their register and their
# first repeater. In the build of commit 438d51b the inverters were joined
# to the registers' regions instead; global placement then ended at
# -542.4 ps at SS and placement at -210.7 ps, with the hash cycle worst.
proc follow_registers {args} {
    trace remove execution global_placement leave follow_registers
    set moved 0
    set furthest 0.0
    foreach pair $::passthru_followers {
        lassign $pair register follower
        lassign [$register getLocation] x y
        set x [expr {$x + [[$register getMaster] getWidth]}]
        lassign [$follower getLocation] x0 y0
        set furthest [expr {max($furthest, [um [expr {abs($x - $x0) + abs($y - $y0)}]])}]
        $follower setOrient [$register getOrient]
        $follower setLocation $x $y
        $follower setPlacementStatus PLACED
        incr moved
    }
    if {$moved == 0} {
        utl::error FLW 228 "no pass-through follower moved"
    }
    utl::info FLW 227 "$moved pass-through followers put beside their registers,\
 the furthest [format %.1f $furthest] um away"
}
