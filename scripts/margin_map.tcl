# ------------------------------------------------------------------------------
# margin_map.tcl  Worst slack of each path class at one corner
# ------------------------------------------------------------------------------

# The layout, libraries and parasitics are those of a sign-off timing run, so
# that each figure agrees with the sign-off report of the same corner.
set timing $::env(MARGIN_TIMING)
set corner $::env(MARGIN_CORNER)
set report $::env(MARGIN_REPORT)
set side   [dict get {SS max FF min} $corner]
set check  [dict get {max setup min hold} $side]

set spef $timing/parasitics/$corner.spef
if {[info exists ::env(MARGIN_SPEF)]} {
    set spef $::env(MARGIN_SPEF)
}

proc signoff_list {file name} {
    set handle [open $file]
    set text   [read $handle]
    close $handle
    if {![regexp "set ::so::$name \\\[list (\[^\]\]*)\\\]" $text -> items]} {
        error "margin_map: $file sets no $name"
    }
    return $items
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

set session $timing/timing/func/$corner/sta.tcl
set export  $timing/layout/export.tcl
foreach file [list $session $export $timing/layout/final.def $spef] {
    if {![file exists $file]} {
        error "margin_map: $file is missing, run the sign-off slack check first"
    }
}

foreach library [signoff_list $session libs] {
    read_liberty $library
}
foreach lef [signoff_list $export lefs] {
    read_lef $lef
}
read_def $timing/layout/final.def
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asks for the mean clock arrival, after which the timer keeps its
# reduced wire models and misses the port loads set later. Reading the SPEF
# again renews them.
read_spef $spef

# Nets that drive no load have no wires to extract, so only loaded nets count
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "margin_map: no parasitic annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    dict set unannotated [string trim $line] 1
}

set failures {}
set bare 0
foreach net [[ord::get_db_block] getNets] {
    set terms [concat [$net getITerms] [$net getBTerms]]
    if {[$net getSigType] in {POWER GROUND} || [llength $terms] < 2} {
        continue
    }
    foreach term $terms {
        if {[dict exists $unannotated [string map {\\ {}} [$term getName]]]} {
            incr bare
            break
        }
    }
}
if {$bare > 0} {
    lappend failures "parasitics: $bare loaded nets without extracted wires"
}

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

# The SRAMs count among the registers, and are told apart by their master
set flops  {}
set macros {}
foreach cell [all_registers -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend macros $cell
    } else {
        lappend flops $cell
    }
}

proc named {cells pattern} {
    lmap cell $cells {
        if {![regexp $pattern [get_full_name $cell]]} {
            continue
        }
        set cell
    }
}

proc input_pins {cells pattern} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[regexp $pattern [get_property $pin lib_pin_name]]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# The function's paths end at the D pins. Those at the SI pins are the scan
# chain's, which the register to register class covers.
proc data_pins {pattern} {
    input_pins [named $::flops $pattern] {^D$}
}

set ways [lsort -integer -unique [lmap cell [named $flops {^g_way\[\d+\]\.u_way\.hit_e3}] {
    regexp {^g_way\[(\d+)\]} [get_full_name $cell] -> way
    set way
}]]

# Class name, then the options that select its paths
set classes [list \
    "west input"             [list -from [get_ports {req_valid req_data[*] vrd_ready}]] \
    "west output"            [list -to [get_ports {req_ready vrd_valid vrd_data[*]}]] \
    "east input"             [list -from [get_ports {mis_credit fil_valid fil_data[*]}]] \
    "east output"            [list -to [get_ports {mis_valid mis_data[*] mis_link_up}]] \
    "north input"            [list -from [get_ports {inv_valid inv_data[*]}]] \
    "north output"           [list -to [get_ports {inv_ready inv_done}]] \
    "south input"            [list -from [get_ports {ring_node[*] ring_in_valid ring_in_data[*]}]] \
    "south output"           [list -to [get_ports {ring_out_valid ring_out_data[*]}]] \
    "scan input"             [list -from [get_ports {scan_in[*]}]] \
    "scan output"            [list -to [get_ports {scan_out[*]}]] \
    "register to register"   [list -from $flops -to $flops] \
    "register to macro"      [list -from $flops -to $macros] \
    "macro read E1 to E2"    [list -from $macros -to $flops] \
    "tag read E1 to E2"      [list -from [named $macros {\.u_tag\.}] -to [data_pins {\.stored_key_e2}]]]

foreach way $ways {
    lappend classes "way $way tag compare, hit" \
        [list -to [data_pins "^g_way\\\[$way\\\]\\.u_way\\.hit_e3"]]
}

lappend classes \
    "fill data in"           [list -from [get_ports {fil_data[*]}]] \
    "fill result store"      [list -to [data_pins {^u_trackers\.g_tracker\[\d+\]\.result}]] \
    "fill tag word"          [list -to [data_pins {^u_fill\.buffer_tag_word}]] \
    "fill data word"         [list -to [data_pins {^u_fill\.buffer_data_word}]] \
    "fill write data"        [list -from [named $flops {^u_fill\.buffer_(tag|data)_word}] -to [input_pins $macros {^wd_in}]] \
    "fill write strobe"      [list -to [input_pins $macros {^we_in}]] \
    "tracker key compare"    [list -to [data_pins {^u_trackers\.(match_e3|previous_key_equal)}]] \
    "ring crossing to clk"   [list -from [get_clocks ring_clk] -to [get_clocks clk]] \
    "ring crossing from clk" [list -from [get_clocks clk] -to [get_clocks ring_clk]]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set rows {}
foreach {name options} $classes {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$options]
    if {![llength $ends]} {
        # The clocks are asynchronous, so their crossings have no hold check
        if {$side eq "min" && [string match "ring crossing*" $name]} {
            lappend rows [format "%-26s %9s  %s" $name - "no hold check"]
        } else {
            lappend failures "$name: no path"
        }
        continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    lappend rows [format "%-26s %9.1f  %s -> %s" $name [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set output [open $report w]
puts $output "# worst $check slack by path class at $corner, ps, extracted parasitics"
puts $output [format "%-26s %9s  %s" class slack "startpoint -> endpoint"]
puts $output [join $rows \n]
foreach failure $failures {
    puts $output "FAIL $failure"
}
close $output

if {[llength $failures]} {
    exit 1
}
