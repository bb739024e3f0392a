# ------------------------------------------------------------------------------
# clock.tcl  Clock trees, scan enable tree and repair behind them
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_design $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block  [ord::get_db_block]
set report $::env(STAGE_OUT)
file mkdir $report

# The platform prices clock wires at 51 ohm/um. The trunks run on M5, which
# has 19.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching input must meet a buffer before its logic. Placement repair
# takes out port buffers that do not pay for themselves, so the missing ones
# are put back here and kept from now on. Clock ports and the mode ports held
# by case analysis are left out.
keep_port_buffers
set port_buffer   BUFx2_ASAP7_75t_R
set steady_ports  {clk ring_clk scan_mode scan_en}
set port_buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $steady_ports || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
                -buffer_name port_buffer -net_name port_net
            incr port_buffered
            break
        }
    }
}
puts "clock: $port_buffered input ports buffered"

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------

# LVT buffers keep the insertion delay short, since the 5% derate on the
# launch and capture branches grows with it and the west ports pay it.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew    30
set clock_max_slew    50

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Clock port that reaches the net through buffers alone, or nothing when a
# gate lies between, so that a load hung on the net is never gated.
proc ungated_port {net} {
    while {[$net getBTerms] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# The tree builder gives macros a tree of their own, clocked well apart from
# the flops, which costs hold buffers on every macro input. Their clock pins
# are taken off for the build and hung on the register tree after it.
#
# A macro with a clock gate of its own stays on its gate, whose clock pin is
# then the leaf. The tree balances the time behind a gate into its branch, so
# the gate's clock pin is reached earlier by the gate's delay and the macro
# pin meets the register leaves.
set ram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $macro_clock_gates} {
        set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]] ||
            [ungated_port [[$gate findITerm CLK] getNet]] eq ""} {
            error "clock: [$inst getName] is not clocked through a gate of its own on the clock port"
        }
    } elseif {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        set port  [ungated_port [$iterm getNet]]
        if {$port eq ""} {
            error "clock: [$inst getName] is clocked through a gate"
        }
        lappend ram_clocks $iterm $port
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
# Trees for clk and ring_clk
# ------------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Leaf nets: ungated clock nets that reach flops, keyed by their driver's place
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[is_register [$iterm getInst]]} {
            incr registers
        }
    }
    set port [ungated_port $net]
    if {$registers && $port ne ""} {
        lappend leaves $net [list $port {*}[[[$net getFirstOutput] getInst] getLocation]]
    }
}

# Each SRAM takes the leaf whose driver lies nearest its clock pin, and each
# leaf takes at most one SRAM. The SRAM pin adds 25 fF, two thirds of what the
# flops of a leaf present, so that leaf's driver becomes the strongest tree
# buffer.
set ram_leaf_buffer [[ord::get_db] findMaster $clock_root_buffer]
set taken {}
foreach {iterm root} $ram_clocks {
    set pin [$iterm getBBox]
    set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach {net location} $leaves {
        lassign $location port leaf_x leaf_y
        if {$port ne $root || [dict exists $taken $net]} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock: no free register leaf for [[$iterm getInst] getName]"
    }
    dict set taken $best 1
    $iterm connect $best
    [[$best getFirstOutput] getInst] swapMaster $ram_leaf_buffer
    puts [format "clock: %s on %s of %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [$best getName] $root \
        [expr {double($best_distance) / [$block getDefUnits]}]]
}

estimate_parasitics -placement
balance_clock_tree $clock_max_skew $clock_max_slew

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# scan_en is held by case analysis in both modes, which repair skips unless told
buffer_case_ports
detailed_placement

# ------------------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------------------

# Port budgets follow the mean register arrival, so the constraints are read
# again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
estimate_parasitics -placement

# Hold is repaired at both corners, where the SRAM inputs need the 50 ps of
# hold that the macro view asks at each.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report/setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report/hold_ff.rpt
report_checks -corner ss -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report/hold_ss.rpt
report_clock_skew -digits 1 > $report/skew.rpt
report_wns -digits 1 > $report/wns.rpt
report_tns -digits 1 > $report/tns.rpt
report_worst_slack -min -digits 1 > $report/hold.rpt
report_design_area > $report/area.rpt

write_stage $report
write_verilog $report/$design_name.v
