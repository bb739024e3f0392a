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
