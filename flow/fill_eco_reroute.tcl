# ------------------------------------------------------------------------------
# fill_eco_reroute.tcl  Named nets of a routed database routed again
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_design $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block  [ord::get_db_block]
set report $::env(STAGE_OUT)
file mkdir $report

# ------------------------------------------------------------------------------
# Wires taken off
# ------------------------------------------------------------------------------

# REROUTE_NETS names a file of net names, one a line, or "signal" for every
# signal net of the block.
set names {}
if {$::env(REROUTE_NETS) eq "signal"} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
            lappend names [$net getName]
        }
    }
} else {
    set file [open $::env(REROUTE_NETS)]
    while {[gets $file name] >= 0} {
        if {$name ne ""} {
            lappend names $name
        }
    }
    close $file
}

set cleared 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "reroute: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "reroute: wires of $cleared nets taken off"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Guides come from a whole global route. The detailed router completes only
# the nets without wires.
global_route -congestion_report_file $report/congestion.rpt

detailed_route \
    -output_drc $report/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

set violations [router_violations $report/drc.rpt]
set opens      [wiring_faults]
write_stage $report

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
report_worst_slack -max -digits 1 > $report/slack.rpt
report_worst_slack -min -digits 1 >> $report/slack.rpt

puts "reroute: $violations router violations, $opens wiring faults"
