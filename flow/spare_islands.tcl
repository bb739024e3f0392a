# ------------------------------------------------------------------------------
# spare_islands.tcl  Spare cell islands beside their units' registers
# ------------------------------------------------------------------------------
# The caller sets spare_anchor_status, the placement status of the registers
# that anchor the islands, and defines spare_clock, which clocks a spare flop.

# Each island holds the gates that the 1.0 and 1.1 patches used most, and scan
# flops, for later fixes in metal alone. Only registers keep their unit in
# their names, so an island is centred on the register of its units that lies
# nearest to their median, which puts it in rows among them.
set control_mix {
    AO32x1_ASAP7_75t_R 3  AND2x2_ASAP7_75t_R 2  AND3x1_ASAP7_75t_R 1  OR2x2_ASAP7_75t_R 2
    INVx1_ASAP7_75t_R 3   XOR2x2_ASAP7_75t_R 1  XNOR2x2_ASAP7_75t_R 1 AO221x1_ASAP7_75t_R 1
    OA211x2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1  SDFHx1_ASAP7_75t_R 4
}
set way_mix {
    XOR2x2_ASAP7_75t_R 3  XNOR2x2_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2   AO32x1_ASAP7_75t_R 1
    AND2x2_ASAP7_75t_R 1  AND3x1_ASAP7_75t_R 1  OR2x2_ASAP7_75t_R 1   AO221x1_ASAP7_75t_R 1
    OA211x2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1  SDFHx1_ASAP7_75t_R 2
}
set islands [list \
    trackers {u_trackers u_fill} $control_mix \
    front    {u_front u_arbiter} $control_mix \
    sweep    {u_sweep}           $control_mix \
    regs     {u_regs}            $control_mix]
for {set way 0} {$way < 10} {incr way} {
    lappend islands way$way [list "g_way\[$way\]"] $way_mix
}

proc unit_registers {units} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne $::spare_anchor_status} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        foreach unit $units {
            if {[string equal -length [string length "$unit."] "$unit." $name]} {
                lappend registers $inst
                break
            }
        }
    }
    return $registers
}

# Spare inputs share a tie cell in groups of twelve, well inside its load limit.
proc spare_tie {island} {
    global tie_low
    if {$::spare_tie_loads == 0} {
        set block [ord::get_db_block]
        set name "spare_${island}_tie_[incr ::spare_ties]"
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low] $name]
        set ::spare_tie_net [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm L] connect $::spare_tie_net
        dict lappend ::spare_islands $island $inst
        set ::spare_tie_loads 12
    }
    incr ::spare_tie_loads -1
    return $::spare_tie_net
}

set ::spare_islands {}
set ::spare_ties    0
set anchors         {}
foreach {island units mix} $islands {
    set registers [unit_registers $units]
    if {[llength $registers] == 0} {
        error "eco: no placed register of $units for the $island island"
    }
    set xs [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 1}]]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
    set anchor ""
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$anchor eq "" || $distance < $best} {
            set anchor $inst
            set best $distance
        }
    }
    lassign [$anchor getLocation] anchor_x anchor_y
    dict set anchors $island [list $units [$anchor getName]]

    set ::spare_tie_loads 0
    set index 0
    foreach {master count} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${island}_[incr index]"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                    $iterm connect [spare_tie $island]
                }
            }
            if {[string match SDF* $master]} {
                spare_clock $inst
            }
            dict lappend ::spare_islands $island $inst
        }
    }
    foreach inst [dict get $::spare_islands $island] {
        $inst setLocation $anchor_x $anchor_y
        $inst setPlacementStatus PLACED
    }
}

# Island table: the box that each island takes after legalization, and its
# cells by master
proc write_spare_islands {file} {
    upvar #0 anchors anchors dbu dbu
    set island_file [open $file w]
    puts $island_file "island\tunits\tanchor\tx_min_um\ty_min_um\tx_max_um\ty_max_um\tcells"
    dict for {island cells} $::spare_islands {
        set box [[lindex $cells 0] getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set counts {}
        foreach inst $cells {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
            dict incr counts [[$inst getMaster] getName]
        }
        lassign [dict get $anchors $island] units anchor
        set contents [join [lmap {master count} $counts {format "%s=%d" $master $count}] " "]
        puts $island_file [join [list $island [join $units " "] $anchor \
            [format %.3f [expr {double($x0) / $dbu}]] [format %.3f [expr {double($y0) / $dbu}]] \
            [format %.3f [expr {double($x1) / $dbu}]] [format %.3f [expr {double($y1) / $dbu}]] $contents] "\t"]
    }
    close $island_file
}
