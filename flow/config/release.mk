# ============================================================================
# release.mk : make settings of releases 1.0 to 1.2 (CONFIG=release)
# ============================================================================
# The top that is released is the routed layout of the frozen RTL with the
# functional ECO of eco/, signed off as ofb_top-eco.

CONFIG_SLICE_TOML := signoff/ofb_slice.toml
CONFIG_TOP_TOML   := signoff/ofb_top_eco.toml
CONFIG_EARLY_TOML := signoff/ofb_top.toml
CONFIG_SLICE_LIMITS := signoff/ofb_slice.limits.toml
CONFIG_TOP_LIMITS   := signoff/ofb_top.limits.toml
CONFIG_TOP_SOURCES  := signoff/ofb_top.sources.toml
CONFIG_SLICE_SOURCES := signoff/ofb_slice.sources.toml
CONFIG_TOP_NAME   := ofb_top-eco
CONFIG_FIGURES_PREFIX := 
# Pictures in doc/images carry this in their names
CONFIG_PICTURE_SUFFIX := 
CONFIG_LAYOUTS    := slice slice-equiv top top-equiv eco eco-equiv
CONFIG_ALL        := slice top eco views

# Clock structure of the top (flow/top/cts.tcl): branches, one at each
# slice pin with the registers that its outputs reach
TOP_CLOCK_STRUCTURE ?= branches
