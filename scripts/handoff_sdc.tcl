# ------------------------------------------------------------------------------
# handoff_sdc.tcl  Stand-alone hand-off constraints of one mode
# ------------------------------------------------------------------------------
# Sourced once the mode's constraints are read on the routed database with the
# parasitics of one corner, with mode_sdc, corner, source_db and handoff_sdc
# set. The session's constraints are written out, and each port delay that
# counts from a register's clock pin becomes a number against the clock edge at
# the port.

# ------------------------------------------------------------------------------
# Mean clock arrival at the registers
# ------------------------------------------------------------------------------

set arrivals {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    dict set arrivals $clock_name [mean_clock_arrival $clock_name]
}

# ------------------------------------------------------------------------------
# Constraints as the session holds them
# ------------------------------------------------------------------------------

set written [file join [file dirname $handoff_sdc] .. written.sdc]
write_sdc -no_timestamp $written

set file [open $written]
set text [string map [list "\\\n" " "] [read $file]]
close $file

# Bus widths, to write a whole bus as name[*]
set bus_widths {}
foreach port [get_ports *] {
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
        dict incr bus_widths $bus
    }
}

proc port_list {ports bus_widths} {
    set bits {}
    set names {}
    foreach port $ports {
        if {[regexp {^(.*)\[(\d+)\]$} $port -> bus index]} {
            dict lappend bits $bus $index
        } else {
            lappend names [list $port -1 $port]
        }
    }
    dict for {bus indexes} $bits {
        if {[llength $indexes] == [dict get $bus_widths $bus]} {
            lappend names [list $bus -1 "$bus\[*\]"]
        } else {
            foreach index $indexes {
                lappend names [list $bus $index "$bus\[$index\]"]
            }
        }
    }
    set sorted [lsort -index 0 [lsort -integer -index 1 $names]]
    return "\[get_ports {[join [lmap name $sorted { lindex $name 2 }]]}\]"
}

proc trimmed {statement} {
    set words {}
    foreach word [split [regsub -all {\s+} [string trim $statement] " "] " "] {
        if {[regexp {^-?\d+\.\d+$} $word]} {
            set word [string trimright [string trimright $word 0] .]
        }
        lappend words $word
    }
    return [regsub -all {\[get_lib_cells \{[^/\}]+/([^\}]+)\}\]} [join $words " "] {[get_lib_cells {*/\1}]}]
}

# ------------------------------------------------------------------------------
# Statements by section
# ------------------------------------------------------------------------------

set sections {
    clocks      {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
                 set_clock_latency set_clock_transition set_clock_groups}
    mode        {set_case_analysis set_logic_zero set_logic_one}
    derates     {set_timing_derate}
    environment {set_driving_cell set_load set_input_transition}
    delays      {set_input_delay set_output_delay}
    exceptions  {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}
    rules       {set_max_transition set_max_capacitance set_max_fanout}
}

set grouped {}
set delays  {}
set plain   {}
foreach statement [split $text "\n"] {
    set statement [string trim $statement]
    if {$statement eq "" || [string index $statement 0] eq "#" || [string match "current_design *" $statement]} {
        continue
    }
    set command [lindex [split $statement] 0]
    set section ""
    dict for {name commands} $sections {
        if {$command in $commands} {
            set section $name
        }
    }
    if {$section eq ""} {
        error "handoff_sdc: no section for '$statement'"
    }

    if {$section eq "delays"} {
        if {![regexp {^(\S+) (\S+) (.*)\[get_ports \{([^\}]+)\}\]$} $statement -> command value options port]} {
            error "handoff_sdc: cannot read '$statement'"
        }
        regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock_name
        regexp {(?:^| )-(min|max)(?: |$)} $options -> side
        set rest [regsub -all -- {-clock \[get_clocks \{[^\}]+\}\]|-reference_pin \[get_pins \{[^\}]+\}\]|-(min|max|add_delay)(?= |$)} $options ""]
        if {[string trim $rest] ne ""} {
            error "handoff_sdc: unexpected options '[string trim $rest]' in '$statement'"
        }
        if {[string match "*-reference_pin*" $options]} {
            set mean [dict get $arrivals $clock_name]
            set value [expr {$command eq "set_input_delay" ? $value + $mean : $value - $mean}]
        }
        dict lappend delays [list $clock_name $command $side [format %.2f $value]] $port
    } elseif {$section ne "clocks" && [regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $statement -> head port]
              && ![string match "*get_ports*" $head]} {
        dict lappend grouped [list $section [trimmed $head]] $port
    } else {
        dict lappend plain $section [trimmed $statement]
    }
}

