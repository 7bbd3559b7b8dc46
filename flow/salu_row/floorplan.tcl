# ===========================================================================
# floorplan.tcl : row slice outline, SRAMs, pins and grid
# ===========================================================================

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Width follows the two SRAM pairs along the north edge, height the measured
# area at the planned utilization. Heights step by 2.16 um so that the SRAM
# pins, flush with the north edge, sit on the M4 tracks. The core stops two
# rows short of the south and north edges to keep the outer rails whole.
set srams [insts_of_master $sram_master]
if {[llength $srams] != 4} {
    utl::error FLW 120 "expected 4 $sram_master, found [llength $srams]"
}
set sram_width  [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
set pair_width  [expr {2 * $sram_width + $sram_pair_gap}]

lassign [design_area] cell_area macro_area
set width  [snap_up [expr {2 * $pair_width + 5.0}] 0.432]
set core_margin 0.54
set height [snap_up [expr {($cell_area + $macro_area) / $core_utilization / $width + 2 * $core_margin}] 2.16]
set core_top [expr {$height - $core_margin}]
utl::info FLW 121 [format "cells %.1f um2, macros %.1f um2, outline %.3f x %.3f, utilization %.1f%%" \
    $cell_area $macro_area $width $height \
    [expr {100 * ($cell_area + $macro_area) / ($width * ($height - 2 * $core_margin))}]]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $core_margin $width $core_top" \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Two face-to-face pairs flush with the north edge. The west SRAM of each
# pair is mirrored so that both face their pins into the pair's gap.
set sram_y [expr {$height - $sram_height}]
set pair_x [list 0.0 [expr {$width - $pair_width}]]
set gaps {}
foreach x $pair_x pair {0 1} {
    fix_macro [lindex $srams [expr {2 * $pair}]] $x $sram_y MY
    fix_macro [lindex $srams [expr {2 * $pair + 1}]] [expr {$x + $sram_width + $sram_pair_gap}] $sram_y R0
    lappend gaps [list [expr {$x + $sram_width}] [expr {$x + $sram_width + $sram_pair_gap}]]
}

# Blockages
# The band of the SRAMs takes cells only in the two gaps, and loses its rows
# elsewhere. A strip below the SRAMs keeps cells off their edges.
set band_y [expr {$sram_y - $sram_halo}]
set x0 0.0
foreach gap [concat $gaps [list [list $width $width]]] {
    lassign $gap gap_x0 gap_x1
    set x1 [expr {min($gap_x0 + $sram_halo, $width)}]
    block_cells $x0 $band_y $x1 $height
    cut_rows_in_box $x0 $band_y $x1 $height
    set x0 [expr {$gap_x1 - $sram_halo}]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Every pin is on the south edge; cm_* and clk take its east end, where
# the four slices of a group meet.
set corner_pins [concat [port_names cm_] clk]
set other_pins  {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $corner_pins} {
        continue
    }
    lappend other_pins $name
}
set corner_x [expr {$width - 11.0}]
set_io_pin_constraint -pin_names $corner_pins -region bottom:$corner_x-[expr {$width - 0.5}]
set_io_pin_constraint -pin_names $other_pins -region bottom:1.0-[expr {$corner_x - 0.5}]

# ---------------------------------------------------------------------------
# Taps and grid
# ---------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

source flow/lib/pdn.tcl
