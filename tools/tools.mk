# ============================================================================
# tools.mk : synthesis, layout and equivalence commands of the flow
# ============================================================================

THREADS ?= 4

SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)

ifeq ($(SYNTH_VERSION),)
$(warning gatesyn is not on PATH)
endif
ifeq ($(LAYOUT_VERSION),)
$(warning laypnr is not on PATH)
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synth_slice,OUT_DIR,RTL_FILES)
SYNTH_SLICE_SCRIPT := tools/synth_slice.tcl
synth_slice = gatesyn --run-record $(1)/synth.run.json $(SYNTH_SLICE_SCRIPT) $(1) $(2) \
              > $(1)/synth.log 2>&1 || { tail -n 20 $(1)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The flow's repair settings reach laypnr's own commands through these
# hooks, which every layout script sources
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# $(call layout_stage,SCRIPT,LOG)
layout_stage = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) \
               > /dev/null 2>&1 || { tail -n 20 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equiv_slice,BUILD_DIR,RTL_FILES)
equiv_slice = tools/eqcheck_slice.sh $(1) $(2)

# $(call equiv_top,BUILD_DIR,RTL_FILES)
equiv_top = tools/eqcheck_top.sh $(1) $(2)

# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------
FLOW_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(FLOW_TOOLS); do \
	    command -v $$tool > /dev/null 2>&1 || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools-check: $(FLOW_TOOLS) found"

