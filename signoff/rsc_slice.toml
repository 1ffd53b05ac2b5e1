# ==============================================================================
# rsc_slice.toml : sign-off configuration of the slice
# ==============================================================================
include = "signoff/rsc_slice.limits.toml"
design  = "designs/rsc_slice.json"

[files]
synth = "build/rsc_slice/synth.v"
odb   = "build/rsc_slice/final.odb"
gds   = "build/rsc_slice/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/constraints/rsc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/rsc_slice.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The top's moderation banks, for the bench, which runs the slice where it
# stands in the top
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# Port budgets of the slice: each port is registered in the slice and again
# at the top, so the cycle is split evenly at the pin.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.4715]
output_ns = [0.0, 0.4715]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
