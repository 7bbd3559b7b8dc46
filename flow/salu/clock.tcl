# ===========================================================================
# clock.tcl : stage top clock trunk, register taps and ring tree
# ===========================================================================

set block [ord::get_db_block]

source flow/salu/clock_procs.tcl

set slice_insertion [slice_view_insertion]

# Clock wires above the leaves are kept to M6 and M7 (the global route's
# clock layers), and are estimated so.
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Gate copies
# ---------------------------------------------------------------------------
# A gate whose registers spread over more than one gate span, such as the
# pass-through gates with 512 registers each along a side strip of 8 um by
# 233 um, is copied once for each bin of its registers along the long side.
# Each copy takes the gate's enable and test enable, and the bins' copies
# are fed from the root like the ungated registers, so that no gated tree
# is longer than a bin.
proc copy_gate {gate name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gated [odb::dbNet_create $block ${name}_gclk]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    return $copy
}

set gate_families {}
foreach gate [insts_of_master ICG*] {
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    set xs [lmap iterm $sinks {um [lindex [[$iterm getInst] getLocation] 0]}]
    set ys [lmap iterm $sinks {um [lindex [[$iterm getInst] getLocation] 1]}]
    if {![llength $sinks]} {
        continue
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $clock_gate_span} {
        continue
    }
    # The enable will reach every copy, and is buffered by the repair after
    # the tree, although it may end a net of planned repeaters.
    set enable [[$gate findITerm ENA] getNet]
    $enable setDoNotTouch 0

    # Square bins: bins along the longer side alone left a copy of the
    # request gate with registers 100 um apart across the other side, and
    # its leaf net at 185.6 ps at TT (build of commit acedca2).
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set bins {}
    foreach iterm $sinks x $xs y $ys {
        dict lappend bins [expr {int(($x - $x_low) / $clock_bin_size) * 1000
            + int(($y - $y_low) / $clock_bin_size)}] $iterm
    }
    set family [list $gate]
    set count 0
    foreach index [lsort -integer [dict keys $bins]] {
        set members [dict get $bins $index]
        if {$count == 0} {
            set member_gate $gate
        } else {
            set member_gate [copy_gate $gate [$gate getName]_copy$count]
            foreach iterm $members {
                $iterm disconnect
                $iterm connect [[$member_gate findITerm GCLK] getNet]
            }
            lappend family $member_gate
        }
        set x [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [[$iterm getInst] getLocation] 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [[$iterm getInst] getLocation] 1}]] / [llength $members]}]
        $member_gate setLocation [expr {int($x)}] [expr {int($y)}]
        $member_gate setPlacementStatus PLACED
        incr count
    }
    lappend gate_families [$gate getName] $family
    utl::info FLW 161 [format "%-30s %4d registers over %.1f um, %d copies" [$gate getName] \
        [llength $sinks] [expr {max($width, $height)}] [expr {$count - 1}]]
}

