# ------------------------------------------------------------------------------
# fill_eco_stage.tcl  laypnr entry for one stage of the 1.1 ECO
# ------------------------------------------------------------------------------
# As pnr_stage.tcl, with PNR_STAGE naming the stage and PNR_STAGE_SCRIPT its
# flow script, because the 1.1 stages run the 1.0 scripts under other names.

source tools/pnr_hooks.tcl

switch $::env(PNR_STAGE) {
    fill_place  { check_run {placement power_grid} }
    fill_route  { check_run -allow {DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas} }
    fill_finish { check_run -allow {DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas} }
    default     { error "fill_eco_stage: no checks named for stage $::env(PNR_STAGE)" }
}
source $::env(PNR_STAGE_SCRIPT)
