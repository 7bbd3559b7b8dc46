# ===========================================================================
# place.tcl : repair, detailed placement and setup repair
# ===========================================================================

source flow/lib/setup.tcl
source flow/lib/fp_util.tcl
load_design $build/3_1_global.odb
set_layers
estimate_parasitics -placement
set released [release_regions]

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Buffer removal in the timing repair can leave slow edges on long nets.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_stage 3_place

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
source flow/lib/report.tcl
report_stage 3_place 1
report_paths 3_place
set file [open $build/reports/3_place.regions.rpt w]
report_regions $released $file
close $file