# ---------------------------------------------------------------------------
# Gates beside their registers
# ---------------------------------------------------------------------------
# The placer pulls a clock gate towards its enable logic, up to 125 um from
# the registers it clocks. Each gate moves to the middle of its registers,
# so that its branch starts where its tree does.
foreach gate [insts_of_master ICG*] {
    set gated [[$gate findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [clock_sinks $gated] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$gate getLocation] gate_x gate_y
    if {hypot($x - $gate_x, $y - $gate_y) > [dbu $clock_gate_reach]} {
        utl::info FLW 152 [format "%s moved from %.1f %.1f to %.1f %.1f" [$gate getName] \
            [um $gate_x] [um $gate_y] [um $x] [um $y]]
        $gate setLocation $x $y
    }
}

# ---------------------------------------------------------------------------
# Branches to the slices
# ---------------------------------------------------------------------------
# Each group's four clock pins meet at its centre, where the group's
# vertical channel crosses the central channel. The junction stands in the
# north strip below the root, and each branch runs along the north strip on
# M6 and then down its group's vertical channel on M7, so that both
# branches are mirror images and no clock wire runs along the central
# channel. The global route counts most of its overflow on M6 within 25 um
# of that channel, and there a junction at the channels' middle crossing,
# with its branches along the channel, was routed on 103 um of M6 and
# 243 um of M7 for 108 um between its pins: 101 ps and 228 ps of transition
# at SS, and the slices' pins 106 ps later on the route than on the
# estimate (build of commit 0092620).
set placed_buffers {}
set slice_groups {}
foreach columns {{0 1} {2 3}} side {west east} {
    set pins {}
    set xs {}
    set ys {}
    foreach column $columns {
        foreach name [lindex $slice_columns $column] {
            set iterm [[$block findInst $name] findITerm clk]
            lappend pins [sta_pin $iterm]
            lassign [pin_centre $iterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    lappend slice_groups $side $pins [expr {[tcl::mathop::+ {*}$xs] / 4}] [expr {[tcl::mathop::+ {*}$ys] / 4}]
}

# The root stands just inside the core below the port, the register
# branch's buffer below it, and the junction below that.
set port_box [[$block findBTerm clk] getBBox]
set root_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[um [[$block getCoreArea] yMax]] - 2.0}]
set junction_x $root_x
set junction_y [expr {$root_y - 6.0}]

# One driver for each slice pin at the centre keeps the pins' edges under
# 40 ps, where a single buffer for the four pins (82 fF) gave 110 ps.
set branch_inputs {}
foreach {side pins x y} $slice_groups {
    set drivers {}
    foreach pin $pins {
        lappend drivers [input_of [chain_buffers clk $pin [list [list $x $y]] clk_slice]]
    }
    set branch_corners [list [list $x $y] [list $x $junction_y] [list $junction_x $junction_y]]
    set points [lrange [path_points $branch_corners] 1 end]
    lappend branch_inputs [input_of [chain_buffers clk $drivers $points clk_branch_$side]]
}
set junction [chain_buffers clk $branch_inputs [list [list $junction_x $junction_y]] clk_junction]
set root [chain_buffers clk [net_loads clk] [list [list $root_x $root_y]] clk_root]

# The register branch leaves the root through one buffer, so that its delay
# chain drives a single pin in steps of about 15 ps. That buffer drives the
# first stage of every zone and gate chain, up to one trunk step away each,
# and a BUFx16f gave it 72 ps edges at SS.
set branch_loads [lsearch -all -inline -not -exact [net_loads [output_net $root]] [input_of $junction]]
set branch [chain_buffers [output_net $root] $branch_loads \
    [list [list $root_x [expr {$root_y - 3.0}]]] clk_registers_root $clock_root_buffer]

# ---------------------------------------------------------------------------
# Register taps
# ---------------------------------------------------------------------------
# A group of sinks is cut into square bins of one bin size. Each bin gets a
# tap on the register nearest its middle, where a cell can stand, and each
# tap a chain of its own from a buffer at the origin. One tree over the
# north strip had 70 um leaf nets and 160 ps edges, and taps in a row along
# one spine of buffers (each tap a step further) spread 150 ps. A small
# group gets one tap. Returns the feed's input pin and pairs of tap input
# pin and tap net.
proc feed_taps {net pins origin name} {
    global clock_bin_size clock_spine_reach
    set locations [lmap pin $pins {pin_location $pin}]
    set xs [lmap location $locations {lindex $location 0}]
    set ys [lmap location $locations {lindex $location 1}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set single [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, [tcl::mathfunc::max {*}$ys] - $y_low) \
        <= $clock_spine_reach}]

    set bins {}
    foreach pin $pins x $xs y $ys {
        set key [expr {$single ? 0 : int(($x - $x_low) / $clock_bin_size) * 1000 + int(($y - $y_low) / $clock_bin_size)}]
        dict lappend bins $key [list $pin $x $y]
    }
    set taps {}
    foreach index [lsort -integer [dict keys $bins]] {
        set members [dict get $bins $index]
        set count [llength $members]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $count}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / $count}]
        set point [lrange [lindex [lsort -real -index 0 [lmap member $members {
            list [expr {hypot([lindex $member 1] - $x, [lindex $member 2] - $y)}] {*}[lrange $member 1 2]
        }]] 0] 1 2]
        set tap [place_buffer $net [lmap member $members {lindex $member 0}] $point ${name}_tap]
        lappend taps [list $point [get_pins $tap/A] [output_net $tap]]
    }

    # A tap in a side strip is fed along the north strip on M6 and down the
    # strip on M7. A straight line from the root to the far end of a side
    # strip put the chain's buffers in the channels on its way, and its
    # nets along the central channel were routed with detours of up to
    # 56 um (build of commit 0092620).
    global slices_west slices_east slices_top
    set heads {}
    foreach tap $taps {
        lassign [lindex $tap 0] tap_x tap_y
        if {($tap_x < $slices_west || $tap_x > $slices_east) && $tap_y < $slices_top} {
            set tap_corners [list [list $tap_x $tap_y] [list $tap_x [lindex $origin 1]] $origin]
            set points [lrange [path_points $tap_corners] 1 end]
        } else {
            set points [lrange [line_points {*}$origin {*}[lindex $tap 0]] 1 end]
        }
        if {[llength $points]} {
            lappend heads [input_of [chain_buffers $net [lindex $tap 1] $points ${name}_feed]]
        } else {
            lappend heads [lindex $tap 1]
        }
    }
    set feed [chain_buffers $net $heads [list $origin] ${name}_feed]
    return [list [input_of $feed] [lmap tap $taps {lrange $tap 1 2}]]
}

