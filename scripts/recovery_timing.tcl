# ------------------------------------------------------------------------------
# recovery_timing.tcl  Hold buffer delays and cell slack at one corner
# ------------------------------------------------------------------------------

# The layout, libraries, parasitics and constraints are those that a sign-off
# timing run wrote for the mode and corner, so that every delay and slack is
# the one that sign-off computed.
set timing $::env(RECOVERY_TIMING)
set mode   $::env(RECOVERY_MODE)
set corner $::env(RECOVERY_CORNER)
set table  $::env(RECOVERY_TABLE)

set session $timing/timing/$mode/$corner/sta.tcl
set sdc     $timing/timing/$mode/$corner/effective.sdc
set spef    $timing/parasitics/$corner.spef
foreach file [list $session $sdc $spef $timing/layout/final.odb] {
    if {![file exists $file]} {
        error "recovery_timing: $file is missing, run the sign-off slack check first"
    }
}

set handle [open $session]
set text   [read $handle]
close $handle
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
    error "recovery_timing: $session sets no libraries"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_db $timing/layout/final.odb

# The SPEF names its hierarchy with its own divider
proc read_extracted {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_extracted $spef

# The libraries count in ps, the written constraints in ns and fF. Once the
# constraints have asked for a mean clock arrival, the timer keeps reduced wire
# models that miss the port loads set later, so the SPEF is read again.
set_cmd_units -time ns -capacitance fF -resistance kOhm
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_extracted $spef

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------

# The hold repair of the router names its buffers hold<number>. The larger of
# the rise and fall early delays is written, which is the most that taking the
# buffer out can take from a path.
set out [open $table w]
puts $out "instance\tcell\tdelay_ps\tslack_ps"
set count 0
foreach inst [get_cells hold*] {
    set name [get_full_name $inst]
    set edges [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
    if {[llength $edges] != 1} {
        error "recovery_timing: $name has [llength $edges] arcs from A to Y"
    }
    set delay [expr {1000 * max([get_property $edges delay_min_rise], [get_property $edges delay_min_fall])}]
    set slack [expr {1000 * [get_property [get_pins $name/Y] slack_min]}]
    puts $out [format "%s\t%s\t%.2f\t%.2f" $name [get_property $inst ref_name] $delay $slack]
    incr count
}
close $out
if {$count == 0} {
    error "recovery_timing: no hold buffers found"
}
puts "recovery_timing: $count buffers in $mode at $corner"

# ------------------------------------------------------------------------------
# Cell slack
# ------------------------------------------------------------------------------

# Worst setup and hold slack through each cell's outputs, for the size and
# threshold estimates. An output that no timed path passes has no slack.
if {[info exists ::env(RECOVERY_CELLS)]} {
    set out [open $::env(RECOVERY_CELLS) w]
    puts $out "instance\tcell\tsetup_ps\thold_ps"
    foreach inst [get_cells *] {
        set setup ""
        set hold  ""
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            set value [get_property $pin slack_max]
            if {$value ne "" && $value < 1e29 && ($setup eq "" || $value < $setup)} {
                set setup $value
            }
            set value [get_property $pin slack_min]
            if {$value ne "" && $value < 1e29 && ($hold eq "" || $value < $hold)} {
                set hold $value
            }
        }
        if {$setup ne "" && $hold ne ""} {
            puts $out [format "%s\t%s\t%.2f\t%.2f" [get_full_name $inst] [get_property $inst ref_name] \
                [expr {1000 * $setup}] [expr {1000 * $hold}]]
        }
    }
    close $out
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# The worst hold path through each named buffer, with its clock paths
if {[info exists ::env(RECOVERY_PATHS)]} {
    set report $::env(RECOVERY_PATH_REPORT)
    file delete $report
    foreach name $::env(RECOVERY_PATHS) {
        report_checks -path_delay min -through [get_pins $name/Y] -format full_clock_expanded -digits 4 >> $report
    }
}
