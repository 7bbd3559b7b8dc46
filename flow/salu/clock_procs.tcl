# ===========================================================================
# clock_procs.tcl : stage top clock helpers, for the tree and for its
# balance on the global route
# ===========================================================================

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_location {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [lmap coordinate [$inst getLocation] {um $coordinate}]
}

# Points from the far end (x1, y1) back towards (x0, y0), the near end
# itself left out. Steps count the routed (Manhattan) length, at most one
# trunk step each.
proc line_points {x0 y0 x1 y1} {
    global clock_trunk_step
    set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $clock_trunk_step)))}]
    set points {}
    for {set k 0} {$k < $steps} {incr k} {
        lappend points [list [expr {$x1 + ($x0 - $x1) * $k / double($steps)}] \
            [expr {$y1 + ($y0 - $y1) * $k / double($steps)}]]
    }
    return $points
}

# Points along a path of corners, from its far end (the first corner) back
# towards its near end (the last, left out), in equal steps of routed length
# of at most one trunk step each. A path of two corners gives the points of
# line_points.
proc path_points {corners} {
    global clock_trunk_step
    set lengths {}
    set total 0.0
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        lappend lengths $length
        set total [expr {$total + $length}]
    }
    set steps [expr {max(1, int(ceil($total / $clock_trunk_step)))}]
    set points {}
    for {set k 0} {$k < $steps} {incr k} {
        set distance [expr {$total * $k / double($steps)}]
        set leg 0
        while {$leg < [llength $lengths] - 1 && $distance > [lindex $lengths $leg]} {
            set distance [expr {$distance - [lindex $lengths $leg]}]
            incr leg
        }
        lassign [lindex $corners $leg] x0 y0
        lassign [lindex $corners [expr {$leg + 1}]] x1 y1
        set length [lindex $lengths $leg]
        set fraction [expr {$length > 0 ? $distance / $length : 0.0}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    return $points
}

# One placed buffer in front of the loads. The tool appends a number to
# the name, so the name made is returned. Nets take a name of their own,
# since a buffer and a net of one name break the Verilog netlist.
proc place_buffer {net loads point name {cell ""}} {
    global clock_trunk_buffer placed_buffers
    if {$cell eq ""} {
        set cell $clock_trunk_buffer
    }
    set options [expr {[llength $loads] > 1 ? [list -net $net] : {}}]
    set buffer [get_full_name [insert_buffer {*}$options -load_pins $loads \
        -buffer_cell $cell -location $point -buffer_name $name -net_name ${name}_net]]
    mark_clock $buffer
    lappend placed_buffers $buffer
    return $buffer
}

# A new net is a signal net to the estimator, which then takes the signal
# layers' resistance for it, and to the global router, which then routes it
# outside the clock layers.
proc mark_clock {buffer} {
    [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet] setSigType CLOCK
}

# Buffers at the points in turn, the first driving the loads
proc chain_buffers {net loads points name {cell ""}} {
    set buffers {}
    foreach point $points {
        set buffer [place_buffer $net $loads $point $name $cell]
        set loads [get_pins $buffer/A]
        lappend buffers $buffer
    }
    return $buffers
}

proc input_of {buffers} {
    return [get_pins [lindex $buffers end]/A]
}

proc output_net {buffers} {
    return [get_full_name [get_nets -of_objects [get_pins [lindex $buffers end]/Y]]]
}

proc net_loads {net} {
    return [get_pins -of_objects [get_nets $net] -filter "direction == input"]
}

# Clock pins of the registers, gates and slices below a net, through buffers
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set sinks [concat $sinks [clock_sinks [$output getNet]]]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Register clock pins below a net, through buffers and gates
proc register_sinks {net} {
    set registers {}
    foreach iterm [clock_sinks $net] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set registers [concat $registers [clock_sinks [[$inst findITerm GCLK] getNet]]]
        } else {
            lappend registers $iterm
        }
    }
    return $registers
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Mean late arrival in ps at the flops and slices among the pins
proc mean_arrival {iterms} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        set master [[$iterm getInst] getMaster]
        if {[string match SDF* [$master getName]] || [$master isBlock]} {
            set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}


# The first step of a chain is taken as the last one measured, so that a
# small remainder is not overshot by a whole buffer.
set ::delay_step 0.0
proc delay_group {loads sinks target name} {
    global clock_delay_buffer clock_balance_margin delay_step
    set arrival [mean_arrival $sinks]
    set step $delay_step
    set count 0
    set location [pin_location [lindex $loads 0]]
    while {$target - $arrival > max($clock_balance_margin, $step / 2)} {
        set buffer [get_full_name [insert_buffer -load_pins $loads -buffer_cell $clock_delay_buffer \
            -location $location -buffer_name $name -net_name ${name}_net]]
        mark_clock $buffer
        set loads [get_pins $buffer/A]
        set before $arrival
        set arrival [mean_arrival $sinks]
        set step [expr {$arrival - $before}]
        set delay_step $step
        incr count
        if {$step <= 0.0} {
            utl::error FLW 154 "delay buffer $buffer added no delay"
        }
    }
    return [list $count $arrival]
}

# Slice insertion delay: mean of the early and late clock tree paths of the
# slice's slow view. A view of the placed slice has none, and the setting
# slice_insertion stands in for it.
proc slice_view_insertion {} {
    global corners slice_insertion
    set slice_lib [lindex [macro_libs [lindex $corners 0]] 0]
    set file [open $slice_lib]
    set text [read $file]
    close $file
    set tree_paths {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("\s*([0-9.]+)} $side]
        if {[regexp $pattern $text -> value]} {
            lappend tree_paths $value
        }
    }
    if {[llength $tree_paths] == 2} {
        set insertion [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2}]
        utl::info FLW 150 [format "slice insertion %.1f ps from its view" $insertion]
        return $insertion
    }
    utl::warn FLW 151 [format "no clock tree path in %s, slice insertion taken as %.1f ps" \
        $slice_lib $slice_insertion]
    return $slice_insertion
}
