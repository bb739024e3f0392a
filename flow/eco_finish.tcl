# ------------------------------------------------------------------------------
# eco_finish.tcl  Fill of the patched database and its final views
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_design $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block  [ord::get_db_block]
set db     [ord::get_db]
set report $::env(STAGE_OUT)
file mkdir $report

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Each frozen filler or decap cell goes back under its own name wherever its
# sites are still free, and new fill takes the rest.
set rows_box [$block getCoreArea]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row-keyed occupancy, so that each filler is checked against its own row
set by_row {}
foreach box $taken {
    lassign $box x0 y0 x1 y1
    dict lappend by_row $y0 [list $x0 $x1]
}

set restored 0
set dropped  0
set fill_file [open $::env(ECO_FILL)]
while {[gets $fill_file line] >= 0} {
    lassign [split $line "\t"] name master x y orient
    set lib_master [$db findMaster $master]
    set x1 [expr {$x + [$lib_master getWidth]}]
    set clear 1
    if {[dict exists $by_row $y]} {
        foreach span [dict get $by_row $y] {
            lassign $span s0 s1
            if {$s0 < $x1 && $s1 > $x} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $fill_file
puts "eco finish: $restored frozen fill cells restored, $dropped under the patch"

filler_placement -prefix ECO_FILL_ [concat $decap_cells $fill_cells]
global_connect
check_placement

set violations [router_violations $report/drc.rpt]
set opens      [wiring_faults]

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

write_stage $report
write_verilog -remove_cells [concat $tap_master $decap_cells $fill_cells] $report/$design_name.v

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

puts "eco finish: $violations router violations, $opens wiring faults after fill"
if {$violations || $opens} {
    error "eco finish: fill broke the routed design"
}
