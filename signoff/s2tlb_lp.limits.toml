# ------------------------------------------------------------------------------
# s2tlb_lp.limits.toml  Sign-off limits of the low-power layout
# ------------------------------------------------------------------------------
# The 1,125 MHz limits of the s2tlb block, with a goal on the workload power.
kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer        = "M7"        # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# The conditions under which the power goal is measured: the functional mode
# at the typical corner, over the whole workload run of the 1.2 testbench.
[power]
macro_mw.fakeram_256x64 = 3.0  # each SRAM macro, as for release 1.2
mode     = "func"
corner   = "TT"
workload = "test=workload"
from_ns  = 0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8888        # 1.125 GHz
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
# Port budgets, outside share of the port clock's period
# ------------------------------------------------------------------------------
[[timing.port]]
name       = ["req_*", "vrd_*"]  # west: request and verdict
modes      = ["func"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name       = ["mis_*", "fil_*"]  # east: walker miss and fill
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["inv_*"]           # north: invalidation
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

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
# Power
# ------------------------------------------------------------------------------
# 10% below the 138.07 mW of release 1.2 in the same run, macros' added power
# included. The window is the whole run, 3,034 ns at the 888 ps clock.
[[goal]]
figure = "power_mw"
max    = 124.3

[[goal]]
figure = "workload_ns"
min    = 3000.0

# ------------------------------------------------------------------------------
# Outline, the same as the 1,125 MHz databases
# ------------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"                  # die 148.284 x 292.140 um
max    = 43320.0
