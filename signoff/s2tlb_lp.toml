# ------------------------------------------------------------------------------
# s2tlb_lp.toml  Sign-off configuration of the low-power layout
# ------------------------------------------------------------------------------
# make lp-sources writes the design file, which names the release 1.2 RTL with
# the power layer applied and the release 1.2 bench.
include = "signoff/s2tlb_lp.limits.toml"
name    = "s2tlb_lp"
design  = "$build/lp/design.json"

# A layout built in another folder is judged with -D build=FOLDER, and the DEF
# of an earlier stage of the layout with -D layout=NAME (routed, for one).
[vars]
build  = "build"
layout = "final"

[files]
synth = "$build/lp/synth/s2tlb.v"
def   = "$build/lp/pnr/$layout.def"
gds   = "$build/lp/pnr/$layout.gds"

# ------------------------------------------------------------------------------
# Place in the SoC
# ------------------------------------------------------------------------------
# The low-power layout drops into the place of the 1.2 block at the SoC top, so
# its ports, pins, pin order and outline are those of the 1.2 database. Cells
# and macros are placed anew.
[frozen]
start  = "$build/bound_eco/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power layout keeps the outline, the pins and their order, and the ports of the 1.2 database"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------
# Scan ports take the south edge's share of their chain's clock in both modes.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Port budgets in shift keep each edge's functional share of the period.
[[timing.port]]
name       = ["req_*", "vrd_*"]
modes      = ["shift"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name       = ["mis_*", "fil_*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["inv_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["ring_*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's model ORs each write into the old word, so the overwriting model
# stands in for the macro in every simulation.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------
# make lp-views writes them before the run.
[[rebuilt]]
committed = "views/1.4/s2tlb.lef"
built     = "$build/handoff/lp/s2tlb.lef"

[[rebuilt]]
committed = "views/1.4/s2tlb_*.lib"
built     = "$build/handoff/lp/s2tlb_*.lib"

[[rebuilt]]
committed = "views/1.4/s2tlb_*.sdc"
built     = "$build/handoff/lp/s2tlb_*.sdc"

[[rebuilt]]
committed = "views/1.4/s2tlb_pin_order.rst"
built     = "$build/handoff/lp/s2tlb_pin_order.rst"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
# Every slot outcome that is not a push is a search miss, and the trackers
# turn each miss into exactly one of attach, wait or retry, so the else after
# outcome_retry is never taken (runs/r06_bench_closure.rst).
[[coverage.exclude]]
module = "s2tlb_front"
text   = ["end else if (outcome_retry) begin"]
reason = "a slot outcome that is not a push is a miss, which the trackers always turn into attach, wait or retry"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "layout swaps in the scan flops and stitches the chains, while the RTL ties scan_out low and leaves scan_in unread"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["inv_data[81]", "inv_data[82]", "inv_data[83]", "inv_data[84]", "inv_data[85]",
          "inv_data[86]", "inv_data[87]", "inv_data[88]", "inv_data[89]", "inv_data[90]",
          "inv_data[91]", "inv_data[92]", "inv_data[93]", "inv_data[94]", "inv_data[95]"]
reason = "reserved command bits, ignored by the specification"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in shift mode a reset pin asserts the logic's reset through scan_mode's gate without a clock, and the tester moves it only while the clocks stand still"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_regs.u_bridge_ring.request*"]
gated_by = ["u_regs.u_bridge_core.handshake_rst_n"]
reason   = "bridge request into clk, whose synchronizer is cleared by the ring reset as seen in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_bridge_core.acknowledge*"]
reason = "bridge acknowledge into ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_reset.stage2*"]
reason = "the synchronized ring reset, taken into clk to clear the core half of the bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_bridge_ring.held_write*", "u_regs.u_bridge_ring.held_addr*", "u_regs.u_bridge_ring.held_data*"]
reason = "access fields are held stable while the request is up, and the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_bridge_core.held_status*", "u_regs.u_bridge_core.held_read_data*"]
reason = "the answer is held stable while the acknowledge is up, and the ring half loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["ring_node"]
reason = "the ring node number is a strap that is fixed before either reset is released"
