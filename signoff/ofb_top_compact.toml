# ============================================================================
# ofb_top_compact.toml : sign-off configuration of the compact derivative's
# top level (release 2.0)
# ============================================================================

include = ["signoff/ofb_top_compact.limits.toml", "signoff/ofb_top_compact.sources.toml",
           "signoff/ofb_top_derivative.toml"]
design  = "designs/ofb_top_compact.json"

# Built by make CONFIG=compact in build/compact, from the derivative's
# patched copy of the RTL
[files]
synth = "build/compact/top/synth.v"
def   = "build/compact/top/final.def"
gds   = "build/compact/top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ofb_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ofb_top.sdc"]

# Hardened slice partition, views from its own layout
[[macro]]
name = "ofb_slice"
lef    = "build/compact/slice/ofb_slice.lef"
gds    = "build/compact/slice/final.gds"
lib    = { slow = "build/compact/slice/ofb_slice_ss.lib", typical = "build/compact/slice/ofb_slice_tt.lib", fast = "build/compact/slice/ofb_slice_ff.lib" }
report = "build/signoff/ofb_slice_compact/report.json"

# The run that found the reload race of release 1.1 must fail on the RTL
# with the reload request raised at the reset again
[[fault]]
name    = "reload_race"
patch   = "tests/faults/reload_race.patch"
command = "make CONFIG=compact bench-meta META_FILTER='meta_both_resets_1$'"
says    = "commit still pending after the reload"

# The register port's reset runs must fail on the RTL with each fault back:
# the core reset clearing the agent's busy level, and the old retire
# condition of the address phase
[[fault]]
name    = "pending_core_reset"
patch   = "tests/faults/pending_core_reset.patch"
command = "make CONFIG=compact bench-resets RESETS_FILTER='^pending_core_reset$'"
says    = "pending 0 before the port could see"

[[fault]]
name    = "address_power_up"
patch   = "tests/faults/address_power_up.patch"
command = "make CONFIG=compact bench-resets RESETS_FILTER='^power_up_alone_commit$'"
says    = "expected hreadyout 1 and hresp 0 from edge 4"
