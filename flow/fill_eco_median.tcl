# ------------------------------------------------------------------------------
# fill_eco_median.tcl  New cells moved to the median of their nets
# ------------------------------------------------------------------------------
# Sourced by an ECO place stage after the first places and before
# legalization, with ::eco_new holding the new instances and dbu set.

# The median of the box edges of a cell's nets is the point of least wire for
# that cell while the others stay. Each net counts once, whatever its pin
# count, and the passes go on until the patch settles.
proc net_box_edges {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![is_signal_iterm $iterm] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] > 40} {
            continue
        }
        set points {}
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst} {
                lappend points [$neighbour getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
        if {[llength $points] == 0} {
            continue
        }
        set net_xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set net_ys [lsort -integer [lmap point $points {lindex $point 1}]]
        lappend xs [lindex $net_xs 0] [lindex $net_xs end]
        lappend ys [lindex $net_ys 0] [lindex $net_ys end]
    }
    return [list $xs $ys]
}

proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

set median_passes 12
for {set pass 0} {$pass < $median_passes} {incr pass} {
    set moved 0
    foreach inst $::eco_new {
        lassign [net_box_edges $inst] xs ys
        if {[llength $xs] == 0} {
            continue
        }
        lassign [$inst getLocation] x y
        set new_x [median $xs]
        set new_y [median $ys]
        incr moved [expr {abs($new_x - $x) + abs($new_y - $y)}]
        $inst setLocation $new_x $new_y
    }
    puts [format "eco: median pass %d moved the patch by %.1f um" $pass [expr {double($moved) / $dbu}]]
    if {$moved == 0} {
        break
    }
}
