# ------------------------------------------------------------------------------
# clock_skew.tcl  Clock latency and skew at registers and macros
# ------------------------------------------------------------------------------
# Run with one corner in PNR_CORNERS. Reads CLOCK_DEF, writes CLOCK_REPORT and
# exits 1 when a clock fails CLOCK_MAX_SKEW (ps) or has no built tree.

source [file join [file dirname [info script]] .. flow setup.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Latency is measured without the derates, which only timing applies
unset_timing_derate

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    time_extracted_wires $platform_dir/rcx_patterns.rules $::env(CLOCK_REPORT).spef
} else {
    estimate_parasitics -placement
}

set max_skew [expr {double($::env(CLOCK_MAX_SKEW))}]
set corner   [lindex $corners 0]
set failures {}

# ------------------------------------------------------------------------------
# Sinks by clock and group
# ------------------------------------------------------------------------------

# Flops are registers, SRAMs are macros, and clock gates are left out because
# they sit inside the tree.
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set group macro
    } elseif {[regexp {^(SDF|DFF)} $name]} {
        set group register
    } else {
        continue
    }
    set found 0
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {CLK clk}} {
            continue
        }
        set found 1
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            lappend failures "[$inst getName]/$pin_name is reached by [llength $clocks] clocks"
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        set values {}
        if {[dict exists $sinks $clock $group]} {
            set values [dict get $sinks $clock $group]
        }
        lappend values [get_property $pin arrival_max_rise]
        dict set sinks $clock $group $values
    }
    if {!$found} {
        lappend failures "[$inst getName] ($name) has no clock pin"
    }
}

# ------------------------------------------------------------------------------
# Built tree
# ------------------------------------------------------------------------------

# A register or macro on the net of the clock port means that no tree was built
foreach clock [dict keys $sinks] {
    set bterm [$block findBTerm $clock]
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
            incr direct
        }
    }
    if {$direct} {
        lappend failures "$clock: $direct sinks on the port net, no tree"
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc summary {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $sorted {
        set total [expr {$total + $value}]
    }
    list [llength $sorted] [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]
}

set out [open $::env(CLOCK_REPORT) w]
puts $out [format "# clock latency at %s, ps, no derates, %s parasitics" \
    $corner [expr {$routed ? "extracted" : "estimated"}]]
puts $out [format "%-10s %-9s %6s %8s %8s %8s %8s" clock group sinks min mean max skew]

dict for {clock groups} $sinks {
    set all {}
    foreach group {register macro} {
        if {![dict exists $groups $group]} {
            continue
        }
        set values [dict get $groups $group]
        lappend all {*}$values
        lassign [summary $values] count low mean high
        puts $out [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f" \
            $clock $group $count $low $mean $high [expr {$high - $low}]]
    }
    lassign [summary $all] count low mean high
    set skew [expr {$high - $low}]
    puts $out [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock all $count $low $mean $high $skew]
    if {![dict exists $groups register]} {
        lappend failures "$clock: no register"
    }
    if {$skew > $max_skew} {
        lappend failures [format "%s: skew %.1f ps over %.1f ps" $clock $skew $max_skew]
    }
}

foreach failure $failures {
    puts $out "FAIL $failure"
}
close $out

set report [open $::env(CLOCK_REPORT)]
puts [read $report]
close $report
if {[llength $failures]} {
    puts "clock_skew: [llength $failures] failures at $corner"
    exit 1
}
puts "clock_skew: pass at $corner"
