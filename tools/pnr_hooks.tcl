# ------------------------------------------------------------------------------
# pnr_hooks.tcl  Router-specific steps called by the layout flow
# ------------------------------------------------------------------------------

# Tree balance after the SRAM clock pins join the register leaves
proc balance_clock_tree {max_skew max_slew} {
    repair_clock_tree -max_skew $max_skew -max_slew $max_slew
}

# Buffer trees on ports held by case analysis (scan_en), which repair skips
proc buffer_case_ports {} {
    repair_design -case_ports
}

# Port buffers stay through later repairs
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Repair on extracted wires, then mend the markers the rerouting left
proc repair_routed_design {rules hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $hold_margin
    finish_route
}

# Router check of the drawn wires; returns the marker count
proc router_violations {report} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

# Opens and dead ends by metal alone; returns the fault count
proc wiring_faults {} {
    check_wiring
}
