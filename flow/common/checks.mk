# ============================================================================
# checks.mk : flat timing and clock tree checks of both levels
# ============================================================================

include tools/checks.mk

FLAT_BUILD    ?= $(BUILD)/flat
FLAT_SESSIONS := flow/common/flat_sessions.sh

# Inputs, modes and corners
FLAT_TOP_BUILD   ?= $(RELEASE_TOP)
FLAT_SLICE_BUILD ?= $(BUILD)/slice
FLAT_SDC         ?= constraints/ofb_top.sdc
FLAT_SLICE_SDC   ?= constraints/ofb_slice.sdc
FLAT_MODES       ?= func shift
FLAT_CORNERS     ?= SS FF
FLAT_TIMEOUT     ?= 1800

# Limits
FLAT_UNANNOTATED_LIMIT     ?= 10
CLOCK_INSERTION_LIMIT      ?= 650.0
CLOCK_SKEW_LIMIT           ?= 120.0
CLOCK_PARTITION_SKEW_LIMIT ?= 60.0

FLAT_ENV = env TIMING_SESSION="$(TIMING_SESSION)" FLAT_TOP_BUILD=$(FLAT_TOP_BUILD) \
           FLAT_SLICE_BUILD=$(FLAT_SLICE_BUILD) FLAT_SDC=$(FLAT_SDC) FLAT_SLICE_SDC=$(FLAT_SLICE_SDC) \
           FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_TIMEOUT=$(FLAT_TIMEOUT) \
           FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
           CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
           CLOCK_PARTITION_SKEW_LIMIT=$(CLOCK_PARTITION_SKEW_LIMIT)

FLAT_SCRIPTS := flow/common/flat_design.tcl $(FLAT_SESSIONS)

.PHONY: flat-timing clock-check

# ----------------------------------------------------------------------------
# Setup and hold across both levels
# ----------------------------------------------------------------------------
flat-timing: flow/common/flat_timing.tcl $(FLAT_SCRIPTS)
	$(FLAT_ENV) $(FLAT_SESSIONS) flow/common/flat_timing.tcl $(FLAT_BUILD)/flat_timing.txt

# ----------------------------------------------------------------------------
# Slack by class of path, flat, each mode and corner in its own session
# ----------------------------------------------------------------------------
# A report for reading, not a check: it fails only where a session fails.
.PHONY: flat-classes
flat-classes: flow/common/flat_classes.tcl flow/common/flat_design.tcl
	mkdir -p $(FLAT_BUILD)
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_BUILD)/classes_$${mode}_$$corner.txt \
	        timeout $(FLAT_TIMEOUT) $(TIMING_SESSION) flow/common/flat_classes.tcl \
	        > $(FLAT_BUILD)/classes_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 5 $(FLAT_BUILD)/classes_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/classes_$(mode)_$(corner).txt)) \
	    > $(FLAT_BUILD)/flat_classes.txt
	cat $(FLAT_BUILD)/flat_classes.txt

# ----------------------------------------------------------------------------
# Clock insertion, skew and slew across both levels
# ----------------------------------------------------------------------------
clock-check: flow/common/clock_tree_check.tcl $(FLAT_SCRIPTS)
	$(FLAT_ENV) $(FLAT_SESSIONS) flow/common/clock_tree_check.tcl $(FLAT_BUILD)/clock_check.txt

# ----------------------------------------------------------------------------
# Die, core and utilization of both routed levels
# ----------------------------------------------------------------------------
.PHONY: outline
outline: $(BUILD)/slice/final.odb $(RELEASE_TOP)/final.odb
	python3 flow/common/outline.py ofb_slice $(BUILD)/slice/final.def
	python3 flow/common/outline.py ofb_top $(RELEASE_TOP)/final.def --lef $(BUILD)/slice/ofb_slice.lef
