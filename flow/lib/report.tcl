# ===========================================================================
# report.tcl : cell counts, flavours, area and timing of a stage
# ===========================================================================

proc cell_counts {} {
    set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 macros 0 \
        buffers 0 inverters 0 ties 0 taps 0 lvt 0 slvt 0 cell_area 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            continue
        }
        if {[string match FILL* $name] || [string match DECAP* $name]} {
            continue
        }
        dict incr counts cells
        dict set counts cell_area [expr {[dict get $counts cell_area] + \
            [um [$master getWidth]] * [um [$master getHeight]]}]
        switch -glob $name {
            SDF*   { dict incr counts flops; dict incr counts scan_flops }
            DFF*   { dict incr counts flops }
            ICG*   { dict incr counts clock_gates }
            BUF*   { dict incr counts buffers }
            HB*    { dict incr counts buffers }
            INV*   { dict incr counts inverters }
            TIE*   { dict incr counts ties }
        }
        if {[string match *_ASAP7_75t_SL $name]} {
            dict incr counts slvt
        } elseif {[string match *_ASAP7_75t_L $name]} {
            dict incr counts lvt
        }
    }
    return $counts
}

proc report_stage {stage {timing 0}} {
    global build corners
    set counts [cell_counts]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set macro_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
        }
    }
    set cell_area [dict get $counts cell_area]
    set file [open $build/reports/$stage.rpt w]
    puts $file [format "%-24s %s" stage $stage]
    puts $file [format "%-24s %.3f x %.3f" core_um [um [$core dx]] [um [$core dy]]]
    puts $file [format "%-24s %.1f" core_area_um2 $core_area]
    puts $file [format "%-24s %.1f" cell_area_um2 $cell_area]
    puts $file [format "%-24s %.1f" macro_area_um2 $macro_area]
    puts $file [format "%-24s %.1f" utilization_pct \
        [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
    dict for {key value} $counts {
        if {$key ne "cell_area"} {
            puts $file [format "%-24s %d" $key $value]
        }
    }
    set flavoured [expr {[dict get $counts lvt] + [dict get $counts slvt]}]
    if {$flavoured > 0} {
        puts $file [format "%-24s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / $flavoured}]]
    }
    if {$timing} {
        puts $file [format "%-24s %.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        puts $file [format "%-24s %.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
        foreach net {VDD VSS} {
            set state [expr {[catch {check_power_grid -net $net -dont_require_terminals}] ? "open" : "connected"}]
            puts $file [format "%-24s %s" grid_$net $state]
        }
    }
    close $file
    puts [exec cat $build/reports/$stage.rpt]
}

proc report_paths {stage {count 20}} {
    global build
    report_checks -path_delay max -group_path_count $count -format end \
        > $build/reports/$stage.endpoints.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $build/reports/$stage.paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $build/reports/$stage.drv.rpt
    global path_reports
    foreach {name selection} $path_reports {
        eval [list report_checks -path_delay max] $selection \
            [list -fields {slew cap fanout} -digits 1 > $build/reports/$stage.$name.rpt]
    }
}
