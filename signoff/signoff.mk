# ============================================================================
# signoff/signoff.mk : verification, early checks and sign-off targets
# ============================================================================

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
CI_OUT       := $(BUILD)/ci

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
.PHONY: model-test
model-test:
	python3 tests/test_model.py

# ----------------------------------------------------------------------------
# Function checks on the RTL, both levels
# ----------------------------------------------------------------------------
.PHONY: bench-slice bench-top bench
bench-slice:
	$(SIGNOFF) run signoff/ofb_slice.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(CI_OUT)/ofb_slice.function

bench-top:
	$(SIGNOFF) run signoff/ofb_top.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(CI_OUT)/ofb_top.function

# The compact derivative's top: its patched copy of the RTL
.PHONY: bench-top-compact
bench-top-compact:
	$(MAKE) CONFIG=compact rtl-copy
	$(SIGNOFF) run signoff/ofb_top_compact.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(CI_OUT)/ofb_top_compact.function

# The 1.7 GHz grade: the locked bench on the derivative's RTL copy at the
# grade's period, at both levels
.PHONY: bench-fast
bench-fast:
	$(MAKE) CONFIG=fast rtl-copy
	$(SIGNOFF) run signoff/ofb_slice_fast.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CI_OUT)/ofb_slice_fast.bench
	$(SIGNOFF) run signoff/ofb_top_fast.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CI_OUT)/ofb_top_fast.bench

bench: bench-slice bench-top

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

SLICE_PLACED_DEF ?= $(BUILD)/slice/place.def
TOP_PLACED_DEF   ?= $(BUILD)/top/placed.def

# ----------------------------------------------------------------------------
# Early checks on the placed layouts
# ----------------------------------------------------------------------------
.PHONY: early-slice early-top
early-slice: $(SLICE_PLACED_DEF)
	$(SIGNOFF) run $(CONFIG_SLICE_TOML) -j $(SIGNOFF_JOBS) --early $(SLICE_PLACED_DEF) --out $(CI_OUT)/$(notdir $(basename $(CONFIG_SLICE_TOML))).early

early-top: $(TOP_PLACED_DEF)
	$(SIGNOFF) run $(CONFIG_EARLY_TOML) -j $(SIGNOFF_JOBS) --early $(TOP_PLACED_DEF) --out $(CI_OUT)/$(notdir $(basename $(CONFIG_EARLY_TOML))).early

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed levels
# ----------------------------------------------------------------------------
.PHONY: targets-slice targets-top targets-slice-placed targets-top-placed
targets-slice: $(BUILD)/slice/final.odb
	python3 flow/common/check_targets.py slice --floorplan $(BUILD)/slice/floorplan.def \
	    --placed $(SLICE_PLACED_DEF) --routed $(BUILD)/slice/final.def $(TARGETS_OPTIONS)

targets-top: $(RELEASE_TOP)/final.odb
	python3 flow/common/check_targets.py top --placed $(TOP_PLACED_DEF) \
	    --routed $(RELEASE_TOP)/final.def --lef $(BUILD)/slice/ofb_slice.lef $(TARGETS_OPTIONS)

# The grid check must fail on a placed top with slice 1 moved 16 nm east
.PHONY: targets-grid-bad
targets-grid-bad: $(TOP_PLACED_DEF)
	mkdir -p $(CI_OUT)
	python3 tests/targets/off_grid.py $(TOP_PLACED_DEF) $(CI_OUT)/off_grid.def
	python3 flow/common/check_targets.py top --placed $(CI_OUT)/off_grid.def \
	    --lef $(BUILD)/slice/ofb_slice.lef > $(CI_OUT)/off_grid.txt; \
	status=$$?; grep -E 'grid|TARGETS' $(CI_OUT)/off_grid.txt; \
	if [ $$status -eq 0 ]; then echo "targets-grid-bad: the check passed an off-grid slice"; exit 1; fi; \
	grep -q '^FAIL  ofb_top:slices/grid_origins  1 slice origins off' $(CI_OUT)/off_grid.txt \
	    || { echo "targets-grid-bad: no grid_origins failure for the moved slice"; exit 1; }
	@echo "targets-grid-bad: the off-grid origin fails as it must"

