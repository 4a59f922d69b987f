# ============================================================================
# Makefile : Kakamega-OFB build, flow and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
ROOT        := $(CURDIR)
THREADS     ?= 4

# A timed run (the landing check's record): RECIPE_TIMES names an absolute
# file; every recipe line then appends its target and times to it
# (flow/ci/recipe_time.sh, read by flow/ci/recipe_times.py).
ifneq ($(RECIPE_TIMES),)
SHELL       := $(ROOT)/flow/ci/recipe_time.sh
.SHELLFLAGS  = $@ -c
export RECIPE_TIMES
endif

# Configuration: release (the 1.5 GHz release, 1.2.2, in build/), compact
# (the compact derivative, release 2.1.2, in build/compact), fast (the
# derivative's 1.7 GHz grade, release 3.0.2, in build/fast) or spare (the
# grade's base with spare cells, release 3.1.2, in build/spare). Each has an
# outline settings file that the layout scripts read and a make settings
# file. FLOW_SETTINGS_FILES lists every file that the settings file reads,
# for the stages' input hashes.
CONFIG      ?= release
ifeq ($(filter $(CONFIG),release compact fast spare),)
$(error CONFIG is release, compact, fast or spare, not $(CONFIG))
endif
BUILD       := build$(if $(filter-out release,$(CONFIG)),/$(CONFIG))
FLOW_SETTINGS := flow/config/$(CONFIG).tcl
FLOW_SETTINGS_FILES := $(FLOW_SETTINGS)
export FLOW_SETTINGS
# Only the fast grade's settings export a core period to the constraints
unexport CORE_PERIOD_PS
include flow/config/$(CONFIG).mk
# The functional core period in ns, for the bench's own runs
CORE_PERIOD_NS ?= 0.666667

.PHONY: all
all: $(CONFIG_ALL)

# Tool commands and stage recipes
-include tools/tools.mk
-include tools/top.mk
-include tools/sim.mk

# Layout stages by level
-include flow/slice/slice.mk
-include flow/top/top.mk
-include flow/common/rtl_copy.mk

# Hand-off views of both levels
-include flow/views/views.mk
-include flow/figures/figures.mk
-include flow/trials/trials.mk

# Verification and sign-off
-include signoff/signoff.mk
-include flow/common/checks.mk
-include tests/scan/scan.mk
-include tests/formal/formal.mk
-include tests/bench/bench.mk
-include tests/bench/copy.mk
-include tests/meta/meta.mk
