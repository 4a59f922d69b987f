# ============================================================================
# views.mk : hand-off views of both levels
# ============================================================================
# The views are read from the finished layouts of both levels and never
# build them: a missing layout stops the stamp of the stage that reads it.
# Each stage's .sum file holds the tool version and the hash of every input,
# and is rewritten only when one of them changes.

VIEWS_DIR          ?= $(BUILD)/views
VIEWS_SLICE_SOURCE ?= $(BUILD)/slice
VIEWS_TOP_SOURCE   ?= $(BUILD)/top
VIEWS_CORNERS      := ss tt ff
VIEWS_MODES        := func shift

VIEWS_SLICE := $(VIEWS_DIR)/ofb_slice
VIEWS_TOP   := $(VIEWS_DIR)/ofb_top
VIEWS_STAMP := flow/common/stamp.sh
VIEWS_COMMON := flow/views/session.tcl flow/common/platform.tcl

views_stamp = $(VIEWS_STAMP) $@ "$(1)" $(2)
views_upper = $(shell echo $(1) | tr a-z A-Z)

.PHONY: views views-slice views-top views-check views-check-bad views-always
views-always:

views: views-slice views-top

views-slice: $(VIEWS_SLICE)/ofb_slice.gds $(VIEWS_SLICE)/ofb_slice.lef $(VIEWS_SLICE)/ofb_slice.v \
             $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE)/ofb_slice_$(corner).lib $(VIEWS_SLICE)/ofb_slice_$(corner).spef) \
             $(foreach mode,$(VIEWS_MODES),$(VIEWS_SLICE)/ofb_slice_$(mode).sdc)

views-top:   $(VIEWS_TOP)/ofb_top.gds $(VIEWS_TOP)/ofb_top.lef $(VIEWS_TOP)/ofb_top.v \
             $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/ofb_top_$(corner).lib $(VIEWS_TOP)/ofb_top_$(corner).spef) \
             $(foreach mode,$(VIEWS_MODES),$(VIEWS_TOP)/ofb_top_$(mode).sdc)

$(VIEWS_SLICE) $(VIEWS_TOP):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Copies of the layout's own files
# ----------------------------------------------------------------------------
# $(call views_copy,DIR,STAGE,SOURCE,TARGETS)
define views_copy
$(1)/$(2).sum: views-always | $(1)
	@$$(call views_stamp,copy,$(3))

$(4): $(1)/$(2).sum
	cp $(3) $$@
endef

$(eval $(call views_copy,$(VIEWS_SLICE),gds,$(VIEWS_SLICE_SOURCE)/final.gds,$(VIEWS_SLICE)/ofb_slice.gds))
$(eval $(call views_copy,$(VIEWS_SLICE),netlist,$(VIEWS_SLICE_SOURCE)/final.v,$(VIEWS_SLICE)/ofb_slice.v))
$(eval $(call views_copy,$(VIEWS_TOP),gds,$(VIEWS_TOP_SOURCE)/final.gds,$(VIEWS_TOP)/ofb_top.gds))
$(eval $(call views_copy,$(VIEWS_TOP),netlist,$(VIEWS_TOP_SOURCE)/final.v,$(VIEWS_TOP)/ofb_top.v))

# The kit has one set of extraction rules, so the layout's one extraction
# stands for every corner and is copied under each corner's name.
$(eval $(call views_copy,$(VIEWS_SLICE),spef,$(VIEWS_SLICE_SOURCE)/final.spef,$(VIEWS_SLICE)/ofb_slice_%.spef))
$(eval $(call views_copy,$(VIEWS_TOP),spef,$(VIEWS_TOP_SOURCE)/final.spef,$(VIEWS_TOP)/ofb_top_%.spef))

# The slice's abstract and timing views are those that the top was built
# with, written by the slice's own stages.
$(eval $(call views_copy,$(VIEWS_SLICE),lef,$(VIEWS_SLICE_SOURCE)/ofb_slice.lef,$(VIEWS_SLICE)/ofb_slice.lef))
$(VIEWS_SLICE)/lib.sum: views-always | $(VIEWS_SLICE)
	@$(call views_stamp,copy,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE_SOURCE)/ofb_slice_$(corner).lib))

$(VIEWS_SLICE)/ofb_slice_%.lib: $(VIEWS_SLICE)/lib.sum
	cp $(VIEWS_SLICE_SOURCE)/ofb_slice_$*.lib $@

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
# Written at the slow corner after the parasitics, from which the budgets
# take their reference pin.
$(VIEWS_SLICE)/sdc.sum: views-always | $(VIEWS_SLICE)
	@$(call views_stamp,$(LAYOUT_VERSION),$(VIEWS_SLICE_SOURCE)/final.odb $(VIEWS_SLICE_SOURCE)/final.spef \
	    constraints/ofb_slice.sdc flow/views/sdc.tcl $(VIEWS_COMMON))

$(VIEWS_SLICE)/ofb_slice_%.sdc: $(VIEWS_SLICE)/sdc.sum
	VIEWS_LEVEL=ofb_slice VIEWS_SOURCE=$(VIEWS_SLICE_SOURCE) VIEWS_CORNER=SS VIEWS_MODE=$* \
	VIEWS_SDC=constraints/ofb_slice.sdc VIEWS_OUT=$@ \
	    $(call layout_stage,flow/views/sdc.tcl,$(VIEWS_SLICE)/sdc_$*.log)
	test -s $@

