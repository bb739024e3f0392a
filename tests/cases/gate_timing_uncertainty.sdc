# ------------------------------------------------------------------------------
# gate_timing_uncertainty.sdc  Functional constraints with 425 ps of setup uncertainty
# ------------------------------------------------------------------------------
# No clock gate enable can meet setup with this uncertainty, so the gate
# timing report must fail on every macro gate.
source constraints/func.sdc
set_clock_uncertainty -setup 425 [get_clocks clk]
