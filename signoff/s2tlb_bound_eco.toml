# ------------------------------------------------------------------------------
# s2tlb_bound_eco.toml  Sign-off configuration of the bounded-wait ECO
# ------------------------------------------------------------------------------
# make bound-eco-sources writes the design file, which names the copies of the
# RTL and the bench with all three layers of patches applied.
include = "signoff/s2tlb.limits.toml"
name    = "s2tlb_bound_eco"
design  = "$build/bound_eco/design.json"

# A layout built in another folder is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/bound_eco/pnr/patched.v"
def   = "$build/bound_eco/pnr/final.def"
gds   = "$build/bound_eco/pnr/final.gds"

# ------------------------------------------------------------------------------
# Start of the ECO
# ------------------------------------------------------------------------------
# The patch starts from the 1.1 database, which make rebuilds from the 1.0 one
# and the stray-fill patch.
[frozen]
start  = "$build/fill_eco/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the bounded-wait ECO keeps the outline, the pins and their order, and the ports"

# At most 1% of the 1.1 database's instances are moved or removed. They are
# the 56,944 standard cells of the 1.1 DEF other than taps, filler and decap,
# and its 20 macros.
[[goal]]
figure = "frozen_instances_moved_or_removed_pct"
value  = "100.0 * (cells_moved + cells_removed) / 56964.0"
max    = 1.0

# The specification's bound on the wait for a tracker, seen at the ports, for
# the walker of the sustained-miss run (section Wait for a tracker).
[[goal]]
figure = "bench_tracker_wait_max_cycles"
max    = 4882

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
# make handoff-bound_eco and the pin order rule write them before the run.
[[rebuilt]]
committed = "views/1.2/s2tlb.lef"
built     = "$build/handoff/bound_eco/s2tlb.lef"

[[rebuilt]]
committed = "views/1.2/s2tlb_*.lib"
built     = "$build/handoff/bound_eco/s2tlb_*.lib"

[[rebuilt]]
committed = "views/1.2/s2tlb_*.sdc"
built     = "$build/handoff/bound_eco/s2tlb_*.sdc"

[[rebuilt]]
committed = "views/1.2/s2tlb_pin_order.rst"
built     = "$build/handoff/bound_eco/s2tlb_pin_order.rst"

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