# The same checks on the placed levels alone, before routing
targets-slice-placed: $(SLICE_PLACED_DEF)
	python3 flow/common/check_targets.py slice --floorplan $(BUILD)/slice/floorplan.def \
	    --placed $(SLICE_PLACED_DEF) $(TARGETS_OPTIONS)

targets-top-placed: $(TOP_PLACED_DEF)
	python3 flow/common/check_targets.py top --placed $(TOP_PLACED_DEF) \
	    --lef $(BUILD)/slice/ofb_slice.lef $(TARGETS_OPTIONS)

# ----------------------------------------------------------------------------
# Landing gate on the routed levels
# ----------------------------------------------------------------------------
# The facts come from the final database in a session of their own; the
# router's report is that of the last routing step of each level.
.PHONY: gate-slice gate-top
gate-slice: $(BUILD)/slice/final.odb
	mkdir -p $(CI_OUT)
	GATE_LEVEL=ofb_slice GATE_BUILD=$(BUILD)/slice GATE_SDC=constraints/ofb_slice.sdc \
	GATE_OUT=$(CI_OUT)/gate_slice.txt \
	    $(call layout_stage,flow/common/flow_gate.tcl,$(CI_OUT)/gate_slice.log)
	SIGNOFF_MODE=shift GATE_LEVEL=ofb_slice GATE_BUILD=$(BUILD)/slice GATE_SDC=constraints/ofb_slice.sdc \
	GATE_OUT=$(CI_OUT)/gate_slice_shift.txt \
	    $(call layout_stage,flow/common/flow_gate.tcl,$(CI_OUT)/gate_slice_shift.log)
	python3 flow/common/check_gate.py ofb_slice --facts $(CI_OUT)/gate_slice.txt \
	    --log $(CI_OUT)/gate_slice.log --shift-log $(CI_OUT)/gate_slice_shift.log --drc $(BUILD)/slice/eco_drc.rpt

gate-top: $(RELEASE_TOP)/final.odb
	mkdir -p $(CI_OUT)
	GATE_LEVEL=ofb_top GATE_BUILD=$(RELEASE_TOP) GATE_SDC=constraints/ofb_top.sdc \
	GATE_SLICE_BUILD=$(BUILD)/slice GATE_OUT=$(CI_OUT)/gate_top.txt \
	    $(call layout_stage,flow/common/flow_gate.tcl,$(CI_OUT)/gate_top.log)
	SIGNOFF_MODE=shift GATE_LEVEL=ofb_top GATE_BUILD=$(RELEASE_TOP) GATE_SDC=constraints/ofb_top.sdc \
	GATE_SLICE_BUILD=$(BUILD)/slice GATE_OUT=$(CI_OUT)/gate_top_shift.txt \
	    $(call layout_stage,flow/common/flow_gate.tcl,$(CI_OUT)/gate_top_shift.log)
	python3 flow/common/check_gate.py ofb_top --facts $(CI_OUT)/gate_top.txt \
	    --log $(CI_OUT)/gate_top.log --shift-log $(CI_OUT)/gate_top_shift.log --drc $(TOP_FINAL_DRC)

TOP_FINAL_DRC ?= $(RELEASE_TOP)/eco_drc.rpt

# ----------------------------------------------------------------------------
# Landing check
# ----------------------------------------------------------------------------
# Every level of both configurations is built through detailed routing, its
# last netlist proved equal to its RTL and gated, beside the function checks.
# views-check reads the views without building them, so that a missing view
# fails, and runs from a make call of its own after them. views-check-bad
# shows the timing comparison failing on each kind of bad view.
.PHONY: ci ci-function ci-layout ci-compact ci-compact-rtl ci-compact-layout ci-compact-function ci-times-bad \
        ci-fast ci-fast-rtl ci-fast-layout ci-fast-function ci-spare ci-spare-rtl ci-spare-layout \
        ci-release-hashes
ci-function: model-test bench formal-mutant formal-mutant-odd formal-slice-inputs bench-own bench-own-bad \
             meta-model-check bench-meta bench-meta-bad bench-meta-fault bench-resets bench-resets-bad

ci-layout: slice slice-equiv top top-equiv
	$(MAKE) gate-slice gate-top targets-slice targets-top early-slice early-top views
	$(MAKE) views-check views-check-bad

