# ------------------------------------------------------------------------------
# clock.tcl  Clock trees, scan enable tree and repair behind them
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_design $::env(STAGE_IN)
set_routing_layers -signal $signal_layers

set block  [ord::get_db_block]
set report $::env(STAGE_OUT)
file mkdir $report

# The platform prices clock wires at 51 ohm/um. The trunks run on M5, which
# has 19.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked far ahead of the
# flops, which costs hold buffers on every macro input. Their clock pins are
# taken off before the tree. After it each SRAM gets a buffer of its own at its
# clock pin, fed beside the nearest register leaf, so it is clocked at the
# leaf's level.
set ram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend ram_clocks $iterm
        $iterm disconnect
    }
}

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -max_skew 30

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}

set ram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set index 0
foreach iterm $ram_clocks {
    set pin [$iterm getBBox]
    set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $ram_buffer clkbuf_ram_$index]
    set net    [odb::dbNet_create $block clknet_ram_$index]
    incr index
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# scan_en is held by case analysis in func mode, which repair skips unless told
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# ------------------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------------------

# Port budgets follow the mean register arrival, so the constraints are read
# again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

report_checks -corner ss -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report/setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report/hold_ff.rpt
report_clock_skew -digits 1 > $report/skew.rpt
report_wns -digits 1 > $report/wns.rpt
report_tns -digits 1 > $report/tns.rpt

write_stage $report
write_verilog $report/$design_name.v
