# ===========================================================================
# clock.tcl : row slice clock tree from its corner pin
# ===========================================================================

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers. Their pins leave the clock net until the
# register tree stands.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [insts_of_master $sram_master] {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin [$pin getNet]
    $pin disconnect
}

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets

# ---------------------------------------------------------------------------
# SRAMs on the register tree
# ---------------------------------------------------------------------------
# Each SRAM gets a buffer of its own, fed from the net two levels above the
# nearest leaf of the ungated tree. The buffer stands beside that net's
# driver and carries the long wire to the SRAM itself. Hung on the leaf's
# parent, that wire took the leaves' input slew to 110 ps after global
# route. Clock gates end the walk, since a gated leaf would stop the SRAM
# clock.
set index 0
set sram_buffers {}
foreach {pin root_net} $sram_clock_pins {
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set nearest_distance inf
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[lsearch -exact $clock_buffers $master] >= 0 || $master eq $clock_root_buffer} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[string match SDF* $master]} {
                set leaf 1
            }
        }
        set driver [$net getFirstOutput]
        if {!$leaf || $driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest [$driver getInst]
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 180 "no leaf of [$root_net getName] for [[$pin getInst] getName]"
    }

    set tap [[$nearest findITerm A] getNet]
    set tap [[[[$tap getFirstOutput] getInst] findITerm A] getNet]
    lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
    $pin connect $tap
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer \
        -load_pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
        -location [list [um $tap_x] [um $tap_y]] \
        -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index]
    lappend sram_buffers [get_full_name $buffer] $pin
    utl::info FLW 181 [format "%-36s from %s" [[$pin getInst] getName] [$tap getName]]
    incr index
}

# Repeaters on the SRAM wires
# The upper SRAMs' clock pins stand about 100 um from the buffers beside the
# tree's root, and that wire alone gave 190 to 220 ps of transition after
# global route. The repeaters are placed on the SRAM wires alone, because
# repair_clock_nets also cut the register tree's nets and left the cm_min
# port registers 40 ps behind the mean arrival.
set sram_width [um [[[lindex [insts_of_master $sram_master] 0] getMaster] getWidth]]
set column_x0 [expr {$sram_width + $sram_halo + 1.0}]
set column_x1 [expr {[um [[$block getDieArea] xMax]] - $sram_width - $sram_halo - 1.0}]
set sram 0
foreach {buffer pin} $sram_buffers {
    lassign [lmap coordinate [[$block findInst $buffer] getLocation] {um $coordinate}] x0 y0
    set pin_box [$pin getBBox]
    set x1 [expr {min(max([um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]], $column_x0), $column_x1)}]
    set y1 [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $sram_clock_wire_length))}]
    set loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    for {set step 0} {$step < $steps - 1} {incr step} {
        set fraction [expr {double($step + 1) / $steps}]
        set point [list [expr {$x1 + ($x0 - $x1) * $fraction}] [expr {$y1 + ($y0 - $y1) * $fraction}]]
        set repeater [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $loads -location $point \
            -buffer_name clkrep_sram_${sram}_$step -net_name clknet_sram_${sram}_$step]
        set loads [get_pins [get_full_name $repeater]/A]
    }
    utl::info FLW 182 "[expr {max($steps - 1, 0)}] repeaters on the clock wire of SRAM $sram"
    incr sram
}

# ---------------------------------------------------------------------------
# Port buffer
# ---------------------------------------------------------------------------
# The roots stand at the middle of their sinks, and the port's driver can't
# carry the wire from the corner pin within the clock transition limit.
set port_box [[$block findBTerm clk] getBBox]
insert_buffer -buffer_cell $clock_root_buffer -net clk \
    -location [list [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
                    [um [expr {[[$block getCoreArea] yMin] + 1}]]] \
    -buffer_name clkbuf_port -net_name clknet_port
