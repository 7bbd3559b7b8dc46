# ===========================================================================
# pdn.tcl : power grid of either level
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Cell rails and M5 straps
# ---------------------------------------------------------------------------
if {$pdn_pin_layer ne ""} {
    define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
} else {
    define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_strap_width -pitch $pdn_strap_pitch \
    -spacing [expr {$pdn_strap_pitch / 2 - $pdn_strap_width}] -offset $pdn_strap_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ---------------------------------------------------------------------------
# Top mesh
# ---------------------------------------------------------------------------
# The deck wants wider cut spacing than pdngen's default arrays give on V6
# and V8, hence the cut pitches.
if {[info exists pdn_mesh_pitch]} {
    dict for {layer width} $pdn_mesh_width {
        set pitch [dict get $pdn_mesh_pitch $layer]
        add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
            -spacing [expr {$pitch / 2 - $width}] -offset [dict get $pdn_mesh_offset $layer] \
            -extend_to_boundary
    }
    add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $pdn_macro_masters \
    -halo {0 0 0 0}
add_pdn_connect -grid macros -layers $pdn_macro_connect {*}$pdn_macro_connect_args

pdngen
