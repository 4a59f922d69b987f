# ============================================================================
# ofb_slice_compact.toml : sign-off configuration of the compact derivative's
# slice partition (release 2.0)
# ============================================================================

include = ["signoff/ofb_slice_compact.limits.toml", "signoff/ofb_slice_compact.sources.toml"]
design  = "designs/ofb_slice_compact.json"

# Built by make CONFIG=compact in build/compact
[files]
synth = "build/compact/slice/synth.v"
def   = "build/compact/slice/final.def"
gds   = "build/compact/slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ofb_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ofb_slice.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no reset synchronizer or test mux; the port keeps the scan interface the same at both levels"

# Port budgets, derived in the specification from the top's
[[timing.port]]
name      = "trib_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.267]
output_ns = [0.0, 0.267]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.267]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.4]
output_ns = [0.0, 1.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0
