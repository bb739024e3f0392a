# ------------------------------------------------------------------------------
# groute.tcl  Global route, congestion and repair on routed estimates
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_design $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set report $::env(STAGE_OUT)
file mkdir $report

# Detailed routing starts only from a route without overflow and with setup
# nearly met, since a miss here grows once the wires are drawn.
set setup_floor -10.0

# ------------------------------------------------------------------------------
# First route and congestion
# ------------------------------------------------------------------------------

# The mean clock arrival behind the port budgets needs wires to be timed
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(DESIGN_SDC)

global_route -congestion_report_file $report/congestion.rpt -verbose
report_wire_length -summary > $report/wire_layers.rpt

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

report_wns -digits 1 > $report/wns_before.rpt
report_worst_slack -min -digits 1 > $report/hold_before.rpt

# Only the nets that repair touches are routed again, so the wires that the
# repair was judged on stay. Hold buffers at the SRAM inputs lengthen the fill
# and address paths, which the second setup pass takes back where it can.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $report/congestion.rpt
estimate_parasitics -global_routing
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -corner ss -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report/setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report/hold_ff.rpt
report_wns -digits 1 > $report/wns.rpt
report_tns -digits 1 > $report/tns.rpt
report_worst_slack -min -digits 1 > $report/hold.rpt
report_design_area > $report/area.rpt
report_wire_length -summary > $report/wire_layers.rpt

# ------------------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------------------

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $setup_floor} {
    error [format "groute: setup slack %.1f ps is below %.1f ps, not worth detailed routing" \
        $worst $setup_floor]
}

write_stage $report
