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

# ----------------------------------------------------------------------------
# Power split of both levels
# ----------------------------------------------------------------------------
# Sign-off's power check runs on each level's final layout, each in a folder
# of its own; the top's configuration copy takes the slice's power from the
# slice run made here. A run is made once: remove its folder to repeat it.
POWER_SPLIT_DIR ?= $(BUILD)/power_split

.PHONY: power-split
power-split: flow/figures/power_split.py $(POWER_SPLIT_DIR)/slice/report.json $(POWER_SPLIT_DIR)/top/report.json
	python3 flow/figures/power_split.py $(CONFIG) $(POWER_SPLIT_DIR)/slice/report.json \
	    $(POWER_SPLIT_DIR)/top/report.json > $(POWER_SPLIT_DIR)/power_split.txt
	cat $(POWER_SPLIT_DIR)/power_split.txt

$(POWER_SPLIT_DIR)/slice/report.json:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) flow/figures/power_run.sh $(CONFIG_SLICE_TOML) $(@D)

$(POWER_SPLIT_DIR)/top/report.json: $(POWER_SPLIT_DIR)/slice/report.json
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) flow/figures/power_run.sh $(CONFIG_TOP_TOML) $(@D) "" $<

# ----------------------------------------------------------------------------
# Spare cells of the base (CONFIG=spare)
# ----------------------------------------------------------------------------
# Placed logic, macros and every spare cell in red, each group framed in
# yellow, drawn by KLayout from the final DEF. As with the routed pictures,
# the DEF is not a prerequisite; remove a picture to draw it again.
ifeq ($(CONFIG),spare)
SPARE_PICTURES := doc/images/ofb_top$(CONFIG_PICTURE_SUFFIX)_spares.png \
                  doc/images/ofb_slice$(CONFIG_PICTURE_SUFFIX)_spares.png
SPARE_PICTURE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
SPARE_PICTURE_LEFS   := $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/, \
                          asap7_tech_1x_201209.lef $(foreach vt,L R SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                          fakeram_256x128.lef fakeram7_256x32.lef)

.PHONY: spare-pictures
spare-pictures: $(SPARE_PICTURES)

doc/images/ofb_top$(CONFIG_PICTURE_SUFFIX)_spares.png: flow/figures/spare_picture.py
	mkdir -p $(FIGURES_BUILD)
	$(SPARE_PICTURE_PYTHON) $< $(BUILD)/top/final.def $@ $(SPARE_PICTURE_LEFS) \
	    --lef $(BUILD)/slice/ofb_slice.lef --prefix spare_t_ --width 1600 \
	    > $(FIGURES_BUILD)/spare_picture_top.log 2>&1 \
	    || { tail -n 5 $(FIGURES_BUILD)/spare_picture_top.log; exit 1; }
	tail -n 2 $(FIGURES_BUILD)/spare_picture_top.log

doc/images/ofb_slice$(CONFIG_PICTURE_SUFFIX)_spares.png: flow/figures/spare_picture.py
	mkdir -p $(FIGURES_BUILD)
	$(SPARE_PICTURE_PYTHON) $< $(BUILD)/slice/final.def $@ $(SPARE_PICTURE_LEFS) \
	    --prefix spare_s_ --width 480 > $(FIGURES_BUILD)/spare_picture_slice.log 2>&1 \
	    || { tail -n 5 $(FIGURES_BUILD)/spare_picture_slice.log; exit 1; }
	tail -n 2 $(FIGURES_BUILD)/spare_picture_slice.log
endif
