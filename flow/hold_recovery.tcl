# ------------------------------------------------------------------------------
# hold_recovery.tcl  Unneeded hold buffers out of the routed design
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_design $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block  [ord::get_db_block]
set report $::env(STAGE_OUT)
file mkdir $report

# ------------------------------------------------------------------------------
# Buffers to take out
# ------------------------------------------------------------------------------

# The buffers are chosen on sign-off's slack of the routed design in both
# modes at SS and FF, from the tables that scripts/recovery_timing.tcl wrote
# of the sign-off sessions, never on this session's timing.
set tables  $::env(RECOVERY_TABLES)
set removal $report/removal.tsv
set timing_args {}
foreach session {func_SS func_FF shift_SS shift_FF} {
    lappend timing_args --timing $session=$tables/hold_$session.tsv
}
exec python3 scripts/hold_removal.py --def $::env(RECOVERY_DEF) --lef-dir $platform_dir/lef \
    {*}$timing_args --margin $hold_recovery_margin -o $removal >@ stdout

set names {}
set list [open $removal]
gets $list header
while {[gets $list line] >= 0} {
    lassign [split $line "\t"] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "hold recovery: $name is not in the routed design"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "hold recovery: $name is [[$inst getMaster] getName] here and $master in sign-off's layout"
    }
    lappend names $name
}
close $list

# Both nets of each buffer are noted, since either may be the one kept
set touched {}
foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            dict set touched [$net getName] 1
        }
    }
}

# ------------------------------------------------------------------------------
# Removal and route of the joined nets
# ------------------------------------------------------------------------------

global_route -start_incremental

# With no names remove_buffers would strip every buffer, the clock tree too
if {[llength $names] > 0} {
    remove_buffers {*}$names
}
set left {}
foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
        lappend left $name
    }
}
if {[llength $left] > 0} {
    error "hold recovery: [llength $left] buffers of the list stayed, first [lindex $left 0]"
}

set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "hold recovery: [llength $names] hold buffers taken out, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $report/congestion.rpt

# Nets that kept their wires are left as they are, and the router completes
# the joined ones.
detailed_route \
    -output_drc $report/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

mend_route_markers
set violations [router_violations $report/drc.rpt]
set antennas   [check_antennas -report_file $report/antenna.rpt]
set opens      [wiring_faults]

write_stage $report

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

# The constraints ask for the mean clock arrival, after which the timer misses
# the port loads until the SPEF is read again.
set rules $platform_dir/rcx_patterns.rules
time_extracted_wires $rules $report/s2tlb.spef
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
read_spef $report/s2tlb.spef
report_checks -corner ss -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report/setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report/hold_ff.rpt
report_checks -corner ss -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report/hold_ss.rpt
report_wns -digits 1 > $report/wns.rpt
report_tns -digits 1 > $report/tns.rpt
report_worst_slack -min -digits 1 > $report/hold.rpt
report_design_area > $report/area.rpt

puts "hold recovery: $violations router violations, $antennas antenna violations, $opens wiring faults"
if {$violations || $antennas || $opens} {
    error "hold recovery: the routed design is not clean"
}
