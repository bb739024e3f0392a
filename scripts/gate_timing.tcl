# ------------------------------------------------------------------------------
# gate_timing.tcl  Enable slack of the power layer's clock gates
# ------------------------------------------------------------------------------
# Run with one corner in PNR_CORNERS. Reads GATE_DB, writes GATE_REPORT and
# exits 1 when a gate class is missing or a gate's enable misses its setup.

source [file join [file dirname [info script]] .. flow setup.tcl]

load_design $::env(GATE_DB)

set block  [ord::get_db_block]
set corner [lindex $corners 0]

# ------------------------------------------------------------------------------
# Gates by class
# ------------------------------------------------------------------------------

# Classes by the wrapper instances of the power layer, with the count that
# each must have
set ways [llength [get_cells -quiet -hierarchical {*u_tag.u_macro}]]
set classes [list \
    macro   [list *.u_macro_gate.u_icg                                        [expr {2 * $ways}]] \
    way     [list {*.u_word_gate.u_icg *.u_combined_gate.u_icg}               [expr {2 * $ways}]] \
    request [list {u_arbiter.u_e2_request_gate.u_icg u_arbiter.u_e3_request_gate.u_icg} 2] \
    command [list u_sweep.u_command_gate.u_icg                                1]]

set failures {}
set gates    {}
foreach {class entry} $classes {
    lassign $entry patterns count
    set found [get_cells -quiet -hierarchical $patterns]
    if {[llength $found] != $count || $count == 0} {
        lappend failures "$class: [llength $found] gates found, $count expected"
    }
    foreach cell $found {
        lappend gates $class [get_full_name $cell]
    }
}

# ------------------------------------------------------------------------------
# Clock at the gates
# ------------------------------------------------------------------------------

# A placed design is timed with ideal clocks, in which every register and
# macro clock pin sees the edge at once, as the balanced tree will give it.
# Each gate's clock pin then sees the edge earlier by the gate's own delay
# into its load, with the late derate, since the tree balances the pins
# behind the gate. The gate's clock pin takes the slew that the tree aims at,
# because the unbuffered clock net has none of a tree. After the tree the
# clocks are propagated and the timer gives the arrivals itself.
set tree_slew 50.0
set late_derate 1.05

set clock_net [[$block findBTerm clk] getNet]
set tree_built 0
foreach iterm [$clock_net getITerms] {
    if {![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]] &&
        ![[[$iterm getInst] getMaster] isBlock]} {
        set tree_built 1
        break
    }
}

if {$tree_built} {
    set ::clock_tree_built 1
    read_sdc $::env(DESIGN_SDC)
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        time_extracted_wires $platform_dir/rcx_patterns.rules $::env(GATE_REPORT).spef
    } else {
        estimate_parasitics -placement
    }
} else {
    foreach {class gate} $gates {
        set_assigned_transition $tree_slew [get_pins $gate/CLK]
    }
    estimate_parasitics -placement
}

proc gate_delay {gate} {
    set delay 0.0
    foreach edge [get_timing_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]] {
        foreach property {delay_max_rise delay_max_fall} {
            set delay [expr {max($delay, [get_property $edge $property])}]
        }
    }
    return $delay
}

# ------------------------------------------------------------------------------
# Enable slack
# ------------------------------------------------------------------------------

set rows {}
foreach {class gate} $gates {
    set path [find_timing_paths -to [get_pins $gate/ENA] -path_delay max]
    if {$path eq ""} {
        lappend failures "$gate: enable is not timed"
        continue
    }
    set timed [get_property $path slack]
    if {$tree_built} {
        set lead  0.0
        set slack $timed
    } else {
        set lead  [expr {$late_derate * [gate_delay $gate]}]
        set slack [expr {$timed - $lead}]
    }
    set start [get_full_name [get_property $path startpoint]]
    lappend rows [list $class $gate $timed $lead $slack $start]
    if {$slack < 0.0} {
        lappend failures [format "%s: enable misses by %.1f ps" $gate [expr {-$slack}]]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out [open $::env(GATE_REPORT) w]
puts $out [format "# clock gate enables at %s, ps, %s" $corner \
    [expr {$tree_built ? "propagated clocks" : "ideal clocks, each gate's clock pin early by its own delay"}]]
puts $out ""
puts $out [format "%-8s %6s %9s %9s  %s" class gates worst mean "worst gate"]
foreach {class entry} $classes {
    set members [lsearch -all -inline -index 0 $rows $class]
    if {[llength $members] == 0} {
        continue
    }
    set sorted [lsort -real -index 4 $members]
    set total 0.0
    foreach row $sorted {
        set total [expr {$total + [lindex $row 4]}]
    }
    puts $out [format "%-8s %6d %9.1f %9.1f  %s" $class [llength $sorted] [lindex $sorted 0 4] \
        [expr {$total / [llength $sorted]}] [lindex $sorted 0 1]]
}

puts $out ""
puts $out [format "%-8s %-48s %8s %8s %8s  %s" class gate timed lead slack startpoint]
foreach row [lsort -real -index 4 $rows] {
    lassign $row class gate timed lead slack start
    puts $out [format "%-8s %-48s %8.1f %8.1f %8.1f  %s" $class $gate $timed $lead $slack $start]
}

foreach {class entry} $classes {
    set members [lsearch -all -inline -index 0 $rows $class]
    if {[llength $members] == 0} {
        continue
    }
    lassign [lindex [lsort -real -index 4 $members] 0] class gate timed lead slack
    puts $out ""
    puts $out [format "# worst %s gate: %s, %.1f ps with the clock %.1f ps early" $class $gate $slack $lead]
    with_output_to_variable path_report {
        report_checks -to [get_pins $gate/ENA] -path_delay max -fields {slew cap fanout} -digits 1
    }
    puts $out $path_report
}

foreach failure $failures {
    puts $out "FAIL $failure"
}
close $out

set report [open $::env(GATE_REPORT)]
puts [read $report]
close $report
if {[llength $failures]} {
    puts "gate_timing: [llength $failures] failures at $corner"
    exit 1
}
puts "gate_timing: every gate enable meets setup at $corner"
