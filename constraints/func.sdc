# ------------------------------------------------------------------------------
# func.sdc  Functional mode constraints of s2tlb
# ------------------------------------------------------------------------------
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------
# GRADE selects the core period and the outside share of it at each clk edge.
# The 1200 grade keeps the neighbors' delays of the 1125 grade in ps, because
# they come from the neighbors' own logic, so the whole cut falls inside.
set grade 1125
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
switch -- $grade {
    1125 {
        set core_period  888.8
        set west_budget  [expr {0.65 * $core_period}]
        set east_budget  [expr {0.45 * $core_period}]
        set north_budget [expr {0.40 * $core_period}]
    }
    1200 {
        set core_period  833.3
        set west_budget  578.0
        set east_budget  400.0
        set north_budget 356.0
    }
    default {
        error "func.sdc: no speed grade $grade"
    }
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set ring_period 5000.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode never shifts, and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# clk ports
# ------------------------------------------------------------------------------
# Budgets are the outside share of the period, counted from the mean clock
# arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# west: request and verdict
set west_inputs  [get_ports {req_valid req_data[*] vrd_ready}]
set west_outputs [get_ports {req_ready vrd_valid vrd_data[*]}]
set_input_delay  {*}$core_arrival -max $west_budget $west_inputs
set_input_delay  {*}$core_arrival -min 0.0          $west_inputs
set_output_delay {*}$core_arrival -max $west_budget $west_outputs
set_output_delay {*}$core_arrival -min 0.0          $west_outputs

# east: walker miss and fill
set east_inputs  [get_ports {mis_credit fil_valid fil_data[*]}]
set east_outputs [get_ports {mis_valid mis_data[*] mis_link_up}]
set_input_delay  {*}$core_arrival -max $east_budget $east_inputs
set_input_delay  {*}$core_arrival -min 0.0          $east_inputs
set_output_delay {*}$core_arrival -max $east_budget $east_outputs
set_output_delay {*}$core_arrival -min 0.0          $east_outputs

# north: invalidation
set north_inputs  [get_ports {inv_valid inv_data[*]}]
set north_outputs [get_ports {inv_ready inv_done}]
set_input_delay  {*}$core_arrival -max $north_budget $north_inputs
set_input_delay  {*}$core_arrival -min 0.0           $north_inputs
set_output_delay {*}$core_arrival -max $north_budget $north_outputs
set_output_delay {*}$core_arrival -min 0.0           $north_outputs

# south: scan chains 0 to 6
set scan_budget [expr {0.45 * $core_period}]
set scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_arrival -max $scan_budget $scan_inputs
set_input_delay  {*}$core_arrival -min 0.0          $scan_inputs
set_output_delay {*}$core_arrival -max $scan_budget $scan_outputs
set_output_delay {*}$core_arrival -min 0.0          $scan_outputs

# ------------------------------------------------------------------------------
# ring_clk ports
# ------------------------------------------------------------------------------
set ring_arrival [at_mean_arrival ring_clk]

# south: register ring
set south_budget [expr {0.45 * $ring_period}]
set south_inputs  [get_ports {ring_node[*] ring_in_valid ring_in_data[*]}]
set south_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_arrival -max $south_budget $south_inputs
set_input_delay  {*}$ring_arrival -min 0.0           $south_inputs
set_output_delay {*}$ring_arrival -max $south_budget $south_outputs
set_output_delay {*}$ring_arrival -min 0.0           $south_outputs

# south: scan chain 7, which holds the ring domain
set_input_delay  {*}$ring_arrival -max $south_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_arrival -min 0.0           [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -max $south_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0.0           [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n is asynchronous and reaches only reset synchronizers. Its path is bounded
# by one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# No hold or removal check on rst_n, because its release is synchronized.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and reaches only the ring reset synchronizer. Its
# path is bounded by one ring period.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# No hold or removal check on ring_rst_n, because its release is synchronized.
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------
# The clocks are asynchronous. Every path between them ends on a two-flop
# synchronizer or on a bus that is held stable until a synchronized qualifier
# follows, so each path is bounded by one core period. That lets held data settle
# well before its qualifier arrives.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check from clk to the unrelated ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The same bound from ring_clk to clk, for the same reason
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check from ring_clk to the unrelated clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
