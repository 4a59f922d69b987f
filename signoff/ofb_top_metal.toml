# ============================================================================
# ofb_top_metal.toml : sign-off of the base top's metal-only revision 1
# ============================================================================

include = ["signoff/ofb_top_spare.limits.toml", "signoff/ofb_top_compact.sources.toml",
           "signoff/ofb_top_derivative.toml"]
name    = "ofb_top_spare-metal"
design  = "designs/ofb_top_spare_metal.json"

# Built by make CONFIG=spare metal in build/spare/metal: the synthesized
# netlist is that of the revision's patched RTL, and the layout is the
# base's routed top with the revision's spare cells wired in metal
[files]
synth = "build/spare/metal/synth.v"
def   = "build/spare/metal/final.def"
gds   = "build/spare/metal/final.gds"

# Every base layer, cell, place, pin and the clock tree stay as in the base.
# The new wiring uses M1 to M5 and the vias below V5 only.
[frozen]
start  = "build/spare/top/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "revision 1 is a metal-only change on the base's spare cells"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The change's own nets: 24 routed on M2 to M5 and net6677, which keeps its
# wiring above M5 and is cut back from the AND3 input that it loses
[[goal]]
figure = "nets_rerouted"
min    = 25
max    = 25

# Modes, at the grade's core period
[[mode]]
name = "func"
sdc  = ["constraints/ofb_top.sdc"]
vars = { CORE_PERIOD_PS = "588.235" }

[[mode]]
name = "shift"
sdc  = ["constraints/ofb_top.sdc"]
vars = { CORE_PERIOD_PS = "588.235" }

# The base's slice partition, untouched by the revision
[[macro]]
name = "ofb_slice"
lef    = "build/spare/slice/ofb_slice.lef"
gds    = "build/spare/slice/final.gds"
lib    = { slow = "build/spare/slice/ofb_slice_ss.lib", typical = "build/spare/slice/ofb_slice_tt.lib", fast = "build/spare/slice/ofb_slice_ff.lib" }
report = "build/signoff/ofb_slice_spare/report.json"