# ------------------------------------------------------------------------------
# Hand-off SDC
# ------------------------------------------------------------------------------

set rule "# [string repeat - 78]"
set mode_name [file rootname [file tail $mode_sdc]]
set corner_name [string toupper $corner]
set lines [list $rule "# [file tail $handoff_sdc]  Hand-off constraints of s2tlb, $mode_name mode at $corner_name" $rule]
lappend lines "# Generated by scripts/handoff_sdc.tcl (make handoff) from $mode_sdc on"
lappend lines "# $source_db with its $corner_name parasitics. Do not edit."
lappend lines "# Times are in ps and capacitances in fF, the units of the ASAP7 libraries."
lappend lines "#"
lappend lines "# Every port delay is a number against the clock edge at the block's clock"
lappend lines "# port. It is the port's budget moved by the mean arrival of its clock at the"
lappend lines "# block's registers, at $corner_name in this layout:"
dict for {clock_name mean} $arrivals {
    lappend lines [format "#   %-10s %8.2f ps" $clock_name $mean]
}

set titles {
    clocks      Clocks
    mode        Mode
    derates     "On-chip variation"
    environment "Port drive and load"
    exceptions  Exceptions
    rules       "Design rules"
}

# A long port list goes on lines of its own
proc wrapped {head ports} {
    if {[string length "$head $ports"] <= 100} {
        return [list "$head $ports"]
    }
    set result [list "$head \\"]
    set words [split [string range $ports 12 end-2]]
    set line "    \[get_ports \{[lindex $words 0]"
    foreach word [lrange $words 1 end] {
        if {[string length "$line $word"] > 96} {
            lappend result "$line \\"
            set line "        $word"
        } else {
            append line " $word"
        }
    }
    lappend result "$line\}\]"
    return $result
}

foreach section {clocks mode derates environment} {
    lappend lines "" $rule "# [dict get $titles $section]" $rule
    if {[dict exists $plain $section]} {
        lappend lines {*}[dict get $plain $section]
    }
    dict for {key ports} $grouped {
        if {[lindex $key 0] eq $section} {
            lappend lines {*}[wrapped [lindex $key 1] [port_list $ports $bus_widths]]
        }
    }
}

# Port delays by clock, inputs before outputs and late before early
dict for {clock_name mean} $arrivals {
    set keys {}
    foreach key [dict keys $delays] {
        if {[lindex $key 0] eq $clock_name} {
            lappend keys $key
        }
    }
    if {![llength $keys]} {
        continue
    }
    lappend lines "" $rule "# $clock_name ports" $rule
    foreach command {set_input_delay set_output_delay} {
        foreach side {max min} {
            foreach key [lsort -decreasing -real -index 3 $keys] {
                lassign $key key_clock key_command key_side value
                if {$key_command eq $command && $key_side eq $side} {
                    set ports [port_list [dict get $delays $key] $bus_widths]
                    lappend lines {*}[wrapped "$command -clock $clock_name -$side $value" $ports]
                }
            }
        }
    }
}

foreach section {exceptions rules} {
    if {![dict exists $plain $section]} {
        continue
    }
    lappend lines "" $rule "# [dict get $titles $section]" $rule
    lappend lines {*}[dict get $plain $section]
}

set file [open $handoff_sdc w]
puts $file [join $lines "\n"]
close $file
