# ------------------------------------------------------------------------------
# scan.tcl  Scan flop swap and chain stitching
# ------------------------------------------------------------------------------

set scan_chain_count  8
set scan_chain_limit  2000
set scan_strip_height 5.4
set scan_pin_layer    M5

# ASAP7 scan flops have only QN, so every chain inverts at each stage.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.+)$} $master_name -> edge drive flavor]} {
        return SDF${edge}x${drive}_ASAP7_75t_$flavor
    }
    return ""
}

proc is_signal_iterm {iterm} {
    expr {[$iterm getSigType] ni {POWER GROUND}}
}

# ------------------------------------------------------------------------------
# Swap after the floorplan
# ------------------------------------------------------------------------------

# Every flop becomes its scan twin under the same name, except the flops of
# the two reset synchronizers. Their first flop has an asynchronous clear, which
# no scan flop has, and the second stays beside it off the chains, so that
# shifting never moves a reset.
set ::reset_sync_flops {u_core_reset.stage* u_ring_reset.stage*}

proc scan_swap {} {
    set block      [ord::get_db_block]
    set db         [ord::get_db]
    set enable_net [[$block findBTerm scan_en] getNet]
    set swapped    0
    set kept       {}

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match DFF* $master_name]} {
            continue
        }
        set reset_sync 0
        foreach pattern $::reset_sync_flops {
            if {[string match $pattern [$inst getName]]} {
                set reset_sync 1
            }
        }
        if {$reset_sync} {
            lappend kept [$inst getName]
            continue
        }
        set twin [scan_twin $master_name]
        if {$twin eq ""} {
            error "scan: [$inst getName] ($master_name) has no scan twin"
        }

        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [is_signal_iterm $iterm]} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set status   [$inst getPlacementStatus]
        set orient   [$inst getOrient]
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $pins {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        if {$status ne "NONE"} {
            $scan_inst setOrient $orient
            $scan_inst setLocation {*}$location
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }

    puts "scan: $swapped flops swapped, [llength $kept] reset synchronizer flops kept: $kept"
}

# ------------------------------------------------------------------------------
# Stitch after global placement
# ------------------------------------------------------------------------------

# Port that a clock pin's net comes from, through clock gates and buffers.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Clock roots of the flops that reach a net within depth cells, ports left out.
proc source_clocks {net depth clock_of} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $clock_of $name]} {
        return [list [dict get $clock_of $name]]
    }
    if {$depth == 0} {
        return {}
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[source_clocks [$iterm getNet] [expr {$depth - 1}] $clock_of]
        }
    }
    return [lsort -unique $found]
}

# Serpentine order of flops over rows of the given height, going north or
# south, with the direction along each row alternating.
proc serpentine {insts strip north} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $strip)}]
        if {!$north} {
            set row [expr {-$row}]
        }
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $inst]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $entry 2}
}

