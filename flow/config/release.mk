# ============================================================================
# release.mk : make settings of the 1.5 GHz releases (CONFIG=release)
# ============================================================================
# Both levels are built from the RTL under rtl/ and signed off as ofb_slice
# and ofb_top. The RTL copy that the benches read has no patch here.

CONFIG_SLICE_TOML := signoff/ofb_slice.toml
CONFIG_TOP_TOML   := signoff/ofb_top.toml
CONFIG_EARLY_TOML := signoff/ofb_top.toml
CONFIG_SLICE_LIMITS := signoff/ofb_slice.limits.toml
CONFIG_TOP_LIMITS   := signoff/ofb_top.limits.toml
CONFIG_TOP_SOURCES  := signoff/ofb_top.sources.toml
CONFIG_SLICE_SOURCES := signoff/ofb_slice.sources.toml
CONFIG_TOP_NAME   := ofb_top
CONFIG_FIGURES_PREFIX := 
# Pictures in doc/images carry this in their names
CONFIG_PICTURE_SUFFIX := 
CONFIG_LAYOUTS    := slice slice-equiv top top-equiv
CONFIG_ALL        := slice top views

# The released top is the routed top itself
RELEASE_TOP  := $(BUILD)/top

# Clock structure of the top (flow/top/cts.tcl): branches, one at each
# slice pin with the registers that its outputs reach
TOP_CLOCK_STRUCTURE ?= branches
