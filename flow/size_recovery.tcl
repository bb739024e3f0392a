# ------------------------------------------------------------------------------
# size_recovery.tcl  Smaller and slower cells on paths with slack
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_design $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block  [ord::get_db_block]
set db     [ord::get_db]
set rules  $platform_dir/rcx_patterns.rules
set report $::env(STAGE_OUT)
file mkdir $report

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

# The constraints ask for the mean clock arrival, after which the timer misses
# the port loads until the SPEF is read again.
time_extracted_wires $rules $report/before.spef
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
read_spef $report/before.spef

report_wns -digits 1 > $report/wns_before.rpt
report_worst_slack -min -digits 1 > $report/hold_before.rpt

# ------------------------------------------------------------------------------
# Cells held
# ------------------------------------------------------------------------------

# Cells whose worst path has under size_recovery_setup_floor of setup slack at
# SS in sign-off's own timing keep their size and threshold. The flow's timer
# sets the port budgets in another way and was seen tens of ps off sign-off on
# port paths, so it alone does not decide where slack is given away.
set held {}
set cells [open $::env(RECOVERY_CELLS)]
gets $cells header
while {[gets $cells line] >= 0} {
    lassign [split $line "\t"] name master setup hold
    if {$setup < $size_recovery_setup_floor} {
        dict set held $name 1
    }
}
close $cells

# Hold buffers, port buffers, clock gates and the clock tree keep their cells
# too, because hold and the tree were judged with them.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(hold|port_buffer)\d+$} $name] || [string match ICG* $master] || [$inst isBlock] ||
        [drives_clock $inst]} {
        dict set held $name 1
    }
}

# The scan enable tree is held too. scan_en is a constant in the constraints,
# so the repair sees no timing on it and would shrink its cells freely.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set tree  {}
    set nets  [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $tree [$inst getName]] ||
                ![regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} {
                continue
            }
            dict set tree [$inst getName] $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return [dict values $tree]
}

foreach inst [scan_enable_tree] {
    dict set held [$inst getName] 1
}
set released {}
foreach inst [$block getInsts] {
    if {[dict exists $held [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend released $inst
    }
}
puts "size recovery: [llength $released] cells held"

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Worst setup and hold slack at each pin of a cell and at the drivers of its
# inputs, at the worse corner, since a new input load changes the driver's
# other paths too.
proc watched_slack {inst} {
    set worst {"" ""}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [list $iterm]
        if {[$iterm isInputSignal] && [$net getFirstOutput] ne "NULL"} {
            lappend pins [$net getFirstOutput]
        }
        foreach pin $pins {
            set sta_pin [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
            foreach index {0 1} property {slack_max slack_min} {
                set slack [get_property $sta_pin $property]
                set old [lindex $worst $index]
                if {$slack ne "" && $slack < 1e29 && ($old eq "" || $slack < $old)} {
                    lset worst $index $slack
                }
            }
        }
    }
    return $worst
}

set slack_before {}
foreach inst [$block getInsts] {
    if {![dict exists $held [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        dict set slack_before [$inst getName] [watched_slack $inst]
    }
}

# ------------------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------------------

# The recovery is taken back whole if a path already under its margin loses
# any slack, so the margin stays under the worst slack, and the guards below
# keep what the layout needs.
global_route -start_incremental

repair_timing -recover_power 100 -setup_margin $size_recovery_setup_margin -sequence {size vt_swap}

# The repair's finish can add a hold buffer where the flow's timer reads hold a
# few ps under sign-off's. Hold was settled on sign-off's slack in the stage
# before, and this stage changes sizes alone, so added buffers are taken out.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        lappend added $inst
    }
}
if {[llength $added] > 0} {
    foreach inst $added {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            error "size recovery: the repair added [$inst getName], which is not a buffer"
        }
    }
    puts "size recovery: [llength $added] added buffers taken out"
    remove_buffers {*}[lmap inst $added {$inst getName}]
}

# The repair estimates the nets of the cells it changed, shorter than their
# drawn wires. The guards time them with the wires as extracted before, since
# the new pins touch other nets until the cells are routed again.
read_spef $report/before.spef

# A change goes back where it takes a watched pin under the setup guard or the
# hold floor and below its slack before. Each pin is judged against its own
# slack before, because the timer's port paths are off as said above.
proc under {after before floor} {
    expr {$after ne "" && $before ne "" && $after < $floor && $after < $before - 0.05}
}

# Returns the cells whose change went back
proc take_back {} {
    global block db masters slack_before size_recovery_setup_guard size_recovery_hold_floor
    set undone {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $slack_before $name] || [[$inst getMaster] getName] eq [dict get $masters $name]} {
            continue
        }
        lassign [dict get $slack_before $name] setup_before hold_before
        lassign [watched_slack $inst] setup_after hold_after
        if {[under $setup_after $setup_before $size_recovery_setup_guard] ||
            [under $hold_after $hold_before $size_recovery_hold_floor]} {
            lappend undone [list $inst [[$inst getMaster] getName]]
            $inst swapMaster [$db findMaster [dict get $masters $name]]
        }
    }
    return $undone
}

proc same_layout {master other} {
    expr {[regsub {_(R|L|SL)$} $master ""] eq [regsub {_(R|L|SL)$} $other ""]}
}

proc clear_wires {insts} {
    set count 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr count
            }
        }
    }
    return $count
}

proc route_cleared {report} {
    global_route -end_incremental -congestion_report_file $report/congestion.rpt
    detailed_route \
        -output_drc $report/route_drc.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -verbose 1
    mend_route_markers
}

