# ===========================================================================
# finish.tcl : fill, final files, stream-out and extracted timing
# ===========================================================================

source flow/lib/setup.tcl
source flow/lib/fp_util.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
# The stage that the final reads: the ECO (5_3_eco), or another routed
# stage that the level's make rules name in FINAL_SOURCE.
set final_source [expr {[info exists env(FINAL_SOURCE)] && $env(FINAL_SOURCE) ne ""
    ? $env(FINAL_SOURCE) : "5_3_eco"}]
load_design $build/$final_source.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement $route_fill_cells
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Database, netlist and DEF
# ---------------------------------------------------------------------------
# Extraction drops the router's patches, so every file is written first.
write_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $route_fill_cells $tap_cell] $build/6_final.v

# ---------------------------------------------------------------------------
# Stream-out
# ---------------------------------------------------------------------------
# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written beside it. Cells listed in gds_allow_empty have no layout
# in the platform and stay empty.
set lyt $build/6_final.lyt
exec $env(PYTHON_EXE) $env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $klayout_tech --output $lyt --reference-dir $build \
    --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs
set gds_files $cell_gds
if {[info exists macro_gds]} {
    set gds_files [concat $gds_files $macro_gds]
}
set allow_empty [expr {[info exists gds_allow_empty] ? $gds_allow_empty : ""}]
exec env GDS_ALLOW_EMPTY=$allow_empty klayout -zz \
    -rd design_name=$top -rd in_def=$build/6_final.def -rd in_files=$gds_files \
    -rd seal_file= -rd layer_map= -rd out_file=$build/6_final.gds -rd tech_file=$lyt \
    -r $env(FLOW_HOME)/util/def2stream.py >& $build/logs/6_final.gds.log
utl::info FLW 200 "[file size $build/6_final.gds] bytes in $build/6_final.gds"

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
# The rules hold one process corner, read into every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
# The SPEF stays for flat timing across the levels.
set spef $build/6_final.extracted.spef
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

report_stage 6_final 1
report_paths 6_final
report_checks -path_delay min -group_path_count 20 -format end > $build/reports/6_final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final.slew.rpt
file delete $build/reports/6_final.clock.rpt
foreach corner $corners {
    report_clock_latency -scenes $corner >> $build/reports/6_final.clock.rpt
    report_clock_skew -scenes $corner    >> $build/reports/6_final.clock.rpt
}

set file [open $build/reports/6_final.corners.rpt w]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        puts $file [format "%-5s %-6s wns %8.1f ps  tns %10.1f ps" $corner $check \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
close $file
puts [exec cat $build/reports/6_final.corners.rpt]
