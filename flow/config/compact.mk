# ============================================================================
# compact.mk : make settings of the compact derivative (CONFIG=compact)
# ============================================================================
# The derivative builds both levels afresh, from synthesis, in build/compact.
# Its RTL is a copy of rtl/ with the derivative's own crossbar patch of
# compact/, which the 1.5 GHz release's layouts are built without.

CONFIG_SLICE_TOML := signoff/ofb_slice_compact.toml
CONFIG_TOP_TOML   := signoff/ofb_top_compact.toml
CONFIG_EARLY_TOML := signoff/ofb_top_compact.toml
CONFIG_SLICE_LIMITS := signoff/ofb_slice_compact.limits.toml
CONFIG_TOP_LIMITS   := signoff/ofb_top_compact.limits.toml
CONFIG_TOP_SOURCES  := signoff/ofb_top_compact.sources.toml
CONFIG_SLICE_SOURCES := signoff/ofb_slice_compact.sources.toml
CONFIG_TOP_NAME   := ofb_top_compact
CONFIG_FIGURES_PREFIX := compact_
# Pictures in doc/images carry this in their names
CONFIG_PICTURE_SUFFIX := _compact
CONFIG_LAYOUTS    := slice slice-equiv top top-equiv
CONFIG_ALL        := slice top views

# Patched copy of the RTL, read by both levels' synthesis and every bench
RTL_COPY     := $(BUILD)/patched
RTL_PATCHES  := $(sort $(wildcard compact/*.patch))
RTL_COPY_SV  := $(addprefix $(RTL_COPY)/,$(shell sed -e 's://.*$$::' -e '/^+/d' rtl/files.f 2>/dev/null))
SLICE_RTL    := $(addprefix $(RTL_COPY)/,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)))
SLICE_RTL_NEED := $(RTL_COPY)/files.f
TOP_RTL      := $(RTL_COPY)/files.f $(RTL_COPY_SV)
TOP_RTL_LIST := $(RTL_COPY)/files.f

# The released top is the routed top itself
RELEASE_TOP  := $(BUILD)/top

$(sort $(RTL_COPY_SV) $(SLICE_RTL)): $(RTL_COPY)/files.f ;

# Clock structure of the top (flow/top/cts.tcl), chosen on the trials of
# the release 2.0 record
TOP_CLOCK_STRUCTURE ?= branches

# The four-state reset check reads the derivative's RTL copy
RESET_RTL_FILES := $(RTL_COPY)/files.f
