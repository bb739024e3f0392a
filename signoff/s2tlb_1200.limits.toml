# ------------------------------------------------------------------------------
# s2tlb_1200.limits.toml  Sign-off limits of the 1,200 MHz grade
# ------------------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 100000                 # twice the planned 50,000

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer        = "M7"        # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 3.2  # 3 mW at 1,125 MHz, scaled to 1,200 MHz

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8333        # 1.2 GHz, written as 0.8333 ns in the SDC
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 5.0           # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0          # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------------------
# Port budgets, outside delay in ns, as at 1.125 GHz
# ------------------------------------------------------------------------------
# The neighbors' delays come from their own logic and stay as they are at the
# faster clock, so the whole cut of the period falls inside the block.
[[timing.port]]
name       = ["req_*", "vrd_*"]  # west: client hit mux and merge
modes      = ["func"]
input_ns   = [0.0, 0.578]
output_ns  = [0.0, 0.578]

[[timing.port]]
name       = ["mis_*", "fil_*"]  # east: walker miss and fill
modes      = ["func"]
input_ns   = [0.0, 0.400]
output_ns  = [0.0, 0.400]

[[timing.port]]
name       = ["inv_*"]           # north: invalidation
modes      = ["func"]
input_ns   = [0.0, 0.356]
output_ns  = [0.0, 0.356]

[[timing.port]]
name       = ["ring_*"]          # south: register ring, on ring_clk
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Goals from the testbench workload
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_hit_latency_max_cycles"  # acceptance to first offer of a hit verdict
max    = 7

[[goal]]
figure = "bench_lookup_rate_pct"         # accepted lookups per 100 cycles, all-hit window
min    = 100.0

[[goal]]
figure = "bench_tracker_wait_max_cycles" # sustained-miss run, bound B of its walker
max    = 4882

# ------------------------------------------------------------------------------
# Outline, the same as the 1,125 MHz databases
# ------------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"                  # die 148.284 x 292.140 um
max    = 43320.0