# Free track of the scan pin layer on the south edge nearest to x, two tracks
# clear of every other pin there.
proc south_track {x own} {
    global scan_pin_layer
    set block  [ord::get_db_block]
    set layer  [[ord::get_db_tech] findLayer $scan_pin_layer]
    set grid   [$block findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] origin count step
    set taken {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {$bterm ne $own && [$box yMin] <= [[$block getDieArea] yMin]} {
                lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set die   [$block getDieArea]
    set first [expr {$origin + (([$die xMin] - $origin + $step - 1) / $step + 4) * $step}]
    set last  [expr {$origin + (([$die xMax] - $origin) / $step - 4) * $step}]
    set track [expr {$origin + round(double($x - $origin) / $step) * $step}]
    for {set offset 0} {$offset < $count} {incr offset} {
        foreach candidate [list [expr {$track + $offset * $step}] [expr {$track - $offset * $step}]] {
            if {$candidate < $first || $candidate > $last} {
                continue
            }
            set clear 1
            foreach other $taken {
                if {abs($other - $candidate) < 2 * $step} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    error "scan: no free track on the south edge near $x"
}

proc connect_output {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set block [$inst getBlock]
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Cuts the scan flops of each clock into stripes from west to east, one stripe
# a chain. A chain runs north through the west half of its stripe and back
# south through the east half, so both its ends lie near the south edge, where
# its scan pins are then placed. The ring clock's flops get a chain of their
# own. A chain never ends on a flop that samples another clock, so the scan
# output never follows the first stage of a synchronizer.
proc scan_stitch {chain_file} {
    global scan_chain_count scan_chain_limit scan_strip_height scan_pin_layer copy_signed_off_pins

    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set strip [expr {int($scan_strip_height * $dbu)}]

    # Flops by clock
    set clock_of {}
    set flops    {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master] && ![string match DFF* $master]} {
            continue
        }
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} {
            error "scan: no clock port found for [$inst getName]"
        }
        dict set clock_of [$inst getName] $clock
        if {[string match SDF* $master]} {
            dict lappend flops $clock $inst
        }
    }

    # Chains per clock
    set clocks [lsort -command {apply {{a b} {
        upvar 1 flops flops
        expr {[llength [dict get $flops $b]] - [llength [dict get $flops $a]]}
    }}} [dict keys $flops]]
    set chains_of {}
    set spare $scan_chain_count
    foreach clock [lrange $clocks 1 end] {
        set count [expr {max(1, ([llength [dict get $flops $clock]] + $scan_chain_limit - 1) / $scan_chain_limit)}]
        dict set chains_of $clock $count
        incr spare -$count
    }
    dict set chains_of [lindex $clocks 0] $spare
    if {$spare < 1} {
        error "scan: $scan_chain_count chains cannot keep the clocks [join $clocks {, }] apart"
    }

    set enable_net [[$block findBTerm scan_en] getNet]
    set out [open $chain_file w]
    puts $out "chain\tposition\tinstance\tclock\tx_um\ty_um"
    set index 0

    foreach clock $clocks {
        set by_x {}
        foreach inst [dict get $flops $clock] {
            lappend by_x [list [lindex [$inst getLocation] 0] $inst]
        }
        set ordered [lmap entry [lsort -index 0 -integer $by_x] {lindex $entry 1}]

        set count [dict get $chains_of $clock]
        set size  [expr {([llength $ordered] + $count - 1) / $count}]
        for {set part 0} {$part < $count} {incr part} {
            set stripe [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            set half   [expr {[llength $stripe] / 2}]
            set chain  [concat \
                [serpentine [lrange $stripe 0 [expr {$half - 1}]] $strip 1] \
                [serpentine [lrange $stripe $half end] $strip 0]]
            if {[llength $chain] > $scan_chain_limit} {
                error "scan: chain $index holds [llength $chain] flops, over $scan_chain_limit"
            }

            # Falling-edge flops lead, so that no stage is passed twice in one cycle
            set falling {}
            set rising  {}
            foreach inst $chain {
                if {[string match SDFL* [[$inst getMaster] getName]]} {
                    lappend falling $inst
                } else {
                    lappend rising $inst
                }
            }
            set chain [concat $falling $rising]

            # Chain end on a flop that samples only its own clock
            for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
                set sources [source_clocks [[[lindex $chain $last] findITerm D] getNet] 3 $clock_of]
                if {[llength [lsearch -all -inline -not -exact $sources $clock]] == 0} {
                    break
                }
            }
            set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

            # Scan input to the first flop, QN to the next SI
            set input_net [[$block findBTerm "scan_in\[$index\]"] getNet]
            if {$input_net eq "NULL"} {
                set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
                [$block findBTerm "scan_in\[$index\]"] connect $input_net
            }
            set previous $input_net
            set position 0
            foreach inst $chain {
                [$inst findITerm SI] connect $previous
                if {[[$inst findITerm SE] getNet] ne $enable_net} {
                    [$inst findITerm SE] connect $enable_net
                }
                set previous [connect_output [$inst findITerm QN]]
                lassign [$inst getLocation] x y
                puts $out [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $index $position [$inst getName] $clock \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                incr position
            }

            # Scan output through the port buffer that synthesis left on a tie
            set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
            set driver [$output_net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                error "scan: scan_out\[$index\] has no port buffer"
            }
            [[$driver getInst] findITerm A] connect $previous

            # Scan pins on the south edge below the two ends of the chain,
            # unless the floorplan copied them from the signed-off block
            set last_inst [lindex $chain end]
            foreach {port inst} [list "scan_in\[$index\]" [lindex $chain 0] "scan_out\[$index\]" $last_inst] {
                if {$copy_signed_off_pins} {
                    continue
                }
                set x [south_track [lindex [$inst getLocation] 0] [$block findBTerm $port]]
                place_pin -pin_name $port -layer $scan_pin_layer -force_to_die_boundary \
                    -location [list [expr {double($x) / $dbu}] 0.0]
            }
            [$driver getInst] setLocation {*}[$last_inst getLocation]
            incr index
        }
    }
    close $out

    # Ties that fed only the old scan outputs
    foreach inst [$block getInsts] {
        if {![regexp {^TIE} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[is_signal_iterm $iterm]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }

    puts "scan: $index chains written to $chain_file"
}
