# ------------------------------------------------------------------------------
# bound_eco_place.tcl  Bounded-wait patch and spare islands placed
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_design $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDefUnits]
set report $::env(STAGE_OUT)
file mkdir $report

# ------------------------------------------------------------------------------
# Fill out, frozen cells locked
# ------------------------------------------------------------------------------

# Filler and decap cells are taken out so that the patch finds room, and put
# back after routing wherever the patch left their sites free.
set fill_file [open $report/fill.tsv w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        puts $fill_file [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] "\t"]
        odb::dbInst_destroy $inst
    }
}
close $fill_file

# Frozen cells are locked while the patch is legalized, so that only new cells
# move, and get their status back before the database is written.
set frozen_status {}
foreach inst [$block getInsts] {
    dict set frozen_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [dict size $frozen_status] frozen instances"

# ------------------------------------------------------------------------------
# Patch commands
# ------------------------------------------------------------------------------

set ::eco_new       {}
set ::eco_registers {}
set ::eco_clocks    {}
set ::eco_touched   {}
set ::eco_ties      0

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_net_* $name]} {
            error "eco: the patch names net $name, which the database lacks"
        }
        set net [odb::dbNet_create $block $name]
    }
    dict set ::eco_touched $name 1
    return $net
}

proc eco_tie {value} {
    global tie_low
    set block [ord::get_db_block]
    set master [expr {$value ? [string map {TIELO TIEHI} $tie_low] : $tie_low}]
    set name "eco_tie_[incr ::eco_ties]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    lappend ::eco_new $inst
    dict set ::eco_touched "${name}_net" 1
    return $net
}

proc eco_cell {name master} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco: no master $master for $name"
    }
    lappend ::eco_new [odb::dbInst_create [ord::get_db_block] $lib_master $name]
}

# A new register becomes its scan twin at once, as the flow's swap does.
proc eco_register {name master} {
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "eco: register $name ($master) has no scan twin"
    }
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    [$inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
    lappend ::eco_new $inst
    lappend ::eco_registers $inst
}

proc eco_connect {name pin target} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    if {[regexp {^const:([01])$} $target -> value]} {
        $iterm connect [eco_tie $value]
    } elseif {[regexp {^(port|gate):(.+)$} $target -> kind source]} {
        lappend ::eco_clocks [list $inst $pin $kind $source]
    } else {
        $iterm connect [eco_net $target]
    }
}

proc eco_move {name pin target} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::eco_touched [$old getName] 1
    }
    $iterm disconnect
    if {[regexp {^const:([01])$} $target -> value]} {
        $iterm connect [eco_tie $value]
    } else {
        $iterm connect [eco_net $target]
    }
}

