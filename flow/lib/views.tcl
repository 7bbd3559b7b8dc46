# ===========================================================================
# views.tcl : abstract or one corner's timing model of the placed slice
# ===========================================================================

source flow/lib/setup.tcl
set views $build/views
file mkdir $views

# ---------------------------------------------------------------------------
# Constraints without driving cells
# ---------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc of the
# model, so the views are written from a copy of the SDC without them.
set source [open $env(SDC)]
set kept {}
set command ""
foreach line [split [read $source] "\n"] {
    append command $line "\n"
    if {![info complete $command] || [regexp {\\\n$} $command]} {
        continue
    }
    if {![regexp {^\s*set_driving_cell\M} $command]} {
        append kept $command
    }
    set command ""
}
close $source
set sdc $views/$top.[lindex $corners 0].sdc
set file [open $sdc w]
puts -nonewline $file $kept
close $file

load_design $build/3_place.odb $sdc
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
if {$env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
} else {
    set_clock_latency -source 0 [all_clocks]
    set corner [lindex $corners 0]
    set lib $views/${top}_$corner.lib
    write_timing_model -library_name ${top}_$corner -cell_name $top $lib

    # Before the tree the model's arcs count from an ideal clock, but its
    # clock tree path still holds the latency through the clock gates, which
    # a top with an ideal clock takes off every output arc (190 ps). Those
    # groups are dropped until the slice has its tree.
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        set file [open $lib]
        set text [read $file]
        close $file
        set pattern {\n *timing\(\) \{\n[^{}]*timing_type : (min|max)_clock_tree_path;(?:[^{}]*\{[^{}]*\})*[^{}]*\}}
        set dropped [regsub -all $pattern $text {} text]
        if {[string match *clock_tree_path* $text]} {
            utl::error FLW 171 "clock tree path groups left in $lib"
        }
        set file [open $lib w]
        puts -nonewline $file $text
        close $file
        utl::info FLW 170 "$dropped clock tree path groups dropped from $lib"
    }
}
