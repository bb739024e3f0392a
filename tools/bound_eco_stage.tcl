# ------------------------------------------------------------------------------
# bound_eco_stage.tcl  laypnr entry for one stage of the 1.2 ECO
# ------------------------------------------------------------------------------

source tools/pnr_hooks.tcl

switch $::env(PNR_STAGE) {
    bound_place  { check_run {placement power_grid} }
    bound_route  { check_run -allow {DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas} }
    bound_finish { check_run -allow {DRT-9890 ANT-9700} {placement power_grid routed route_violations antennas} }
    default      { error "bound_eco_stage: no checks named for stage $::env(PNR_STAGE)" }
}
source $::env(PNR_STAGE_SCRIPT)
