# ------------------------------------------------------------------------------
# bound_eco_route.tcl  Detailed route and repair of the 1.2 patch
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_design $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block  [ord::get_db_block]
set report $::env(STAGE_OUT)
file mkdir $report

# ------------------------------------------------------------------------------
# Frozen cells held
# ------------------------------------------------------------------------------

# The frozen cells and the spare islands keep their places and sizes through
# the routed repair, and the nets outside the patch keep their loads, so only
# the patch and its buffers change.
set frozen_status {}
foreach list [list $::env(ECO_FROZEN_CELLS) $::env(ECO_SPARE_CELLS)] {
    set names [open $list]
    while {[gets $names name] >= 0} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: held cell $name is missing"
        }
        dict set frozen_status $name [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
        $inst setDoNotTouch 1
    }
    close $names
}

set patch_nets {}
set names [open $::env(ECO_PATCH_NETS)]
while {[gets $names name] >= 0} {
    dict set patch_nets $name 1
}
close $names

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Nets that kept their wires are left as they are, and the router completes
# the ones that the patch reset.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

detailed_route \
    -output_drc $report/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# The nets outside the patch are held only for the repair, so that the router
# may still move their wires aside.
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $patch_nets [$net getName]]} {
        $net setDoNotTouch 1
        dict set held_nets [$net getName] 1
    }
}
puts "eco route: [dict size $held_nets] nets outside the patch held"

set rules $platform_dir/rcx_patterns.rules
repair_routed_design $rules $hold_margin
set violations [router_violations $report/drc.rpt]
set antennas   [check_antennas -report_file $report/antenna.rpt]
set opens      [wiring_faults]

# Repair cells on nets outside the patch, which the route stage must not add
set outside 0
foreach inst [$block getInsts] {
    if {[dict exists $frozen_status [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $held_nets [$net getName]]} {
            puts "eco route: [$inst getName] sits on [$net getName] outside the patch"
            incr outside
        }
    }
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setDoNotTouch 0
    if {[dict exists $frozen_status $name]} {
        $inst setPlacementStatus [dict get $frozen_status $name]
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
write_stage $report

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

time_extracted_wires $rules $report/s2tlb.spef
report_checks -corner ss -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report/setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report/hold_ff.rpt
report_wns -digits 1 > $report/wns.rpt
report_tns -digits 1 > $report/tns.rpt
report_worst_slack -min -digits 1 > $report/hold.rpt

puts "eco route: $violations router violations, $antennas antenna violations, $opens wiring faults, $outside repair connections outside the patch"
if {$violations || $antennas || $opens || $outside} {
    error "eco route: the routed design is not clean"
}
