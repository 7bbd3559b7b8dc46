# ===========================================================================
# checks.tcl : constraint, macro and supply checks after global placement
# ===========================================================================

source flow/lib/setup.tcl
source flow/lib/fp_util.tcl

set failures {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The SDC is read again with the log captured, because a pattern that
# matches nothing is only a warning to the timer.
read_db $build/3_1_global.odb
utl::teeStringBegin
read_sdc $env(SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[regexp {(STA-\d+).*(not found|matches nothing|no match)} $line -> id]} {
        lappend failures "sdc: $line"
    }
}

source $platform_dir/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: $line"
    }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro: $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        lappend failures "macro: $name has orientation $orient"
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps [$other getName]"
        }
    }
    lappend placed_macros $inst
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Cells are not on their rows yet, so the grid is checked by itself and each
# cell by its supply nets.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply: $net grid: $message"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set report [open $build/reports/ci_checks.rpt w]
foreach failure $failures {
    puts $report $failure
}
puts $report "macros checked: [llength $placed_macros]"
puts $report "failures: [llength $failures]"
close $report
puts [exec tail -20 $build/reports/ci_checks.rpt]
if {[llength $failures]} {
    utl::error FLW 130 "[llength $failures] check(s) failed, see $build/reports/ci_checks.rpt"
}
