# ------------------------------------------------------------------------------
# macro_gates.tcl  SRAM clock gates beside their macros' clock pins
# ------------------------------------------------------------------------------

# Every SRAM's clock pin is driven by a clock gate of its own. The gate stands
# in the row of that pin, on the free sites nearest the macro's keep-out, so
# that the gated clock wire is a few microns long and the tree reaches the gate
# where the macro needs its clock. The gates are fixed before global placement,
# which then draws their enable logic towards them, and kept from resizing.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc gate_of_macro {macro} {
    set net [[$macro findITerm clk] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "macro_gates: [$macro getName] has an undriven clock pin"
    }
    set gate [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "macro_gates: [$macro getName] is clocked by [$gate getName], not by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
        error "macro_gates: the gated clock of [$macro getName] has other loads"
    }
    return $gate
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spans taken by fixed cells (taps and end caps) in one row
proc fixed_spans {row} {
    set box   [$row getBBox]
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [$inst getBBox]
        if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$cell yMin] == [$box yMin] &&
            [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
            lappend spans [list [$cell xMin] [$cell xMax]]
        }
    }
    return $spans
}

# First free place of width in the row, going from the edge beside the macro
# into the channel: east from xMin when the pin faces east, else west from xMax.
proc free_place {row width facing_east} {
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set spans [fixed_spans $row]
    set x [expr {$facing_east ? [$box xMin] : [$box xMax] - $width}]
    while {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
        set clear 1
        foreach span $spans {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return $x
        }
        set x [expr {$facing_east ? $x + $site : $x - $site}]
    }
    return ""
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set gate [gate_of_macro $macro]
    lassign [pin_centre [$macro findITerm clk]] pin_x pin_y
    set macro_box [$macro getBBox]
    set facing_east [expr {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x}]

    # Row segment of the pin's height on the pin's side of the macro
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} {
            continue
        }
        if {$facing_east && [$box xMin] >= [$macro_box xMax]} {
            set distance [expr {[$box xMin] - [$macro_box xMax]}]
        } elseif {!$facing_east && [$box xMax] <= [$macro_box xMin]} {
            set distance [expr {[$macro_box xMin] - [$box xMax]}]
        } else {
            continue
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "macro_gates: no row beside the clock pin of [$macro getName]"
    }

    set x [free_place $best [[$gate getMaster] getWidth] $facing_east]
    if {$x eq ""} {
        error "macro_gates: no free site for [$gate getName] in row [$best getName]"
    }
    $gate setOrient [$best getOrient]
    $gate setLocation $x [[$best getBBox] yMin]
    $gate setPlacementStatus FIRM
    $gate setDoNotTouch 1

    lassign [pin_centre [$gate findITerm GCLK]] gate_x gate_y
    puts [format "macro_gates: %s %.2f um from the clock pin of %s" [$gate getName] \
        [expr {double(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $dbu}] [$macro getName]]
}
