# ===========================================================================
# revision.tcl : hold uncertainty and transition limits by revision
# ===========================================================================

if {[info exists ::env(SALU_REVISION)] && $::env(SALU_REVISION) ne ""} {
    set revision $::env(SALU_REVISION)
} else {
    set revision A0
}

# Figures in ps
switch -- $revision {
    A0 {
        set hold_uncertainty 5
        set data_transition  100
    }
    B0 {
        set hold_uncertainty 10
        set data_transition  75
    }
    default {
        error "SALU_REVISION must be A0 or B0, not $revision"
    }
}
set setup_uncertainty 30
set clock_transition  60
