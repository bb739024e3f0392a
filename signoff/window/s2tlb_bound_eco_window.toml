# ------------------------------------------------------------------------------
# s2tlb_bound_eco_window.toml  Power of the all-hit window, release 1.2
# ------------------------------------------------------------------------------
# A measurement, not a sign-off: the workload run's power over its all-hit
# window alone (2,200 cycles of 888 ps, from 673.4 to 2,627.0 ns), on the
# release 1.2 final netlist, with the 1.125 GHz limits and no goal.
# make window-power runs its power check beside the one of the low-power layout.
include = "signoff/s2tlb.limits.toml"
name    = "s2tlb_bound_eco_window"
design  = "$build/bound_eco/design.json"

[vars]
build = "build"

[files]
synth = "$build/bound_eco/pnr/patched.v"
def   = "$build/bound_eco/pnr/final.def"
gds   = "$build/bound_eco/pnr/final.gds"

[power]
mode     = "func"
corner   = "TT"
workload = "test=workload"
from_ns  = 673.4
to_ns    = 2627.0

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "layout swaps in the scan flops and stitches the chains, while the RTL ties scan_out low and leaves scan_in unread"