# Ungated flops are split by zone (north strip, side strips, channels),
# each zone with its taps fed from the root, and each gate gets a chain of
# its own from the root.
set slices_top 0.0
set slices_west inf
set slices_east 0.0
foreach inst [insts_of_master $slice_master] {
    set box [$inst getBBox]
    set slices_top  [expr {max($slices_top, [um [$box yMax]])}]
    set slices_west [expr {min($slices_west, [um [$box xMin]])}]
    set slices_east [expr {max($slices_east, [um [$box xMax]])}]
}
set zones {}
set gate_pins {}
set root_net [output_net $branch]
foreach pin [net_loads $root_net] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lassign [pin_location $pin] x y
    if {[string match ICG* $cell]} {
        lappend gate_pins $pin
        continue
    } elseif {[string match BUF* $cell]} {
        continue
    } elseif {$y > $slices_top} {
        set zone north
    } elseif {$x < $slices_west} {
        set zone west
    } elseif {$x > $slices_east} {
        set zone east
    } else {
        set zone channels
    }
    dict lappend zones $zone $pin
}
set zone_feeds {}
dict for {zone pins} $zones {
    lassign [feed_taps $root_net $pins [list $root_x $root_y] clk_$zone] entry taps
    lappend zone_feeds $entry $taps
    utl::info FLW 158 [format "%-8s %4d flops, %2d taps" $zone [llength $pins] [llength $taps]]
}
# The copies of one gate get taps of their own from the root, and every
# other gate a chain of its own.
set family_pins {}
foreach pin $gate_pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    regsub {_copy[0-9]+$} $name {} family
    if {[dict exists $gate_families $family]} {
        dict lappend family_pins $family $pin
        continue
    }
    lassign [pin_location $pin] x y
    chain_buffers $root_net $pin [line_points $root_x $root_y $x $y] clk_gate
}
set count 0
dict for {family pins} $family_pins {
    lassign [feed_taps $root_net $pins [list $root_x $root_y] clk_copies$count] entry taps
    utl::info FLW 159 [format "%-30s %2d gates, %2d taps" $family [llength $pins] [llength $taps]]
    incr count
}

# ---------------------------------------------------------------------------
# Ring clock
# ---------------------------------------------------------------------------
# ring_clk enters on the west edge, about 150 um from the ring stop: its
# root and repeaters run straight to the middle of the stop's registers.
set ring_sinks [clock_sinks [$block findNet ring_clk]]
set xs {}
set ys {}
foreach iterm $ring_sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [um $x]
    lappend ys [um $y]
}
set ring_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set ring_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
lassign [pin_centre [$block findBTerm ring_clk]] ring_port_x ring_port_y
set ring_register_pins {}
set ring_gate_pins {}
foreach iterm $ring_sinks {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend ring_gate_pins [sta_pin $iterm]
    } else {
        lappend ring_register_pins [sta_pin $iterm]
    }
}
set ring_root_x [expr {$ring_port_x + 2.0}]
lassign [feed_taps ring_clk $ring_register_pins [list $ring_x $ring_y] ring_registers] ring_entry ring_taps
utl::info FLW 158 [format "%-8s %4d flops, %2d taps" ring [llength $ring_register_pins] [llength $ring_taps]]
set ring_gates [chain_buffers ring_clk $ring_gate_pins [list [list $ring_x [expr {$ring_y + 1.0}]]] ring_gates]
set points [line_points $ring_root_x $ring_port_y $ring_x $ring_y]
chain_buffers ring_clk [net_loads ring_clk] [lrange $points 1 end] ring_trunk
chain_buffers ring_clk [net_loads ring_clk] [list [list $ring_root_x $ring_port_y]] ring_root

# ---------------------------------------------------------------------------
# Placed buffers fixed
# ---------------------------------------------------------------------------
# The tree builder moves the driver of a listed net to its sinks and clones
# it for distant ones, which would leave the root with unbuffered wires of
# 200 um. It leaves a fixed driver alone, so the placed buffers are
# legalized and then fixed until the tree is built.
detailed_placement
foreach name $placed_buffers {
    [$block findInst $name] setPlacementStatus FIRM
}
utl::info FLW 153 "[llength $placed_buffers] placed clock buffers fixed"

