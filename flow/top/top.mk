# ============================================================================
# top.mk : layout stages of ofb_top
# ============================================================================

TOP_BUILD    := $(BUILD)/top
TOP_SDC      := constraints/ofb_top.sdc
TOP_RTL      ?= rtl/files.f $(shell sed -e 's://.*$$::' -e '/^+/d' rtl/files.f 2>/dev/null)

# Views of the hardened slice, written by its own stages
SLICE_LEF    ?= $(BUILD)/slice/ofb_slice.lef
SLICE_LIB_SS ?= $(BUILD)/slice/ofb_slice_ss.lib
SLICE_LIB_FF ?= $(BUILD)/slice/ofb_slice_ff.lib

TOP_PLACED_DEF  := $(TOP_BUILD)/placed.def
TOP_SYNTH_NETLIST := $(TOP_BUILD)/synth.v

TOP_ENV = env TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) \
          SLICE_LIB_SS=$(SLICE_LIB_SS) SLICE_LIB_FF=$(SLICE_LIB_FF)

# A stage runs again only when a tool version or the content of one of its
# inputs changes: its .sum file is rewritten only then.
top_stamp = flow/common/stamp.sh $@ "$(1)" $(filter-out top-always,$^)

.PHONY: top-always top top-synth top-floorplan top-place top-cts top-route top-eco top-final top-equiv
top-always:

top: top-final

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_BUILD)/synth.sum: tools/synth_top.tcl $(TOP_SDC) $(TOP_RTL) \
                        $(SLICE_LIB_SS) $(SLICE_LEF) $(CONFIG_PERIOD_FILES) top-always
	@mkdir -p $(@D); $(call top_stamp,$(SYNTH_VERSION))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum
	$(TOP_SYNTHESIS) $(TOP_BUILD) $(SLICE_LIB_SS) $(SLICE_LEF) > $(TOP_BUILD)/synth.log 2>&1

top-synth: $(TOP_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ----------------------------------------------------------------------------

TOP_FLOORPLAN_SCRIPTS := flow/top/setup.tcl flow/top/floorplan.tcl flow/top/pdn.tcl \
                         flow/common/scan_swap.tcl $(FLOW_SETTINGS_FILES)

$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth.v $(TOP_FLOORPLAN_SCRIPTS) flow/top/xbar_regions.tcl $(TOP_SDC) \
                               $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF) top-always
	@mkdir -p $(@D); $(call top_stamp,$(LAYOUT_VERSION))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sum
	$(TOP_ENV) $(TOP_LAYOUT) flow/top/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1

top-floorplan: $(TOP_BUILD)/floorplan.odb

# ----------------------------------------------------------------------------
# Placement, scan stitching and repair
# ----------------------------------------------------------------------------

$(TOP_BUILD)/place.sum: $(TOP_BUILD)/floorplan.odb flow/top/setup.tcl flow/top/place.tcl $(LAYOUT_HOOKS) \
                           flow/top/spread.tcl flow/top/xbar_regions.tcl \
                           flow/common/top_scan.tcl flow/top/clock_branches.tcl $(TOP_SDC) $(FLOW_SETTINGS_FILES) top-always
	@mkdir -p $(@D); $(call top_stamp,$(LAYOUT_VERSION))

$(TOP_BUILD)/place.odb $(TOP_PLACED_DEF) &: $(TOP_BUILD)/place.sum
	$(TOP_ENV) $(TOP_LAYOUT) flow/top/place.tcl > $(TOP_BUILD)/place.log 2>&1

# The picture of the placed top is committed with this rule as its generator.
TOP_PICTURE := doc/images/ofb_top$(CONFIG_PICTURE_SUFFIX)_placed.png

$(TOP_PICTURE): $(TOP_PLACED_DEF) flow/top/picture.tcl
	mkdir -p $(dir $@)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ \
	    openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

top-place: $(TOP_BUILD)/place.odb $(TOP_PICTURE)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/place.odb flow/top/setup.tcl flow/top/cts.tcl flow/top/clock_branches.tcl $(TOP_SDC) $(LAYOUT_HOOKS) \
                     $(FLOW_SETTINGS_FILES) top-always
	@mkdir -p $(@D); $(call top_stamp,$(LAYOUT_VERSION) $(TOP_CLOCK_STRUCTURE))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sum
	$(TOP_ENV) $(TOP_LAYOUT) flow/top/cts.tcl > $(TOP_BUILD)/cts.log 2>&1

top-cts: $(TOP_BUILD)/cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(TOP_BUILD)/route.sum: $(TOP_BUILD)/cts.odb flow/top/setup.tcl flow/top/route.tcl $(TOP_SDC) $(LAYOUT_HOOKS) \
                      $(FLOW_SETTINGS_FILES) top-always
	@mkdir -p $(@D); $(call top_stamp,$(LAYOUT_VERSION) $(TOP_HOLD_OPTIONS))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sum
	$(TOP_ENV) $(TOP_LAYOUT) flow/top/route.tcl > $(TOP_BUILD)/route.log 2>&1

top-route: $(TOP_BUILD)/route.odb

# ----------------------------------------------------------------------------
# Hold repair on the routed, extracted layout
# ----------------------------------------------------------------------------

$(TOP_BUILD)/eco.sum: $(TOP_BUILD)/route.odb flow/top/setup.tcl flow/top/eco.tcl flow/top/clock_branches.tcl \
                     flow/top/slice_balance.tcl $(TOP_SDC) $(FLOW_SETTINGS_FILES) $(LAYOUT_HOOKS) flow/common/rcx_extract.tcl \
                     flow/common/kit_lefs.tcl top-always
	@mkdir -p $(@D); $(call top_stamp,$(LAYOUT_VERSION) $(TOP_HOLD_OPTIONS))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.sum
	$(TOP_ENV) $(TOP_LAYOUT) flow/top/eco.tcl > $(TOP_BUILD)/eco.log 2>&1

top-eco: $(TOP_BUILD)/eco.odb

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

$(TOP_BUILD)/final.sum: $(TOP_BUILD)/eco.odb flow/top/setup.tcl flow/top/final.tcl $(TOP_SDC) \
                       $(FLOW_SETTINGS_FILES) flow/common/rcx_extract.tcl flow/common/kit_lefs.tcl top-always
	@mkdir -p $(@D); $(call top_stamp,$(LAYOUT_VERSION))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.sum
	$(TOP_ENV) $(TOP_LAYOUT) flow/top/final.tcl > $(TOP_BUILD)/final.log 2>&1

# KLayout merges the cells' and the slice's GDS into the final DEF, with
# the flow's own merge script. Its technology file is made at run time in the
# build folder, with LEF paths that count from the DEF's folder. The slice's
# SRAM models have no layout, so their cells may stay empty.
TOP_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_LEF)
TOP_GDS_IN := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
              $(BUILD)/slice/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(BUILD)/slice/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ofb_top -rd in_def=$(TOP_BUILD)/final.def \
	    -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/gds.log; exit 1; }

top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Equivalence of the final netlist and the RTL
# ----------------------------------------------------------------------------
$(TOP_BUILD)/equiv.txt: $(TOP_BUILD)/final.odb $(TOP_RTL)
	$(call equiv_top,$(TOP_BUILD),$(filter %.sv,$(TOP_RTL))) > $@.new && mv $@.new $@
	@cat $@

top-equiv: $(TOP_BUILD)/equiv.txt
