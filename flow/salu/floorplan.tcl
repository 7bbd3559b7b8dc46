# ===========================================================================
# floorplan.tcl : stage top outline, slices, regions, pins and grid
# ===========================================================================

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Four columns of slices between the side strips, two rows between the
# south strip and the north strip, all sized from the slice's abstract.
set block [ord::get_db_block]
set slice [[ord::get_db] findMaster $slice_master]
set slice_width  [um [$slice getWidth]]
set slice_height [um [$slice getHeight]]

set width  [expr {2 * $side_strip + 4 * $slice_width + 3 * $column_channel}]
set height [expr {$south_strip + 2 * $slice_height + $row_channel + $north_strip}]
utl::info FLW 140 [format "slice %.3f x %.3f, die %.3f x %.3f" \
    $slice_width $slice_height $width $height]

initialize_floorplan -die_area "0 0 $width $height" \
    -core_area "0 $core_margin $width [expr {$height - $core_margin}]" -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# Columns 0 and 2 stand R0 in the north row and MX in the south row,
# columns 1 and 3 MY and R180, so that every slice turns its pins to the
# central channel and its cm_* and clk corner to its group's centre.
set south_y [expr {$south_strip}]
set north_y [expr {$south_strip + $slice_height + $row_channel}]
#
# The slice is a whole number of M3 pitches wide, so a mirrored slice puts its
# M3 pins half a pitch off the top's M3 tracks, and one of them then had no
# access point (DRT-0073). Columns 1 and 3 stand half an M3 pitch east.
set m3_pitch [um [[[ord::get_db_tech] findLayer M3] getPitch]]
set column 0
foreach names $slice_columns {
    set x [expr {$side_strip + $column * ($slice_width + $column_channel) + ($column % 2) * $m3_pitch / 2}]
    lassign [expr {$column % 2 ? {MY R180} : {R0 MX}}] north_orient south_orient
    lassign $names north_name south_name
    foreach name [list $north_name $south_name] y [list $north_y $south_y] \
        orient [list $north_orient $south_orient] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
            utl::error FLW 141 "no slice $name"
        }
        fix_macro $inst $x $y $orient
    }
    incr column
}
if {[llength [insts_of_master $slice_master]] != 8} {
    utl::error FLW 142 "expected 8 slices"
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# Each salu_min4 sits where its group's four corners meet, and spreads
# along the central channel at most. A box of 40 x 10.8 um held 201 um2 of
# cells with the timing-driven sizing (a least density of 0.51 against the
# target of 0.55): global placement diverged in it on a scratch run and
# went back to a snapshot at 19% overflow, which cost the hash cycle 230 ps,
# and the repair after the global route had no room for its buffers there
# (build of commit acedca2). The box is 60 um long.
set min4_half_length 30.0
set centre_y [expr {$south_y + $slice_height + $row_channel / 2}]
foreach pattern $min4_cells group {a b} first_column {0 2} {
    set centre_x [expr {$side_strip + $first_column * ($slice_width + $column_channel) \
        + $slice_width + $column_channel / 2}]
    set cells [insts_named $pattern]
    if {![llength $cells]} {
        utl::error FLW 143 "no cells match $pattern"
    }
    keep_in_region min4_$group $cells [expr {$centre_x - $min4_half_length}] [expr {$centre_y - $row_channel / 2}] \
        [expr {$centre_x + $min4_half_length}] [expr {$centre_y + $row_channel / 2}]
}

# The pass-through stage registers and their clock gates stay in the side
# strips.
set strip_top [expr {$north_y + $slice_height}]
foreach patterns [list $passthru_west_cells $passthru_east_cells] side {west east} \
    x0 [list 0.0 [expr {$width - $side_strip}]] {
    set cells {}
    foreach pattern $patterns {
        foreach inst [insts_named $pattern] {
            if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
                lappend cells $inst
            }
        }
    }
    if {![llength $cells]} {
        utl::error FLW 144 "no registers match $patterns"
    }
    keep_in_region passthru_$side $cells $x0 $core_margin [expr {$x0 + $side_strip}] $strip_top
}

# The scan port buffers stay at the foot of the middle channel, beside their
# pins. Placed freely, a buffer sat by the slice pin and drove 137 um of wire
# to its port at 200 ps, and repair left that wire alone.
set channel_x0 [expr {$side_strip + 2 * $slice_width + $column_channel + $m3_pitch / 2}]
keep_in_region scan_ports {} $channel_x0 $core_margin [expr {$channel_x0 + $column_channel - $m3_pitch / 2}] \
    [expr {$south_strip + 6.0}]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# clk enters at the middle of the north edge, where the trunk starts. The
# request inputs take the middle of the edge too, so that the hash unit and
# the broadcast start from the centre.
proc pins_of {prefixes} {
    set names {}
    foreach prefix $prefixes {
        set names [concat $names [port_names $prefix]]
    }
    return $names
}
set middle [expr {$width / 2}]
set_io_pin_constraint -pin_names clk -region top:[expr {$middle - 2.0}]-[expr {$middle + 2.0}]
set_io_pin_constraint -pin_names [pins_of $pins_middle] -region top:[expr {$middle - 100.0}]-[expr {$middle + 100.0}]
set_io_pin_constraint -pin_names [pins_of $pins_north] -region top:2.0-[expr {$width - 2.0}]
set_io_pin_constraint -pin_names [pins_of $pins_west] -region left:2.0-[expr {$height - 2.0}]
set_io_pin_constraint -pin_names [pins_of $pins_east] -region right:2.0-[expr {$height - 2.0}]
# Each input of the pass-through bus and the ring stands at the height of
# its output on the other edge, so that the bit's two registers and the
# repeaters between them can stand on one line (repeaters.tcl). Ordered
# independently, a bit's pins stood up to 110 um apart, and its first
# planned segment ran about 210 um (build of commit acedca2).
set mirrored {}
foreach name [pins_of {pt_in_ ring_in_}] {
    set partner [string map {_in_ _out_} $name]
    if {[$block findBTerm $partner] eq "NULL"} {
        utl::error FLW 145 "no output $partner for input $name"
    }
    lappend mirrored $name $partner
}
set_io_pin_constraint -mirrored_pins $mirrored
# The scan pins stand at the foot of the middle channel, where repeaters can
# be placed on their way from the slices. Under a slice their wires crossed
# it unrepeated and reached 240 ps of transition.
set_io_pin_constraint -pin_names [pins_of $pins_south] \
    -region bottom:[expr {$channel_x0 + 0.5}]-[expr {$channel_x0 + $column_channel - 0.5}]

# ---------------------------------------------------------------------------
# Taps and grid
# ---------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

source flow/lib/pdn.tcl
