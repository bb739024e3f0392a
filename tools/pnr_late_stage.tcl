# ------------------------------------------------------------------------------
# pnr_late_stage.tcl  laypnr entry for the recovery stages of a routed design
# ------------------------------------------------------------------------------
# Run as tools/pnr_stage.tcl is, for the stages that edit a routed design in
# place. They keep to a file of their own, so that the stamps of the stages
# that read tools/pnr_stage.tcl stay as they are.

source tools/pnr_hooks.tcl

# Markers left by an incremental detailed route
proc mend_route_markers {} {
    finish_route
}

# DRT-9890 and ANT-9700 are let pass as in tools/pnr_stage.tcl
switch $::env(PNR_STAGE) {
    hold_recovery -
    size_recovery {
        check_run -allow {DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas}
    }
    default {
        error "pnr_late_stage: no checks named for stage $::env(PNR_STAGE)"
    }
}
source flow/$::env(PNR_STAGE).tcl