$(VIEWS_TOP)/sdc.sum: $(VIEWS_SLICE)/ofb_slice_ss.lib views-always | $(VIEWS_TOP)
	@$(call views_stamp,$(LAYOUT_VERSION),$(VIEWS_TOP_SOURCE)/final.odb $(VIEWS_TOP_SOURCE)/final.spef \
	    $(VIEWS_SLICE)/ofb_slice_ss.lib constraints/ofb_top.sdc flow/views/sdc.tcl $(VIEWS_COMMON))

$(VIEWS_TOP)/ofb_top_%.sdc: $(VIEWS_TOP)/sdc.sum
	VIEWS_LEVEL=ofb_top VIEWS_SOURCE=$(VIEWS_TOP_SOURCE) VIEWS_CORNER=SS VIEWS_MODE=$* \
	VIEWS_SLICE_LIB=$(VIEWS_SLICE)/ofb_slice_ss.lib VIEWS_SDC=constraints/ofb_top.sdc VIEWS_OUT=$@ \
	    $(call layout_stage,flow/views/sdc.tcl,$(VIEWS_TOP)/sdc_$*.log)
	test -s $@

# ----------------------------------------------------------------------------
# Abstract of the top
# ----------------------------------------------------------------------------
$(VIEWS_TOP)/lef.sum: views-always | $(VIEWS_TOP)
	@$(call views_stamp,$(LAYOUT_VERSION),$(VIEWS_TOP_SOURCE)/final.odb flow/views/lef.tcl)

$(VIEWS_TOP)/ofb_top.lef: $(VIEWS_TOP)/lef.sum
	VIEWS_SOURCE=$(VIEWS_TOP_SOURCE) VIEWS_OUT=$@ \
	    $(call layout_stage,flow/views/lef.tcl,$(VIEWS_TOP)/lef.log)
	test -s $@

# ----------------------------------------------------------------------------
# Timing views of the top, one corner a session
# ----------------------------------------------------------------------------
# The views are timed from the functional constraints without the driving
# cells, which the timing model would count into every arc.
$(VIEWS_TOP)/timing_view.sdc: $(VIEWS_TOP)/ofb_top_func.sdc
	grep -v '^set_driving_cell ' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEWS_TOP)/lib.sum: $(VIEWS_TOP)/timing_view.sdc \
                      $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE)/ofb_slice_$(corner).lib) views-always
	@$(call views_stamp,$(LAYOUT_VERSION),$(VIEWS_TOP_SOURCE)/final.odb $(VIEWS_TOP_SOURCE)/final.spef \
	    $(filter-out views-always,$^) flow/views/liberty.tcl $(VIEWS_COMMON))

$(VIEWS_TOP)/ofb_top_%.lib: $(VIEWS_TOP)/lib.sum
	VIEWS_LEVEL=ofb_top VIEWS_SOURCE=$(VIEWS_TOP_SOURCE) VIEWS_CORNER=$(call views_upper,$*) \
	VIEWS_SLICE_LIB=$(VIEWS_SLICE)/ofb_slice_$*.lib VIEWS_TIMING_SDC=$(VIEWS_TOP)/timing_view.sdc VIEWS_OUT=$@ \
	    $(call layout_stage,flow/views/liberty.tcl,$(VIEWS_TOP)/lib_$*.log)
	test -s $@

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Reads the views as they stand, without making them, so that a missing view
# fails the check: run it after views.
VIEWS_CHECK_DIR   ?= $(VIEWS_DIR)
VIEWS_CHECK_OUT   ?= $(BUILD)/views_check
VIEWS_TOLERANCE   ?= 10.0

views_check = python3 flow/views/views_check.py --views $(1) --out $(2) --session "$(TIMING_SESSION)" \
              --top-build $(VIEWS_TOP_SOURCE) --slice-build $(VIEWS_SLICE_SOURCE) \
              --top-sdc constraints/ofb_top.sdc --limits signoff/ofb_top.limits.toml \
              --slice-limits signoff/ofb_slice.limits.toml --tolerance $(VIEWS_TOLERANCE)

views-check:
	$(call views_check,$(VIEWS_CHECK_DIR),$(VIEWS_CHECK_OUT))

# A copy of the views in which one setup arc of the top's slow view is
# halved, which takes about 40 ps from its group. The check must fail on
# it, and this target fails if not.
VIEWS_BAD := $(BUILD)/h_views/bad

views-check-bad:
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/ofb_top
	ln -s $(abspath $(VIEWS_SLICE)) $(VIEWS_BAD)/ofb_slice
	for file in $(VIEWS_TOP)/*; do ln -s $(abspath $$file) $(VIEWS_BAD)/ofb_top/; done
	rm $(VIEWS_BAD)/ofb_top/ofb_top_ss.lib
	python3 flow/views/scale_arc.py --pin 'trib_data[1008]' --timing-type setup_rising --factor 0.5 \
	    $(VIEWS_TOP)/ofb_top_ss.lib $(VIEWS_BAD)/ofb_top/ofb_top_ss.lib
	if $(call views_check,$(VIEWS_BAD),$(VIEWS_BAD)_check); then \
	    echo "views-check-bad: the check passed a scaled arc"; exit 1; \
	else \
	    grep -q '^trib_in .* MISS' $(VIEWS_BAD)_check/views_check.txt; \
	fi
