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

# Configuration: release (releases 1.0 to 1.2, in build/) or compact (the
# compact derivative, release 2.0, in build/compact). Each has an outline
# settings file that the layout scripts read and a make settings file.
CONFIG      ?= release
ifeq ($(filter $(CONFIG),release compact),)
$(error CONFIG is release or compact, not $(CONFIG))
endif
BUILD       := build$(if $(filter compact,$(CONFIG)),/compact)
FLOW_SETTINGS := flow/config/$(CONFIG).tcl
export FLOW_SETTINGS
include flow/config/$(CONFIG).mk

.PHONY: all
all: $(CONFIG_ALL)

# Tool commands and stage recipes
-include tools/tools.mk
-include tools/top.mk
-include tools/sim.mk

# Layout stages by level
-include flow/slice/slice.mk
-include flow/top/top.mk
-include eco/eco.mk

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
-include tests/meta/meta.mk
