# ------------------------------------------------------------------------------
# lp.tcl  Layout settings of the low-power layout
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The layout takes the place of the 1.2 block at the SoC top
set copy_signed_off_pins 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The islands of release 1.2, placed with the design
set place_spare_islands 1

# Every SRAM is clocked through a gate of its own, which is placed beside the
# macro's clock pin and balanced by the tree against the register leaves.
set macro_clock_gates 1

# ------------------------------------------------------------------------------
# Hold recovery
# ------------------------------------------------------------------------------

# Hold buffers go where sign-off's routed timing keeps every path through them
# this much hold slack in both modes at SS and FF. The limit is 6 ps, the loss
# seen at the SoC's flat level, and 2 ps more are left for the new wires of
# the joined nets.
set hold_recovery_margin 8

# ------------------------------------------------------------------------------
# Size recovery
# ------------------------------------------------------------------------------

# Cells under this much setup slack at SS in sign-off's timing keep their size
# and threshold. The recovery's margin stays under the flow's worst setup
# slack (13 ps), and a change goes back where it takes a path under the setup
# guard or the hold floor in the flow's timing.
set size_recovery_setup_floor  60
set size_recovery_setup_margin 5
set size_recovery_setup_guard  20
set size_recovery_hold_floor   10
