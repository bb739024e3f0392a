# ------------------------------------------------------------------------------
# pnr_stage.tcl  laypnr entry for one layout stage
# ------------------------------------------------------------------------------
# Run as: laypnr --no-guess -exit tools/pnr_stage.tcl, with PNR_STAGE naming the
# flow script. Under --no-guess laypnr ends every run on its own checks, timing
# among them. A stage ends here only on the checks that fit it, because slack
# before the clock tree is reported, not judged.

switch $::env(PNR_STAGE) {
    floorplan { check_run {power_grid} }
    place     { check_run {placement power_grid} }
    clock     { check_run {placement power_grid} }
    default   { error "pnr_stage: no checks named for stage $::env(PNR_STAGE)" }
}

source flow/$::env(PNR_STAGE).tcl
