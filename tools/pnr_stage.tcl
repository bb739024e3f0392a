# ------------------------------------------------------------------------------
# pnr_stage.tcl  laypnr entry for one layout stage
# ------------------------------------------------------------------------------
# Run as: laypnr --no-guess -exit tools/pnr_stage.tcl, with PNR_STAGE naming the
# flow script, or with PNR_SCRIPT naming another script to run after the hooks.
# Under --no-guess laypnr ends every run on its own checks, timing among them.
# A stage ends here only on the checks that fit it, because slack before the
# clock tree is reported, not judged.

source tools/pnr_hooks.tcl

if {[info exists ::env(PNR_SCRIPT)]} {
    source $::env(PNR_SCRIPT)
} else {
    # Two messages are let pass where the router runs. DRT-9890 tells that it has
    # no step for the density rules of M5 and Pad in the technology LEF, which the
    # kit's deck does not check either. ANT-9700 tells that the LEF has no antenna
    # rules, so the antenna repair and check still run but find nothing.
    switch $::env(PNR_STAGE) {
        floorplan { check_run {power_grid} }
        place     { check_run {placement power_grid} }
        clock     { check_run {placement power_grid} }
        groute    { check_run {placement power_grid} }
        route     { check_run -allow {DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas} }
        finish    { check_run -allow {DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas} }
        eco_place  { check_run {placement power_grid} }
        eco_route  { check_run -allow {DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas} }
        eco_finish { check_run -allow {DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas} }
        default   { error "pnr_stage: no checks named for stage $::env(PNR_STAGE)" }
    }
    source flow/$::env(PNR_STAGE).tcl
}
