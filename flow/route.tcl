# ------------------------------------------------------------------------------
# route.tcl  Detailed route, antennas and repair on extracted wires
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_design $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set report $::env(STAGE_OUT)
file mkdir $report

# ------------------------------------------------------------------------------
# Guides and antennas
# ------------------------------------------------------------------------------

global_route -congestion_report_file $report/congestion.rpt

set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(DESIGN_SDC)
repair_antennas -ratio_margin 10

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc $report/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

set rules $platform_dir/rcx_patterns.rules

# The router's last patches go with a later extraction, so the wires are
# checked and kept before the reports extract again.
repair_routed_design $rules $hold_margin
set violations [router_violations $report/drc.rpt]
set antennas   [check_antennas -report_file $report/antenna.rpt]
set opens      [wiring_faults]

write_stage $report

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

time_extracted_wires $rules $report/s2tlb.spef
report_checks -corner ss -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report/setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report/hold_ff.rpt
report_checks -corner ss -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report/hold_ss.rpt
report_wns -digits 1 > $report/wns.rpt
report_tns -digits 1 > $report/tns.rpt
report_worst_slack -min -digits 1 > $report/hold.rpt
report_wire_length -summary > $report/wire_layers.rpt

puts "route: $violations router violations, $antennas antenna violations, $opens wiring faults"
if {$violations || $antennas || $opens} {
    error "route: the routed design is not clean"
}
