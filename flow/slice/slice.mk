# ============================================================================
# slice.mk : flow stages of the slice partition
# ============================================================================
# Each stage reads the database of the one before and writes its own under
# build/slice. A stage's .sum file holds the tool version and the hash of
# every input, and is rewritten only when one of them changes, so a stage is
# redone for a change of content and never for a date alone.

ifeq ($(origin layout_stage),undefined)
$(error tools/tools.mk must be included before flow/slice/slice.mk)
endif

SLICE_BUILD   := $(BUILD)/slice
SLICE_RTL     ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC     := constraints/ofb_slice.sdc
SLICE_COMMON  := flow/common/platform.tcl $(LAYOUT_HOOKS) $(FLOW_SETTINGS_FILES)
SLICE_PICTURE := doc/images/ofb_slice$(CONFIG_PICTURE_SUFFIX).png
SLICE_ABSTRACT_FROM ?= final

export SLICE_BUILD THREADS

slice_stamp = flow/common/stamp.sh $@ "$(1)" $(2)

.PHONY: slice slice-synth slice-floorplan slice-place slice-cts slice-route \
        slice-eco slice-final slice-gds slice-abstract slice-picture slice-sources slice-equiv FORCE
FORCE:

slice: slice-final slice-gds slice-abstract

slice-synth:     $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-place:     $(SLICE_BUILD)/place.odb
slice-cts:       $(SLICE_BUILD)/cts.odb
slice-route:     $(SLICE_BUILD)/route.odb
slice-eco:       $(SLICE_BUILD)/eco.odb
slice-final:     $(SLICE_BUILD)/final.odb
slice-gds:       $(SLICE_BUILD)/final.gds
slice-abstract:  $(SLICE_BUILD)/ofb_slice.lef \
                 $(SLICE_BUILD)/ofb_slice_ss.lib $(SLICE_BUILD)/ofb_slice_tt.lib $(SLICE_BUILD)/ofb_slice_ff.lib
slice-picture:   $(SLICE_PICTURE)
slice-sources:   $(SLICE_BUILD)/power_sources.toml
slice-equiv:     $(SLICE_BUILD)/equiv.txt

$(SLICE_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(SLICE_BUILD)/synth.sum: $(SLICE_RTL_NEED) FORCE | $(SLICE_BUILD)
	@$(call slice_stamp,$(SYNTH_VERSION),$(SYNTH_SLICE_SCRIPT) $(SLICE_SDC) $(SLICE_RTL) $(CONFIG_PERIOD_FILES))

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.sum
	$(call synth_slice,$(SLICE_BUILD),$(SLICE_RTL))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call slice_stage,STAGE,INPUT,SCRIPTS)
define slice_stage
$(SLICE_BUILD)/$(1).sum: $(2) FORCE | $(SLICE_BUILD)
	@$$(call slice_stamp,$$(LAYOUT_VERSION),$(2) $(3) $(SLICE_SDC) $(SLICE_COMMON))

$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).sum
	$$(call layout_stage,flow/slice/$(1).tcl,$(SLICE_BUILD)/$(1).log)
endef

$(eval $(call slice_stage,floorplan,$(SLICE_BUILD)/synth.v,\
    flow/slice/floorplan.tcl flow/slice/pdn.tcl flow/common/scan_swap.tcl))
$(eval $(call slice_stage,place,$(SLICE_BUILD)/floorplan.odb,\
    flow/slice/place.tcl flow/common/scan_stitch.tcl))
$(eval $(call slice_stage,cts,$(SLICE_BUILD)/place.odb,\
    flow/slice/cts.tcl flow/common/clock_report.tcl))
$(eval $(call slice_stage,route,$(SLICE_BUILD)/cts.odb,\
    flow/slice/route.tcl))
$(eval $(call slice_stage,eco,$(SLICE_BUILD)/route.odb,\
    flow/slice/eco.tcl))
$(eval $(call slice_stage,final,$(SLICE_BUILD)/eco.odb,\
    flow/slice/final.tcl flow/common/clock_report.tcl flow/common/vt_share.tcl))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The LEF and the three timing views come from SLICE_ABSTRACT_FROM (final by
# default; floorplan or cts give early views while the slice is not routed).
$(SLICE_BUILD)/abstract.sum: $(SLICE_BUILD)/$(SLICE_ABSTRACT_FROM).odb FORCE | $(SLICE_BUILD)
	@$(call slice_stamp,$(LAYOUT_VERSION) $(SLICE_ABSTRACT_FROM),$(SLICE_BUILD)/$(SLICE_ABSTRACT_FROM).odb \
	    flow/slice/abstract.tcl $(SLICE_SDC) $(SLICE_COMMON))

$(SLICE_BUILD)/ofb_slice.lef: $(SLICE_BUILD)/abstract.sum
	SLICE_VIEW=lef SLICE_ABSTRACT_FROM=$(SLICE_ABSTRACT_FROM) \
	    $(call layout_stage,flow/slice/abstract.tcl,$(SLICE_BUILD)/abstract_lef.log)

$(SLICE_BUILD)/ofb_slice_%.lib: $(SLICE_BUILD)/abstract.sum
	SLICE_VIEW=$(shell echo $* | tr a-z A-Z) SLICE_ABSTRACT_FROM=$(SLICE_ABSTRACT_FROM) \
	    $(call layout_stage,flow/slice/abstract.tcl,$(SLICE_BUILD)/abstract_$*.log)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout merges the cells' GDS into the final DEF, with the flow's own merge
# script. Its technology file is made at run time in the build folder, with
# LEF paths that count from the DEF's folder. The SRAM models have no layout,
# so their cells are allowed to stay empty.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS     := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(SLICE_PLATFORM)/lef/fakeram_256x128.lef $(SLICE_PLATFORM)/lef/fakeram7_256x32.lef
SLICE_GDS_IN   := $(foreach vt,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
	    --output $(SLICE_BUILD)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ofb_slice -rd in_def=$(SLICE_BUILD)/final.def \
	    -rd in_files="$(SLICE_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/gds.log 2>&1 || { tail -n 20 $(SLICE_BUILD)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the final netlist and the RTL
# ----------------------------------------------------------------------------
$(SLICE_BUILD)/equiv.txt: $(SLICE_BUILD)/final.odb $(SLICE_RTL)
	$(call equiv_slice,$(SLICE_BUILD),$(SLICE_RTL)) > $@.new && mv $@.new $@
	@cat $@

# ----------------------------------------------------------------------------
# Supply feed points for sign-off
# ----------------------------------------------------------------------------
$(SLICE_BUILD)/power_sources.toml: $(SLICE_BUILD)/final.odb flow/slice/sources.tcl flow/common/supply_sources.tcl \
                                   $(FLOW_SETTINGS_FILES)
	$(call layout_stage,flow/slice/sources.tcl,$(SLICE_BUILD)/sources.log)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Drawn by OpenROAD from the placed and clocked DEF. The PNG is committed.
$(SLICE_PICTURE): $(SLICE_BUILD)/cts.odb flow/common/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_BUILD)/cts.def PICTURE_PNG=$@ PICTURE_WIDTH=360 \
	    openroad -no_splash -exit flow/common/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1
