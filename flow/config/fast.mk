# ============================================================================
# fast.mk : make settings of the 1.7 GHz grade of the compact derivative
# (CONFIG=fast, release 3.0)
# ============================================================================
# The grade is the compact derivative closed at a core period of 588.235 ps:
# the same RTL copy, patches and outline, in its own build folder
# (build/fast). Everything but the names and the period is compact.mk's.

include flow/config/compact.mk

CONFIG_SLICE_TOML := signoff/ofb_slice_fast.toml
CONFIG_TOP_TOML   := signoff/ofb_top_fast.toml
CONFIG_EARLY_TOML := signoff/ofb_top_fast.toml
CONFIG_SLICE_LIMITS := signoff/ofb_slice_fast.limits.toml
CONFIG_TOP_LIMITS   := signoff/ofb_top_fast.limits.toml
CONFIG_TOP_NAME   := ofb_top_fast
CONFIG_FIGURES_PREFIX := fast_
CONFIG_PICTURE_SUFFIX := _fast

# The functional core period, ps, read by both levels' constraints in
# synthesis and layout (the sign-off configurations give it per mode)
CORE_PERIOD_PS := 588.235
CORE_PERIOD_NS := 0.588235
export CORE_PERIOD_PS

# The outline settings file reads compact.tcl; the period is set here, so
# both enter the stages' input hashes.
FLOW_SETTINGS_FILES += flow/config/compact.tcl flow/config/fast.mk
CONFIG_PERIOD_FILES := flow/config/fast.mk

# Own bench runs: the runs that cover the crossings at the grade's clock
# ratio are added, and the runs that miss on the bench's assumption of the
# 1.5 GHz ratio (tb/pending) must fail as listed
BENCH_OWN_RUNS   := tests/bench/runs.txt tests/bench/runs_fast.txt
BENCH_OWN_MISSES := tests/bench/misses_fast.txt
