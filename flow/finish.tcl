# ------------------------------------------------------------------------------
# finish.tcl  Fill cells, final database, DEF and netlist
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_design $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set report $::env(STAGE_OUT)
file mkdir $report

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decap cells take the wide gaps and plain fillers the rest, one site each,
# which keeps the instance count down. Both carry only the rails, and the
# router's check below holds them to the wires.
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement

set violations [router_violations $report/drc.rpt]
set opens      [wiring_faults]

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

write_stage $report

# Taps, decaps and fillers have no Liberty view, so the netlist leaves them out
write_verilog -remove_cells [concat $tap_master $decap_cells $fill_cells] $report/$design_name.v

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

time_extracted_wires $platform_dir/rcx_patterns.rules $report/s2tlb.spef
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $report/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report/hold_$corner.rpt
}
report_wns -digits 1 > $report/wns.rpt
report_tns -digits 1 > $report/tns.rpt
report_worst_slack -min -digits 1 > $report/hold.rpt
report_design_area > $report/area.rpt
report_wire_length -summary > $report/wire_layers.rpt

puts "finish: $violations router violations, $opens wiring faults after fill"
if {$violations || $opens} {
    error "finish: fill broke the routed design"
}
