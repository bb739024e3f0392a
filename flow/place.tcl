# ------------------------------------------------------------------------------
# place.tcl  Global placement, scan stitching, repair and legalization
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

load_design $::env(STAGE_IN)
set_routing_layers -signal $signal_layers

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set report $::env(STAGE_OUT)
file mkdir $report

# ------------------------------------------------------------------------------
# West port flops
# ------------------------------------------------------------------------------

proc pin_y {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# Flops that capture req_* or vrd_ready, or drive req_ready or vrd_*, through
# at most one cell, each with the height of its pin.
proc port_flops {ports} {
    set found {}
    foreach port $ports {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set net   [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set y [pin_y $bterm]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[is_scan_flop $inst]} {
                    dict set found $inst $y
                    continue
                }
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[is_scan_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
                            dict set found [$load getInst] $y
                        }
                    }
                }
            }
        } else {
            set driver [[$net getFirstOutput] getInst]
            if {![is_scan_flop $driver]} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
                        set driver [[[$input getNet] getFirstOutput] getInst]
                    }
                }
            }
            if {[is_scan_flop $driver]} {
                dict set found $driver $y
            }
        }
    }
    return $found
}

set west_flops [port_flops [get_ports {req_* vrd_*}]]

# The port flops stand in columns a few microns inside the west core edge, each
# on the free site nearest the height of its pin. They stay fixed through
# global placement, so that the logic behind them is drawn west, and are
# released for repair and legalization.
set column_start 3.0
set columns      4
set core         [$block getCoreArea]
set west_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] xMin] == [$core xMin]} {
        lappend west_rows [list [[$row getBBox] yMin] $row]
    }
}
set rows [lmap entry [lsort -integer -index 0 $west_rows] {lindex $entry 1}]

set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box xMin] < [$core xMin] + round(($column_start + 10.0) * $dbu)} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc site_free {taken y x0 x1} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        lassign $span left right
        if {$x0 < $right && $x1 > $left} {
            return 0
        }
    }
    return 1
}

set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
foreach {inst target} [lsort -stride 2 -index 1 -integer $west_flops] {
    set width  [[$inst getMaster] getWidth]
    set best   ""
    set nearest [expr {int(round(double($target - [$core yMin]) / $row_height - 0.5))}]
    for {set step 0} {$step < [llength $rows] && $best eq ""} {incr step} {
        foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
            if {$index < 0 || $index >= [llength $rows] || $best ne ""} {
                continue
            }
            set row [lindex $rows $index]
            set y   [[$row getBBox] yMin]
            for {set column 0} {$column < $columns && $best eq ""} {incr column} {
                set x [expr {[$core xMin] + round($column_start * $dbu) + $column * ($width + 4 * $site_width)}]
                set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
                if {[site_free $taken $y $x [expr {$x + $width}]]} {
                    set best [list $row $x $y]
                }
            }
        }
    }
    lassign $best row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
}
puts "place: [dict size $west_flops] west port flops in columns at the west edge"

# ------------------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------------------

if {$macro_clock_gates} {
    source $flow_dir/macro_gates.tcl
}

# ------------------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------------------

set placement_density 0.62

global_placement -timing_driven -routability_driven -density $placement_density

foreach inst [dict keys $west_flops] {
    $inst setPlacementStatus PLACED
}

# The channel caps have served once the cells are spread. The legalizer would
# read them as hard blockages, so they go.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

scan_stitch $report/scan_chains.tsv

# ------------------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------------------

# Islands come after the chains, which they stay off, and anchor on the
# registers as global placement left them. Spare flops hang on the clk port
# net, from which the tree reaches them. Every spare cell is held as it is,
# because repair would remove cells whose outputs are open.
if {$place_spare_islands} {
    set db [ord::get_db]
    set spare_anchor_status PLACED
    proc spare_clock {inst} {
        [$inst findITerm CLK] connect [[[ord::get_db_block] findBTerm clk] getNet]
    }
    source $flow_dir/spare_islands.tcl
    foreach inst [concat {*}[dict values $::spare_islands]] {
        $inst setDoNotTouch 1
    }
    global_connect
    puts "place: [llength [concat {*}[dict values $::spare_islands]]] spare cells in [dict size $::spare_islands] islands"
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# A few short paths leave placement with wires several times their direct
# distance, through buffers in the empty bands beside the array. Setup repair
# here sizes them back, so that the placed figures show the design, not the
# placer's spread.
estimate_parasitics -placement
repair_timing -setup

# Rebuffering can leave buffers and inverters whose outputs reach nothing, 455
# of them in the first signed-off layout. They serve no function, so they go
# before legalization, and the buffers that fed only them after them.
set unloaded 1
set removed  0
while {$unloaded > 0} {
    set unloaded 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr unloaded
    }
    incr removed $unloaded
}
puts "place: $removed buffers and inverters without loads removed"

detailed_placement
improve_placement
check_placement

# ------------------------------------------------------------------------------
# Timing at SS
# ------------------------------------------------------------------------------

read_sdc $::env(DESIGN_SDC)
estimate_parasitics -placement

report_checks -corner ss -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 1 > $report/setup_ss.rpt
report_checks -corner ss -path_delay max -format end -group_path_count 200 > $report/setup_ends_ss.rpt
report_tns -digits 1 > $report/tns.rpt
report_wns -digits 1 > $report/wns.rpt
report_design_area > $report/area.rpt

# ------------------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------------------

with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
if {[regexp {unconstrained endpoint} $unconstrained]} {
    puts $unconstrained
    error "place: unconstrained endpoints"
}

set grid [[ord::get_db_tech] getManufacturingGrid]
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend rams $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach ram $rams {
    set box [$ram getBBox]
    if {![$ram isFixed] || [$box xMin] % $grid || [$box yMin] % $grid ||
        [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$ram getName] is not fixed on the grid inside the core"
    }
    foreach other $rams {
        set next [$other getBBox]
        if {$other ne $ram && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "place: macros [$ram getName] and [$other getName] overlap"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

if {$place_spare_islands} {
    write_spare_islands $report/spare_islands.tsv
}
write_stage $report
write_verilog $report/$design_name.v

# ------------------------------------------------------------------------------
# Congestion estimate
# ------------------------------------------------------------------------------

global_route -allow_congestion -verbose -congestion_report_file $report/congestion.rpt