# ---------------------------------------------------------------------------
# Leaf trees
# ---------------------------------------------------------------------------
# Only the listed nets get a tree, so the trunk and feeds stay as placed.
# Every gated net is listed, because a gate left out would drive its
# registers unbuffered. A tap with few registers drives them itself, which
# saves the two levels of a tree.
set leaf_nets {}
foreach {entry taps} [concat $zone_feeds [list $ring_entry $ring_taps]] {
    foreach tap $taps {
        if {[llength [net_loads [lindex $tap 1]]] > $clock_tap_sinks} {
            lappend leaf_nets [lindex $tap 1]
        }
    }
}
foreach gate [insts_of_master ICG*] {
    lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
}
lappend leaf_nets [output_net $ring_gates]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_tree_buffers \
    -root_buf [lindex $clock_tree_buffers end] {*}$clock_tree_options
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
# The tree builder does not balance listed nets against each other. The
# taps of each zone are delayed to the latest of them, then each zone and
# gate to the latest group, and then the whole register branch to the
# slices' registers, by chains of small buffers in front of each group.


# Groups as pairs of load pins and register clock pins
proc balance {groups name} {
    set latest 0.0
    foreach {loads sinks} $groups {
        set latest [expr {max($latest, [mean_arrival $sinks])}]
    }
    foreach {loads sinks} $groups {
        set before [mean_arrival $sinks]
        lassign [delay_group $loads $sinks $latest ${name}_delay] count after
        utl::info FLW 155 [format "%-44s %7.1f ps, %2d delay buffers, %7.1f ps" \
            [get_full_name [lindex $loads 0]] $before $count $after]
    }
}

# Delay goes in front of each tap, so that a tap that drives its registers
# is not replaced by a small buffer.
foreach {entry taps} [concat $zone_feeds [list $ring_entry $ring_taps]] {
    if {[llength $taps] > 1} {
        set groups {}
        foreach tap $taps {
            lappend groups [lindex $tap 0] [clock_sinks [$block findNet [lindex $tap 1]]]
        }
        balance $groups clk_tap
    }
}

set groups {}
foreach {entry taps} $zone_feeds {
    set sinks {}
    foreach tap $taps {
        set sinks [concat $sinks [clock_sinks [$block findNet [lindex $tap 1]]]]
    }
    lappend groups $entry $sinks
}
foreach gate [insts_of_master ICG*] {
    if {[[$gate findITerm CLK] getNet] ne "NULL" && [lsearch -exact [get_full_name [get_property [sta_pin [$gate findITerm CLK]] clocks]] clk] >= 0} {
        lappend groups [sta_pin [$gate findITerm CLK]] [clock_sinks [[$gate findITerm GCLK] getNet]]
    }
}
balance $groups clk

set groups {}
foreach iterm [clock_sinks [$block findNet [output_net $ring_gates]]] {
    lappend groups [sta_pin $iterm] [clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]]
}
set sinks {}
foreach tap $ring_taps {
    set sinks [concat $sinks [clock_sinks [$block findNet [lindex $tap 1]]]]
}
lappend groups $ring_entry $sinks
balance $groups ring

set slice_arrival 0.0
foreach {side pins x y} $slice_groups {
    foreach pin $pins {
        set slice_arrival [expr {$slice_arrival + [get_property $pin arrival_max_rise] / 8}]
    }
}
set target [expr {$slice_arrival + $slice_insertion}]
set registers [register_sinks [$block findNet $root_net]]
set before [mean_arrival $registers]
lassign [delay_group [input_of $branch] $registers $target clk_branch_delay] count after
utl::info FLW 156 [format "slices %.1f + %.1f ps, registers %.1f ps, %d delay buffers, %.1f ps" \
    $slice_arrival $slice_insertion $before $count $after]
if {$after < $target - 2 * $clock_balance_margin} {
    utl::warn FLW 157 [format "registers %.1f ps ahead of the slices' registers" [expr {$target - $after}]]
}

# The pass-through gates at the side edges can leave the top's registers
# later than the slices' registers. The trunk is then delayed at the
# junction by the difference, so that paths between the levels stay
# balanced.
set slice_pins [lmap inst [insts_of_master $slice_master] {$inst findITerm clk}]
if {$after > $target + 2 * $clock_balance_margin} {
    lassign [delay_group [input_of $junction] $slice_pins [expr {$after - $slice_insertion}] clk_trunk_delay] \
        count slice_after
    utl::info FLW 160 [format "slice pins %.1f ps, %d delay buffers, %.1f ps" $slice_arrival $count $slice_after]
}

# ---------------------------------------------------------------------------
# Placed buffers released
# ---------------------------------------------------------------------------
# Legalization after the tree pads every cell, and a fixed buffer placed
# without padding then fails the placement check (DPL-0011).
foreach name $placed_buffers {
    [$block findInst $name] setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Delay cells for the repair after the tree
# ---------------------------------------------------------------------------
# The input ports miss hold by 60 to 85 ps on a tree of about 500 ps, and
# the platform's *xp* pattern bars the delay cells. They are freed for the
# rest of this stage, which a later stage's load_design bars again.
if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
}
