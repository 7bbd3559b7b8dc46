# ===========================================================================
# fp_util.tcl : floorplan procedures used by both levels
# ===========================================================================

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cell and macro area of the linked netlist, in um2
proc design_area {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

proc insts_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc insts_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc port_names {prefix} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $prefix* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# Fixed macro at a lower-left corner (um), whatever its orientation
proc fix_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    utl::info FLW 110 [format "%-28s %-16s %9.3f %9.3f %s" [$inst getName] \
        [[$inst getMaster] getName] $x $y $orient]
}

# Hard placement blockage over a box in um
proc block_cells {x0 y0 x1 y1} {
    odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# Region that keeps a group of instances inside a box in um
proc keep_in_region {name insts x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    utl::info FLW 111 [format "region %-12s %5d cells in %.2f %.2f %.2f %.2f" \
        $name [llength $insts] $x0 $y0 $x1 $y1]
}

# Rows end at the edges of a blocked box, so that no endcap lands inside it
proc cut_rows_in_box {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set x0 [dbu $x0]
    set y0 [dbu $y0]
    set x1 [dbu $x1]
    set y1 [dbu $y1]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] origin_x origin_y
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set left_sites [expr {($x0 - $origin_x) / $step}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL \
                $left_sites $step
        }
        set right_x [expr {$origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step}]
        set right_sites [expr {($row_end - $right_x) / $step}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $right_x $origin_y $orient HORIZONTAL \
                $right_sites $step
        }
    }
}

# Port buffers of the named ports join a region's group
proc add_port_buffers {group_name prefixes} {
    set block [ord::get_db_block]
    set group [$block findGroup $group_name]
    set added 0
    foreach prefix $prefixes {
        foreach name [port_names $prefix] {
            set net [[$block findBTerm $name] getNet]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
                    $group addInst $inst
                    incr added
                }
            }
        }
    }
    utl::info FLW 112 "region $group_name: $added port buffers added"
}

# Regions guide global placement only: the legalizer takes them as fences,
# which would keep repair and clock buffers out of the strips. Each group's
# box and members are returned for a later check.
proc release_regions {} {
    set block [ord::get_db_block]
    set released {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        set box [lindex [$region getBoundaries] 0]
        set members [$group getInsts]
        lappend released [list [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
        foreach inst $members {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    return $released
}

# Members of each released region that legalization left outside its box
proc report_regions {released file} {
    foreach entry $released {
        lassign $entry name box members
        lassign $box x0 y0 x1 y1
        set outside 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
                incr outside
            }
        }
        puts $file [format "region %-16s %5d cells, %4d outside" $name [llength $members] $outside]
    }
}

# Registers matching the patterns are spread over a box (um), row by row in
# the order of their x and without overlap, and held there while the logic
# between them is placed. Returns the anchored instances.
proc anchor_registers {patterns x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set row_height [um [[$row getSite] getHeight]]
    set site_width [um [[$row getSite] getWidth]]
    set row_y [um [lindex [$row getOrigin] 1]]
    set y0 [expr {$row_y + [snap_up [expr {$y0 - $row_y}] $row_height]}]
    set rows [expr {int(($y1 - $y0) / $row_height) - 1}]
    set found {}
    foreach pattern $patterns {
        foreach inst [insts_named $pattern] {
            if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
                lappend found [list [lindex [$inst getLocation] 0] $inst]
            }
        }
    }
    set row_end [lrepeat $rows $x0]
    set anchored {}
    set index 0
    foreach entry [lsort -integer -index 0 $found] {
        set inst [lindex $entry 1]
        set width [um [[$inst getMaster] getWidth]]
        set slot [expr {$index % $rows}]
        set x [expr {max([um [lindex $entry 0]], [lindex $row_end $slot])}]
        set x [snap_up [expr {min($x, $x1 - $width)}] $site_width]
        lset row_end $slot [expr {$x + $width + $site_width}]
        $inst setLocation [dbu $x] [dbu [expr {$y0 + $slot * $row_height}]]
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        incr index
    }
    utl::info FLW 113 [format "%d registers anchored in %.2f %.2f %.2f %.2f" \
        [llength $anchored] $x0 $y0 $x1 $y1]
    return $anchored
}
