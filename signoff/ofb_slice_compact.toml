# ============================================================================
# ofb_slice_compact.toml : sign-off configuration of the compact derivative's
# slice partition (release 2.0)
# ============================================================================

include = ["signoff/ofb_slice_compact.limits.toml", "signoff/ofb_slice_compact.sources.toml",
           "signoff/ofb_slice_derivative.toml"]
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