# The derivative's RTL copy is made once, before its layouts and its
# function checks read it side by side.
ci-compact-rtl:
	$(MAKE) CONFIG=compact build/compact/patched/files.f

ci-compact: ci-compact-rtl
	$(MAKE) CONFIG=compact ci-compact-layout

ci-compact-function: ci-compact-rtl
	$(MAKE) bench-top-compact

# The derivative: both levels routed, with the hold ECO of the top, their
# equivalence, gate, early sign-off and target checks, the placed levels'
# targets and the grid check's failing run
ci-compact-layout: slice slice-equiv top top-equiv
	$(MAKE) gate-slice gate-top early-slice early-top targets-slice targets-top \
	    targets-slice-placed targets-top-placed targets-grid-bad

# The 1.7 GHz grade: both levels routed, with the top's hold ECO, their
# equivalence, gate, early sign-off and target checks, and the locked bench
# at the grade's period
ci-fast-rtl:
	$(MAKE) CONFIG=fast build/fast/patched/files.f

ci-fast: ci-fast-rtl
	$(MAKE) CONFIG=fast ci-fast-layout

ci-fast-function: ci-fast-rtl
	$(MAKE) bench-fast
	$(MAKE) CONFIG=fast bench-resets

ci-fast-layout: slice slice-equiv top top-equiv
	$(MAKE) gate-slice gate-top early-slice early-top targets-slice targets-top

# Releases 1.2.2, 2.1.2, 3.0.2 and 3.1.2 rebuilt bit for bit: their final
# DEFs and netlists against the records. The check must fail on a table
# with one hash changed.
.PHONY: release-hashes release-hashes-bad
release-hashes:
	python3 flow/ci/release_hashes.py runs/release_hashes.txt

release-hashes-bad:
	@mkdir -p $(CI_OUT)
	@sed '/^release_3_0_2  build\/fast\/top\/final.def/s/ [0-9a-f]*$$/ 0000000000000000/' runs/release_hashes.txt \
	    > $(CI_OUT)/release_hashes_bad.txt
	@if python3 flow/ci/release_hashes.py $(CI_OUT)/release_hashes_bad.txt > $(CI_OUT)/release_hashes_bad.log 2>&1; then \
	    echo "release-hashes-bad: a changed hash was passed"; exit 1; \
	elif ! grep -q '^FAIL  release_3_0_2 build/fast/top/final.def' $(CI_OUT)/release_hashes_bad.log; then \
	    cat $(CI_OUT)/release_hashes_bad.log; echo "release-hashes-bad: failed for another reason"; exit 1; \
	else echo "release-hashes-bad: the changed hash fails as expected"; fi

# The 1.7 GHz grade's base with spare cells: both levels routed, with the
# top's hold ECO, their equivalence, gate, early sign-off and target checks,
# the spare lists against the build, and the locked bench on the base
ci-spare-rtl:
	$(MAKE) CONFIG=spare build/spare/patched/files.f

ci-spare: ci-spare-rtl
	$(MAKE) CONFIG=spare ci-spare-layout

ci-spare-layout: slice slice-equiv top top-equiv
	$(MAKE) gate-slice gate-top early-slice early-top targets-slice targets-top spare-lists-check
	$(SIGNOFF) run signoff/ofb_top_spare.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CI_OUT)/ofb_top_spare.bench

# The recipe time report must refuse a line that it cannot read
ci-times-bad:
	@mkdir -p $(CI_OUT)
	@printf 'gate-top 1 10.0 12.5 0\n' > $(CI_OUT)/times_bad.txt
	@if python3 flow/ci/recipe_times.py $(CI_OUT)/times_bad.txt > $(CI_OUT)/times_bad.log 2>&1; then \
	    echo "ci-times-bad: an unparsed line was passed"; exit 1; \
	elif ! grep -q "line 1 unparsed" $(CI_OUT)/times_bad.log; then \
	    cat $(CI_OUT)/times_bad.log; echo "ci-times-bad: failed for another reason"; exit 1; \
	else echo "ci-times-bad: the unparsed line fails as expected"; fi

# The releases, once built, against their records
ci-release-hashes: ci-compact ci-fast ci-layout ci-spare
	$(MAKE) release-hashes release-hashes-bad

