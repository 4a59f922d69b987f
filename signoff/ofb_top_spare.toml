# ============================================================================
# ofb_top_spare.toml : sign-off configuration of the top level of the compact
# derivative's 1.7 GHz grade (release 3.0)
# ============================================================================

include = ["signoff/ofb_top_spare.limits.toml", "signoff/ofb_top_compact.sources.toml",
           "signoff/ofb_top_derivative.toml"]
design  = "designs/ofb_top_spare.json"

# Built by make CONFIG=spare in build/spare, from the derivative's patched
# copy of the RTL. The bump feed points are the compact derivative's: the
# base keeps the grade's outline and grid (make CONFIG=spare sources-check).
[files]
synth = "build/spare/top/synth.v"
def   = "build/spare/top/final.def"
gds   = "build/spare/top/final.gds"

# Modes, at the grade's core period
[[mode]]
name = "func"
sdc  = ["constraints/ofb_top.sdc"]
vars = { CORE_PERIOD_PS = "588.235" }

[[mode]]
name = "shift"
sdc  = ["constraints/ofb_top.sdc"]
vars = { CORE_PERIOD_PS = "588.235" }

# Hardened slice partition of the grade, views from its own layout
[[macro]]
name = "ofb_slice"
lef    = "build/spare/slice/ofb_slice.lef"
gds    = "build/spare/slice/final.gds"
lib    = { slow = "build/spare/slice/ofb_slice_ss.lib", typical = "build/spare/slice/ofb_slice_tt.lib", fast = "build/spare/slice/ofb_slice_ff.lib" }
report = "build/signoff/ofb_slice_spare/report.json"

# The run that found the reload race of release 1.1 must fail on the RTL
# with the reload request raised at the reset again
[[fault]]
name    = "reload_race"
patch   = "tests/faults/reload_race.patch"
command = "make CONFIG=spare bench-meta META_FILTER='meta_both_resets_1$'"
says    = "commit still pending after the reload"

# The register port's reset runs must fail on the RTL with each fault back:
# the core reset clearing the agent's busy level, and the old retire
# condition of the address phase
[[fault]]
name    = "pending_core_reset"
patch   = "tests/faults/pending_core_reset.patch"
command = "make CONFIG=spare bench-resets RESETS_FILTER='^pending_core_reset$'"
says    = "pending 0 before the port could see"

[[fault]]
name    = "address_power_up"
patch   = "tests/faults/address_power_up.patch"
command = "make CONFIG=spare bench-resets RESETS_FILTER='^power_up_alone_commit$'"
says    = "expected hreadyout 1 and hresp 0 from edge 4"