proc eco_remove {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name to remove"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "eco: $name is [[$inst getMaster] getName], the patch expects $master"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [is_signal_iterm $iterm]} {
            dict set ::eco_touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# Global routing is held open over the patch, so that only the nets it touches
# are routed again.
global_route -start_incremental

# The generated patch first, then the written edits that build on it
foreach patch $::env(ECO_PATCH) {
    source $patch
}
puts "eco: [llength $::eco_new] cells added, [llength $::eco_registers] of them registers"

# Nets that the patch left without pins
set emptied 0
foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::eco_touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "eco: $emptied nets left without pins removed"

# ------------------------------------------------------------------------------
# First places
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins on its nets. Cells that
# only reach other new cells take their places in the next rounds.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![is_signal_iterm $iterm] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
                lappend points [$neighbour getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    return $points
}

set waiting $::eco_new
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
    set still {}
    set placed {}
    foreach inst $waiting {
        set points [placed_neighbours $inst]
        if {[llength $points] == 0} {
            lappend still $inst
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        lappend placed [list $inst [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    foreach entry $placed {
        lassign $entry inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set waiting $still
}
if {[llength $waiting] > 0} {
    error "eco: [llength $waiting] new cells reach no placed pin"
}

# The mean counts a net once for each of its pins, so a cell on a net that
# reaches all ten ways is drawn away from its own way. The patch is moved on
# to the median of its nets' boxes before it is legalized.
source [file join [file dirname [info script]] fill_eco_median.tcl]

# ------------------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------------------

# Islands anchor on frozen registers, and their flops are clocked with the
# patch's new registers.
set spare_anchor_status LOCKED
proc spare_clock {inst} {
    lappend ::eco_clocks [list $inst CLK port clk]
}
source [file join [file dirname [info script]] spare_islands.tcl]

detailed_placement
check_placement

write_spare_islands $report/spare_islands.tsv
puts "eco: [llength [concat {*}[dict values $::spare_islands]]] spare cells in [dict size $::spare_islands] islands"

# ------------------------------------------------------------------------------
# Clocks of new registers
# ------------------------------------------------------------------------------

# A new register joins the leaf net of the nearest register on the same clock
# source: the port's ungated tree, or the tree under the named clock gate.
proc clock_source {net} {
    set seen 0
    while {$net ne "NULL" && $seen < 40} {
        incr seen
        foreach bterm [$net getBTerms] {
            return "port:[$bterm getName]"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return "gate:[$inst getName]"
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
    return ""
}

set sinks_of {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $::eco_registers $inst] >= 0} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    dict lappend sinks_of [clock_source $net] $inst
}

foreach entry $::eco_clocks {
    lassign $entry inst pin kind source
    set key "$kind:$source"
    if {![dict exists $sinks_of $key]} {
        error "eco: no register of the routed tree is clocked from $key"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach sink [dict get $sinks_of $key] {
        lassign [$sink getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $sink
            set best_distance $distance
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    [$inst findITerm $pin] connect $leaf
    dict set ::eco_touched [$leaf getName] 1
    puts [format "eco: %s clocked from %s beside %s, %.1f um away" [$inst getName] [$leaf getName] \
        [$best getName] [expr {double($best_distance) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# A new register goes into the chain after the nearest scan flop on the same
# clock that is not the last of its chain, so chain ends and clocks stay as
# stitched.
set chains {}
set chain_file [open $::env(ECO_CHAINS_IN)]
gets $chain_file header
while {[gets $chain_file line] >= 0} {
    lassign [split $line "\t"] chain position name clock x y
    dict lappend chains $chain [list $name $clock]
}
close $chain_file

foreach inst $::eco_registers {
    set clock [regsub {^port:} [clock_source [[$inst findITerm CLK] getNet]] ""]
    set clock [regsub {^gate:.*} $clock ""]
    if {$clock eq ""} {
        set clock [clock_root [[$inst findITerm CLK] getNet]]
    }
    lassign [$inst getLocation] x y
    set best ""
    dict for {chain members} $chains {
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            lassign [lindex $members $index] name member_clock
            if {$member_clock ne $clock} {
                continue
            }
            set member [$block findInst $name]
            lassign [$member getLocation] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $chain $index $distance]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no chain on clock $clock for [$inst getName]"
    }
    lassign $best chain index
    set members [dict get $chains $chain]
    set previous [$block findInst [lindex [lindex $members $index] 0]]
    set next     [$block findInst [lindex [lindex $members [expr {$index + 1}]] 0]]
    set link [[$previous findITerm QN] getNet]
    [$inst findITerm SI] connect $link
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [connect_output [$inst findITerm QN]]
    dict set chains $chain [linsert $members [expr {$index + 1}] [list [$inst getName] $clock]]
    dict set ::eco_touched [$link getName] 1
}

set chain_out [open $report/scan_chains.tsv w]
puts $chain_out "chain\tposition\tinstance\tclock\tx_um\ty_um"
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        lassign $member name clock
        lassign [[$block findInst $name] getLocation] x y
        puts $chain_out [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $chain $position $name $clock \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr position
    }
    if {$position > $scan_chain_limit} {
        error "eco: chain $chain holds $position flops, over $scan_chain_limit"
    }
}
close $chain_out

# ------------------------------------------------------------------------------
# Global route of the patch
# ------------------------------------------------------------------------------

# Every net on a new cell, and every frozen net whose pins changed, loses its
# old wires and is routed again.
proc touched_nets {frozen_status} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $frozen_status [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [is_signal_iterm $iterm]} {
                dict set ::eco_touched [$net getName] 1
            }
        }
    }
    set count 0
    foreach name [dict keys $::eco_touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

puts "eco: [touched_nets $frozen_status] nets to route again"
global_route -end_incremental -congestion_report_file $report/congestion_patch.rpt

# ------------------------------------------------------------------------------
# Patched netlist
# ------------------------------------------------------------------------------

# The netlist with the patch in place and before any repair is the logic of
# the change on the cells of the routed start. Sign-off proves the final
# netlist against it, because against a new synthesis the unchanged SEC-DED
# decoders of two ways stay undecided.
write_verilog -remove_cells [concat $tap_master $decap_cells $fill_cells] $report/patched.v

# ------------------------------------------------------------------------------
# Repair of the patch
# ------------------------------------------------------------------------------

# Frozen cells and every net that the patch left alone are held as they are,
# so repair sizes and buffers only the patch and the nets that it touched. In
# 1.1 a repair of the whole design buffered 35 hold paths of the 1.0 database
# on estimated wires, which sign-off did not need. Spare cells are held too,
# because repair removes cells whose outputs are open.
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(DESIGN_SDC)
report_checks -corner ss -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report/setup_ss_patch.rpt
report_worst_slack -max -digits 1 > $report/slack_patch.rpt
report_worst_slack -min -digits 1 >> $report/slack_patch.rpt

global_route -start_incremental
set spare_names {}
foreach cells [dict values $::spare_islands] {
    foreach inst $cells {
        dict set spare_names [$inst getName] 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_status [$inst getName]] || [dict exists $spare_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set patch_names {}
foreach inst $::eco_new {
    dict set patch_names [$inst getName] 1
}
set nets_before {}
set held_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    dict set nets_before $name 1
    if {![$net isSpecial] && (![dict exists $::eco_touched $name] || [string match spare_* $name])} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
puts "eco: repair held to [expr {[dict size $nets_before] - $held_nets}] nets of the patch, $held_nets nets held"

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# A repair cell on a net outside the patch would change a path that sign-off
# of 1.1 passed, so the stage stops on one.
set outside 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_status $name] || [dict exists $spare_names $name] || [dict exists $patch_names $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![is_signal_iterm $iterm]} {
            continue
        }
        set net_name [$net getName]
        if {[dict exists $nets_before $net_name] && ![dict exists $::eco_touched $net_name]} {
            puts "eco: repair cell $name ([[$inst getMaster] getName]) sits on $net_name outside the patch"
            incr outside
        }
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
if {$outside > 0} {
    error "eco: $outside repair connections outside the patch"
}

puts "eco: [touched_nets $frozen_status] nets to route again after repair"
global_route -end_incremental -congestion_report_file $report/congestion.rpt
estimate_parasitics -global_routing

# The frozen names go on to the later stages
set new_file    [open $report/new_cells.txt w]
set frozen_file [open $report/frozen_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $frozen_status [$inst getName]]} {
        puts $frozen_file [$inst getName]
    } else {
        puts $new_file [$inst getName]
    }
}
close $new_file
close $frozen_file

set spare_file [open $report/spare_cells.txt w]
foreach name [dict keys $spare_names] {
    puts $spare_file $name
}
close $spare_file

# Nets of the patch and its repair, which the route stage may still buffer
set patch_file [open $report/patch_nets.txt w]
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict exists $::eco_touched $name])} {
        puts $patch_file $name
    }
}
close $patch_file

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -corner ss -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report/setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report/hold_ff.rpt
report_wns -digits 1 > $report/wns.rpt
report_tns -digits 1 > $report/tns.rpt
report_worst_slack -min -digits 1 > $report/hold.rpt
report_design_area > $report/area.rpt

foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setDoNotTouch 0
    if {[dict exists $frozen_status $name]} {
        $inst setPlacementStatus [dict get $frozen_status $name]
    }
}
write_stage $report
