# ============================================================================
# ofb_top_fast.toml : sign-off configuration of the top level of the compact
# derivative's 1.7 GHz grade (release 3.0)
# ============================================================================

include = ["signoff/ofb_top_fast.limits.toml", "signoff/ofb_top_compact.sources.toml",
           "signoff/ofb_top_derivative.toml"]
design  = "designs/ofb_top_fast.json"

# Built by make CONFIG=fast in build/fast, from the derivative's patched
# copy of the RTL. The bump feed points are the compact derivative's: the
# grade keeps its outline and grid (make CONFIG=fast sources-check).
[files]
synth = "build/fast/top/synth.v"
def   = "build/fast/top/final.def"
gds   = "build/fast/top/final.gds"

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
lef    = "build/fast/slice/ofb_slice.lef"
gds    = "build/fast/slice/final.gds"
lib    = { slow = "build/fast/slice/ofb_slice_ss.lib", typical = "build/fast/slice/ofb_slice_tt.lib", fast = "build/fast/slice/ofb_slice_ff.lib" }
report = "build/signoff/ofb_slice_fast/report.json"

# The run that found the reload race of release 1.1 must fail on the RTL
# with the reload request raised at the reset again
[[fault]]
name    = "reload_race"
patch   = "tests/faults/reload_race.patch"
command = "make CONFIG=fast bench-meta META_FILTER='meta_both_resets_1$'"
says    = "commit still pending after the reload"

# The register port's reset runs must fail on the RTL with each fault back:
# the core reset clearing the agent's busy level, and the old retire
# condition of the address phase
[[fault]]
name    = "pending_core_reset"
patch   = "tests/faults/pending_core_reset.patch"
command = "make CONFIG=fast bench-resets RESETS_FILTER='^pending_core_reset$'"
says    = "pending 0 before the port could see"

[[fault]]
name    = "address_power_up"
patch   = "tests/faults/address_power_up.patch"
command = "make CONFIG=fast bench-resets RESETS_FILTER='^power_up_alone_commit$'"
says    = "expected hreadyout 1 and hresp 0 from edge 4"
