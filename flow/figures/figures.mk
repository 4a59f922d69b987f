# ============================================================================
# figures.mk : floorplan figures of both routed levels
# ============================================================================

FIGURES_BUILD ?= $(BUILD)/figures
FIGURES_DOCS  := doc/floorplan.rst doc/partition_budgets.rst

# Return latency printed by the workload run of the last whole sign-off of
# the released top, at RTL and on the routed netlist
LATENCY_LOGS ?= $(wildcard build/signoff/$(CONFIG_TOP_NAME)/bench/run.test=workload.log \
                           build/signoff/$(CONFIG_TOP_NAME)/gatesim/final/run.test=workload.*.log)

# SRAM views, for the macros' sizes
FIGURE_MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# Routed pictures
ROUTED_PICTURES := doc/images/ofb_slice$(CONFIG_PICTURE_SUFFIX)_routed.png doc/images/ofb_top$(CONFIG_PICTURE_SUFFIX)_routed.png

.PHONY: floorplan-figures floorplan-doc floorplan-pictures

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------
floorplan-figures: flow/figures/boundary.tcl flow/figures/figures.py flow/figures/floorplan.py \
                   flow/common/clock_tree_check.tcl
	@test -n "$(LATENCY_LOGS)" || { echo "floorplan-figures: no workload log of the bench"; exit 1; }
	mkdir -p $(FIGURES_BUILD)
	$(FLAT_ENV) FLAT_MODES="func shift" $(FLAT_SESSIONS) flow/figures/boundary.tcl $(FIGURES_BUILD)/boundary.txt
	$(FLAT_ENV) FLAT_MODES=func $(FLAT_SESSIONS) flow/common/clock_tree_check.tcl $(FIGURES_BUILD)/clock_check.txt
	python3 flow/figures/figures.py $(FIGURES_BUILD) $(LATENCY_LOGS)
	python3 flow/figures/floorplan.py $(FIGURES_BUILD) $(RELEASE_TOP)/final.def $(BUILD)/slice/final.def \
	    $(CONFIG_TOP_SOURCES) $(BUILD)/slice/ofb_slice.lef $(FIGURE_MACRO_LEFS)

# ----------------------------------------------------------------------------
# Tables of the floorplan and budget documents
# ----------------------------------------------------------------------------
# Blocks named with the configuration's prefix (compact_ for the derivative)
# take its tables; the release's blocks have none.
floorplan-doc: flow/figures/splice.py
	python3 flow/figures/splice.py $(FIGURES_BUILD)/rst $(if $(CONFIG_FIGURES_PREFIX),--prefix $(CONFIG_FIGURES_PREFIX)) $(FIGURES_DOCS)

# ----------------------------------------------------------------------------
# Pictures of the routed levels
# ----------------------------------------------------------------------------
# The pictures are committed with these rules as their generator.
floorplan-pictures: $(ROUTED_PICTURES)

# They read the final DEF of each level and leave its make rules alone, so
# that a stamp never starts a rebuild of a level from here.
doc/images/ofb_slice$(CONFIG_PICTURE_SUFFIX)_routed.png: flow/figures/picture.tcl flow/common/kit_lefs.tcl
	mkdir -p $(FIGURES_BUILD)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/slice/final.def PICTURE_PNG=$@ PICTURE_WIDTH=480 \
	    openroad -no_init -no_splash -exit $< > $(FIGURES_BUILD)/picture_slice.log 2>&1 \
	    || { tail -n 5 $(FIGURES_BUILD)/picture_slice.log; exit 1; }

doc/images/ofb_top$(CONFIG_PICTURE_SUFFIX)_routed.png: flow/figures/picture.tcl flow/common/kit_lefs.tcl
	mkdir -p $(FIGURES_BUILD)
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RELEASE_TOP)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=2400 \
	    PICTURE_LEF=$(BUILD)/slice/ofb_slice.lef \
	    openroad -no_init -no_splash -exit $< > $(FIGURES_BUILD)/picture_top.log 2>&1 \
	    || { tail -n 5 $(FIGURES_BUILD)/picture_top.log; exit 1; }
