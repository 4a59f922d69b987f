# ============================================================================
# ofb_slice_spare.toml : sign-off configuration of the slice partition of the
# 1.7 GHz grade's base with spare cells (release 3.1)
# ============================================================================

include = ["signoff/ofb_slice_spare.limits.toml", "signoff/ofb_slice_compact.sources.toml",
           "signoff/ofb_slice_derivative.toml"]
design  = "designs/ofb_slice_spare.json"

# Built by make CONFIG=spare in build/spare. The feed points are the compact
# derivative's: the base keeps the grade's outline and grid (make
# CONFIG=spare sources-check compares them with the base's build).
[files]
synth = "build/spare/slice/synth.v"
def   = "build/spare/slice/final.def"
gds   = "build/spare/slice/final.gds"

# Modes, at the grade's core period
[[mode]]
name = "func"
sdc  = ["constraints/ofb_slice.sdc"]
vars = { CORE_PERIOD_PS = "588.235" }

[[mode]]
name = "shift"
sdc  = ["constraints/ofb_slice.sdc"]
vars = { CORE_PERIOD_PS = "588.235" }

# Port budgets, derived in the specification from the top's: the tributary
# budget is in ns and stays; the south edge's is half the period and the
# test ports' 40% of it, rounded to the ps as the constraints round them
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
input_ns  = [0.0, 0.235]
output_ns = [0.0, 0.235]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.235]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.294]
output_ns = [0.0, 0.294]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.4]
output_ns = [0.0, 1.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0