for {set round 1} {$round <= 5} {incr round} {
    set undone [llength [take_back]]
    puts "size recovery: round $round before routing, $undone changes taken back"
    if {$undone == 0} {
        break
    }
}
if {$undone > 0} {
    error "size recovery: changes were still taken back after five rounds"
}

# ------------------------------------------------------------------------------
# Scan enable slew
# ------------------------------------------------------------------------------

# Sign-off checks the slew of every net at SS, the scan enable tree's too, which
# no repair of the flow sees while scan_en is a constant. With the case
# analysis lifted, each tree driver whose net is over scan_slew_target gets the
# next size of its cell, until none is over.
set scan_slew_target [expr {0.9 * [sta::max_slew_check_limit]}]
set cell_sizes {
    INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
    BUF {x2 x3 x4 x5 x6f x8 x10 x12 x16f x24}
}

proc net_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc next_size {master} {
    global cell_sizes
    if {![regexp {^(INV|BUF)(x[0-9]+f?)_(.*)$} $master -> kind size tail]} {
        return ""
    }
    set sizes [dict get $cell_sizes $kind]
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index + 1 >= [llength $sizes]} {
        return ""
    }
    return "$kind[lindex $sizes [expr {$index + 1}]]_$tail"
}

unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= 4} {incr round} {
    set grown 0
    foreach inst [scan_enable_tree] {
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL" || [net_slew [$out getNet]] <= $scan_slew_target} {
                continue
            }
            set bigger [next_size [[$inst getMaster] getName]]
            if {$bigger eq ""} {
                error "size recovery: [$inst getName] drives a slow scan enable net and has no larger size"
            }
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster $bigger]
            $inst setDoNotTouch $touch
            incr grown
        }
    }
    puts "size recovery: scan enable round $round, $grown drivers made larger"
    if {$grown == 0} {
        break
    }
}
if {$grown > 0} {
    error "size recovery: the scan enable tree was still over its slew after four rounds"
}
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Changed cells
# ------------------------------------------------------------------------------

# The threshold flavors share one layout, so a threshold change keeps its
# wires. A new size moves the pins, and the cell's nets are routed again.
set threshold_only 0
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "size recovery: $name was added, which recovery must not do"
    }
    set old [dict get $masters $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} {
        continue
    }
    if {[same_layout $old $new]} {
        incr threshold_only
    } else {
        lappend resized $inst
    }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "size recovery: recovery removed cells"
}
puts "size recovery: $threshold_only threshold changes, [llength $resized] size changes"

foreach inst $released {
    $inst setDoNotTouch 0
}

# The larger cells push their neighbours aside, and every cell that moved or
# changed its size is routed again.
proc placed_again {} {
    set block [ord::get_db_block]
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    detailed_placement
    check_placement
    set moved {}
    foreach inst [$block getInsts] {
        if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
            lappend moved $inst
        }
    }
    return $moved
}

set moved [placed_again]
lappend resized {*}$moved
puts "size recovery: [llength $moved] cells moved aside, [clear_wires $resized] nets to route again"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The new wires of a resized cell can come out longer than the old ones, so
# the guards judge the changes once more on the extracted routes, and cells
# that fail them go back and are routed again.
route_cleared $report

for {set round 1} {$round <= 3} {incr round} {
    time_extracted_wires $rules $report/routed_$round.spef
    set undone [take_back]
    puts "size recovery: round $round after routing, [llength $undone] changes taken back"
    if {[llength $undone] == 0} {
        break
    }
    global_route -start_incremental
    set moved_back {}
    foreach entry $undone {
        lassign $entry inst master
        if {![same_layout $master [[$inst getMaster] getName]]} {
            lappend moved_back $inst
        }
    }
    lappend moved_back {*}[placed_again]
    puts "size recovery: [clear_wires $moved_back] nets to route again"
    route_cleared $report
}
if {[llength $undone] > 0} {
    error "size recovery: changes were still taken back after three routes"
}

set violations [router_violations $report/drc.rpt]
set antennas   [check_antennas -report_file $report/antenna.rpt]
set opens      [wiring_faults]

write_stage $report

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

time_extracted_wires $rules $report/s2tlb.spef
read_sdc $::env(DESIGN_SDC)
read_spef $report/s2tlb.spef
report_checks -corner ss -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report/setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report/hold_ff.rpt
report_checks -corner ss -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report/hold_ss.rpt
report_wns -digits 1 > $report/wns.rpt
report_tns -digits 1 > $report/tns.rpt
report_worst_slack -min -digits 1 > $report/hold.rpt
report_design_area > $report/area.rpt

# scan enable slew on the routed wires
unset_case_analysis [get_ports scan_en]
set scan_slew [net_slew [[$block findBTerm scan_en] getNet]]
foreach inst [scan_enable_tree] {
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set scan_slew [expr {max($scan_slew, [net_slew [$out getNet]])}]
        }
    }
}
set_case_analysis 0 [get_ports scan_en]
puts [format "size recovery: scan enable slew at most %.1f ps, limit %.1f ps" $scan_slew [sta::max_slew_check_limit]]
if {$scan_slew > [sta::max_slew_check_limit]} {
    error "size recovery: the scan enable tree is over its slew limit"
}

puts "size recovery: $violations router violations, $antennas antenna violations, $opens wiring faults"
if {$violations || $antennas || $opens} {
    error "size recovery: the routed design is not clean"
}