ci: ci-compact ci-fast ci-layout ci-spare ci-release-hashes ci-compact-function ci-fast-function ci-function \
    ci-times-bad
	@echo "CI PASS"

# Times of each recipe of a landing check and its critical path, from the
# file that RECIPE_TIMES named in that run
.PHONY: ci-times
ci-times:
	@test -n "$(RECIPE_TIMES)" || { echo "ci-times: RECIPE_TIMES names no file"; exit 1; }
	python3 flow/ci/recipe_times.py $(RECIPE_TIMES)

# ----------------------------------------------------------------------------
# Small picture of a configuration's routed top for the README
# (committed, made by this rule from the routed top's picture; needs
# ImageMagick)
# ----------------------------------------------------------------------------
README_PICTURE := doc/images/ofb_top$(CONFIG_PICTURE_SUFFIX)_small.png

readme-picture: doc/images/ofb_top$(CONFIG_PICTURE_SUFFIX)_routed.png
	/usr/bin/convert $< -resize 800x $(README_PICTURE)

# ----------------------------------------------------------------------------
# Whole sign-off: both levels from the sources to GDS, the sign-off command
# at each level (slice first, since the top's levels check reads its
# verdict), and the project's own checks
# ----------------------------------------------------------------------------
.PHONY: signoff
SIGNOFF_FLAGS ?= --record

signoff: $(CONFIG_LAYOUTS)
	$(SIGNOFF) run $(CONFIG_SLICE_TOML) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run $(CONFIG_TOP_TOML) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) targets-slice targets-top outline flat-timing clock-check scan-flush reset-x-check views
	$(MAKE) views-check views-check-bad floorplan-figures formal-mutant formal-mutant-odd formal-slice-inputs
	$(MAKE) bench-own bench-own-bad meta-model-check bench-meta bench-meta-bad bench-meta-fault bench-resets bench-resets-bad
	$(if $(CONFIG_SIGNOFF_CHECKS),$(MAKE) $(CONFIG_SIGNOFF_CHECKS))

# ----------------------------------------------------------------------------
# Supply feed points of both levels for sign-off
# ----------------------------------------------------------------------------
# The configuration's committed files are made from the built ones by this
# rule; sources-check fails where a committed file and the build differ.
.PHONY: signoff-sources sources-check
signoff-sources: $(BUILD)/slice/power_sources.toml $(BUILD)/top/floorplan.odb
	{ echo "# Generated by 'make$(if $(filter compact,$(CONFIG)), CONFIG=compact) slice-sources' (flow/slice/sources.tcl): the slice's supply feed points under the top's M7 straps"; \
	  cat $(BUILD)/slice/power_sources.toml; } > $(CONFIG_SLICE_SOURCES)
	{ echo "# Generated by 'make$(if $(filter compact,$(CONFIG)), CONFIG=compact) top-floorplan' (flow/top/pdn.tcl): the top's bump feed points on M9"; \
	  tail -n +2 $(BUILD)/top/power_sources.toml; } > $(CONFIG_TOP_SOURCES)

sources-check: $(BUILD)/slice/power_sources.toml $(BUILD)/top/floorplan.odb
	tail -n +2 $(CONFIG_SLICE_SOURCES) | cmp - $(BUILD)/slice/power_sources.toml \
	    || { echo "sources-check: $(CONFIG_SLICE_SOURCES) differs from the build"; exit 1; }
	tail -n +2 $(CONFIG_TOP_SOURCES) | cmp - <(tail -n +2 $(BUILD)/top/power_sources.toml) \
	    || { echo "sources-check: $(CONFIG_TOP_SOURCES) differs from the build"; exit 1; }
	@echo "sources-check: the feed points of $(CONFIG_SLICE_SOURCES) and $(CONFIG_TOP_SOURCES) are those of the build"

# The same for the compact derivative (release 2.1.2), in build/compact, for
# its 1.7 GHz grade (release 3.0.2), in build/fast, and for the grade's base
# with spare cells (release 3.1.2), in build/spare
.PHONY: signoff-compact signoff-fast signoff-spare
signoff-compact:
	$(MAKE) CONFIG=compact signoff

signoff-fast:
	$(MAKE) CONFIG=fast signoff

signoff-spare:
	$(MAKE) CONFIG=spare signoff
