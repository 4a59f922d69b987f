# ============================================================================
# Makefile : Kakamega-OFB build, flow and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
ROOT        := $(CURDIR)
BUILD       := build
THREADS     ?= 4

.PHONY: all
all: slice top eco views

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

# Verification and sign-off
-include signoff/signoff.mk
-include flow/common/checks.mk
-include tests/scan/scan.mk
-include tests/formal/formal.mk
-include tests/bench/bench.mk
-include tests/meta/meta.mk
