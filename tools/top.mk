# ============================================================================
# top.mk : tool commands for the top level
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 4

# Synthesis: gatesyn on the scripted flow, slice as a black box; a
# configuration may name the RTL list (TOP_RTL_LIST, rtl/files.f if unset)
TOP_SYNTHESIS = env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
                $(if $(TOP_RTL_LIST),RTL_LIST=$(TOP_RTL_LIST)) gatesyn tools/synth_top.tcl

# The same synthesis of the RTL copy that an ECO patches
ECO_SYNTHESIS = env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) RTL_LIST=$(ECO_BUILD)/files.f \
                gatesyn tools/synth_top.tcl

# The same synthesis of any RTL list: $(call LIST_SYNTHESIS,FILES_F)
LIST_SYNTHESIS = env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) RTL_LIST=$(1) gatesyn tools/synth_top.tcl

# Layout stages: laypnr running OpenROAD Tcl. Its tree builder spends skew
# on timing unless a bound is given.
TOP_CTS_OPTIONS ?= -max_skew 40

# Its hold repair also pads ends that already meet the margin unless told
# to leave them; the flow's margins count only the ends below them.
TOP_HOLD_OPTIONS ?= -hold_missed_only

TOP_LAYOUT    = env PLATFORM_DIR=$(PLATFORM_DIR) TOP_CTS_OPTIONS="$(TOP_CTS_OPTIONS)" \
                TOP_HOLD_OPTIONS="$(TOP_HOLD_OPTIONS)" TOP_CLOCK_STRUCTURE=$(TOP_CLOCK_STRUCTURE) \
                laypnr -no_init -no_splash -threads $(THREADS) -exit
