# ============================================================================
# views.mk : hand-off views of both levels
# ============================================================================
# The views are read from the finished layouts of both levels and never
# build them: a missing layout stops the stamp of the stage that reads it.
# Each stage's .sum file holds the tool version and the hash of every input,
# and is rewritten only when one of them changes.

VIEWS_DIR          ?= $(BUILD)/views
VIEWS_SLICE_SOURCE ?= $(BUILD)/slice
VIEWS_TOP_SOURCE   ?= $(RELEASE_TOP)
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
# The timer writes each mode's constraints at the slow corner after the
# parasitics (raw_MODE.sdc), with every port budget against a register
# inside the level. The sign-off timing of the level (the top flat, the slice
# alone) gives that register's latency at the slow and the fast corner
# (reference_MODE_CORNER.txt), and sdc_reference.py writes it into each
# budget, so that the stand-alone file counts from the clock port.
VIEWS_REF_CORNERS := SS FF
VIEWS_SLICE_PROBES := core_clk {trib_data[0]} trib_ready
VIEWS_TOP_PROBES   := core_clk {trib_data[0]} {trib_ready[0]} hclk {hwdata[0]} {hrdata[0]}
.PRECIOUS: $(VIEWS_TOP)/raw.lef $(VIEWS_SLICE)/raw_%.sdc $(VIEWS_SLICE)/reference_%.txt $(VIEWS_TOP)/raw_%.sdc $(VIEWS_TOP)/reference_%.txt

views_mode   = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS_SLICE)/sdc.sum: views-always | $(VIEWS_SLICE)
	@$(call views_stamp,$(LAYOUT_VERSION),$(VIEWS_SLICE_SOURCE)/final.odb $(VIEWS_SLICE_SOURCE)/final.spef \
	    constraints/ofb_slice.sdc flow/views/sdc.tcl flow/views/reference.tcl flow/views/sdc_reference.py \
	    $(VIEWS_COMMON))

$(VIEWS_SLICE)/raw_%.sdc: $(VIEWS_SLICE)/sdc.sum
	VIEWS_LEVEL=ofb_slice VIEWS_SOURCE=$(VIEWS_SLICE_SOURCE) VIEWS_CORNER=SS VIEWS_MODE=$* \
	VIEWS_SDC=constraints/ofb_slice.sdc VIEWS_OUT=$@ \
	    $(call layout_stage,flow/views/sdc.tcl,$(VIEWS_SLICE)/sdc_$*.log)
	test -s $@

$(VIEWS_SLICE)/reference_%.txt: $(VIEWS_SLICE)/sdc.sum
	VIEWS_LEVEL=ofb_slice VIEWS_SOURCE=$(VIEWS_SLICE_SOURCE) VIEWS_CORNER=$(call views_corner,$*) \
	VIEWS_MODE=$(call views_mode,$*) VIEWS_SDC=constraints/ofb_slice.sdc VIEWS_OUT=$@ \
	VIEWS_PROBES='$(VIEWS_SLICE_PROBES)' \
	    $(call layout_stage,flow/views/reference.tcl,$(VIEWS_SLICE)/reference_$*.log)
	test -s $@

$(VIEWS_SLICE)/ofb_slice_%.sdc: $(VIEWS_SLICE)/raw_%.sdc $(VIEWS_SLICE)/reference_%_SS.txt $(VIEWS_SLICE)/reference_%_FF.txt
	python3 flow/views/sdc_reference.py --raw $< --slow $(word 2,$^) --fast $(word 3,$^) \
	    --level ofb_slice --mode $* --out $@

$(VIEWS_TOP)/sdc.sum: $(VIEWS_SLICE)/ofb_slice_ss.lib views-always | $(VIEWS_TOP)
	@$(call views_stamp,$(LAYOUT_VERSION),$(VIEWS_TOP_SOURCE)/final.odb $(VIEWS_TOP_SOURCE)/final.spef \
	    $(VIEWS_TOP_SOURCE)/final.v $(VIEWS_SLICE_SOURCE)/final.v $(VIEWS_SLICE_SOURCE)/final.spef \
	    $(VIEWS_SLICE)/ofb_slice_ss.lib constraints/ofb_top.sdc flow/views/sdc.tcl flow/views/reference.tcl \
	    flow/views/sdc_reference.py flow/common/flat_design.tcl $(VIEWS_COMMON))

$(VIEWS_TOP)/raw_%.sdc: $(VIEWS_TOP)/sdc.sum
	VIEWS_LEVEL=ofb_top VIEWS_SOURCE=$(VIEWS_TOP_SOURCE) VIEWS_CORNER=SS VIEWS_MODE=$* \
	VIEWS_SLICE_LIB=$(VIEWS_SLICE)/ofb_slice_ss.lib VIEWS_SDC=constraints/ofb_top.sdc VIEWS_OUT=$@ \
	    $(call layout_stage,flow/views/sdc.tcl,$(VIEWS_TOP)/sdc_$*.log)
	test -s $@

$(VIEWS_TOP)/reference_%.txt: $(VIEWS_TOP)/sdc.sum
	VIEWS_LEVEL=ofb_top VIEWS_CORNER=$(call views_corner,$*) VIEWS_MODE=$(call views_mode,$*) \
	FLAT_TOP_BUILD=$(VIEWS_TOP_SOURCE) FLAT_SLICE_BUILD=$(VIEWS_SLICE_SOURCE) FLAT_SDC=constraints/ofb_top.sdc \
	FLAT_UNANNOTATED_LIMIT=0 VIEWS_OUT=$@ VIEWS_PROBES='$(VIEWS_TOP_PROBES)' \
	    $(call layout_stage,flow/views/reference.tcl,$(VIEWS_TOP)/reference_$*.log)
	test -s $@

$(VIEWS_TOP)/ofb_top_%.sdc: $(VIEWS_TOP)/raw_%.sdc $(VIEWS_TOP)/reference_%_SS.txt $(VIEWS_TOP)/reference_%_FF.txt
	python3 flow/views/sdc_reference.py --raw $< --slow $(word 2,$^) --fast $(word 3,$^) \
	    --level ofb_top --mode $* --out $@

# ----------------------------------------------------------------------------
# Abstract of the top
# ----------------------------------------------------------------------------
# The abstract writer covers every occupied layer whole (raw.lef); lef_cut.py
# takes the pins out of the obstructions and checks that none is covered.
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(VIEWS_TOP)/lef.sum: views-always | $(VIEWS_TOP)
	@$(call views_stamp,$(LAYOUT_VERSION),$(VIEWS_TOP_SOURCE)/final.odb $(VIEWS_TOP_SOURCE)/final.def \
	    flow/views/lef.tcl flow/views/lef_cut.py)

$(VIEWS_TOP)/raw.lef: $(VIEWS_TOP)/lef.sum
	VIEWS_SOURCE=$(VIEWS_TOP_SOURCE) VIEWS_OUT=$@ \
	    $(call layout_stage,flow/views/lef.tcl,$(VIEWS_TOP)/lef.log)
	test -s $@

$(VIEWS_TOP)/ofb_top.lef: $(VIEWS_TOP)/raw.lef
	python3 flow/views/lef_cut.py --tech-lef $(VIEWS_TECH_LEF) --def $(VIEWS_TOP_SOURCE)/final.def \
	    --supply-layer M9 $< $@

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
VIEWS_HOLD_TOLERANCE ?= 4.0

views_check = python3 flow/views/views_check.py --views $(1) --out $(2) --session "$(TIMING_SESSION)" \
              --top-build $(VIEWS_TOP_SOURCE) --slice-build $(VIEWS_SLICE_SOURCE) \
              --top-sdc constraints/ofb_top.sdc --limits $(CONFIG_TOP_LIMITS) \
              --slice-limits $(CONFIG_SLICE_LIMITS) --slice-sdc constraints/ofb_slice.sdc \
              --tolerance $(VIEWS_TOLERANCE) --hold-tolerance $(VIEWS_HOLD_TOLERANCE)

views-check:
	$(call views_check,$(VIEWS_CHECK_DIR),$(VIEWS_CHECK_OUT))

# Copies of the views, each with one fault, on which the timing comparison
# must fail in the named group and way. This target fails if it does not.
#   input   the setup arc of trib_data[1008] lowered by 30 ps in the top's
#           slow view
#   output  the clock-to-output arcs of trib_ready[7] cut by 10% in the
#           top's slow view, about 65 ps
#   hold    the hold arc of trib_data[197] lowered by 20 ps in the top's
#           fast view
#   sdc     every core_clk input -max budget of the top's func SDC moved 2 ps
#           earlier
#   shift   the same in the top's shift SDC, which only the netlist view reads
VIEWS_BAD := $(BUILD)/h_views/bad
VIEWS_BAD_CASES := input output hold sdc shift

# The abstract checks fail on the abstract as the writer leaves it (every
# pin covered) and on the cut abstract without the obstructions' design-rule
# width (the router then spaces its wires from them as from wide metal).
VIEWS_BAD_LEF := $(BUILD)/h_views/bad/lef

views-check-bad-lef:
	rm -rf $(VIEWS_BAD_LEF) && mkdir -p $(VIEWS_BAD_LEF)/route
	if python3 flow/views/lef_cut.py --check-only $(VIEWS_TOP)/raw.lef; then \
	    echo "views-check-bad: the abstract check passed covered pins"; exit 1; fi
	sed 's/ DESIGNRULEWIDTH [0-9.]* ;/ ;/' $(VIEWS_TOP)/ofb_top.lef > $(VIEWS_BAD_LEF)/ofb_top.lef
	! cmp -s $(VIEWS_BAD_LEF)/ofb_top.lef $(VIEWS_TOP)/ofb_top.lef
	if CHECK_LEF=$(VIEWS_BAD_LEF)/ofb_top.lef CHECK_OUT=$(VIEWS_BAD_LEF)/route \
	    $(TIMING_SESSION) flow/views/check_lef_route.tcl > $(VIEWS_BAD_LEF)/route.log 2>&1; then \
	    echo "views-check-bad: the route-out check passed obstructions without design-rule width"; exit 1; \
	elif grep -q 'routing violations against the abstract' $(VIEWS_BAD_LEF)/route.log; then \
	    echo "views-check-bad: both abstract faults fail their checks as expected"; \
	else \
	    tail -5 $(VIEWS_BAD_LEF)/route.log; exit 1; \
	fi

views_bad_input  = python3 flow/views/scale_arc.py --pin 'trib_data[1008]' --timing-type setup_rising \
                   --offset -30 $(VIEWS_TOP)/ofb_top_ss.lib $(1)/ofb_top_ss.lib
views_bad_output = python3 flow/views/scale_arc.py --pin 'trib_ready[7]' --timing-type rising_edge \
                   --tables 'cell_(rise|fall)' --factor 0.9 $(VIEWS_TOP)/ofb_top_ss.lib $(1)/ofb_top_ss.lib
views_bad_hold   = python3 flow/views/scale_arc.py --pin 'trib_data[197]' --timing-type hold_rising \
                   --offset -20 $(VIEWS_TOP)/ofb_top_ff.lib $(1)/ofb_top_ff.lib
views_bad_sdc    = awk '/^set_input_delay .*get_clocks \{core_clk\}.* -max /{ $$2 = sprintf("%.4f", $$2 - 2) } 1' \
                   $(VIEWS_TOP)/ofb_top_func.sdc > $(1)/ofb_top_func.sdc
views_bad_shift  = awk '/^set_input_delay .*get_clocks \{core_clk\}.* -max /{ $$2 = sprintf("%.4f", $$2 - 2) } 1' \
                   $(VIEWS_TOP)/ofb_top_shift.sdc > $(1)/ofb_top_shift.sdc
views_bad_file   = $(if $(filter input output,$(1)),ofb_top_ss.lib,$(if $(filter hold,$(1)),ofb_top_ff.lib,$(if $(filter shift,$(1)),ofb_top_shift.sdc,ofb_top_func.sdc)))
views_bad_flags_shift = --netlist-view
views_bad_expect_input  = ^trib_in .* MISS optimistic
views_bad_expect_output = ^trib_out .* MISS optimistic
views_bad_expect_hold   = ^trib_in .* MISS optimistic
views_bad_expect_sdc    = ^trib_in .* MISS .*placed
views_bad_expect_shift  = ^trib_in .* MISS .*placed

views-check-bad: $(foreach case,$(VIEWS_BAD_CASES),views-check-bad-$(case)) views-check-bad-lef

views-check-bad-%:
	rm -rf $(VIEWS_BAD)/$* && mkdir -p $(VIEWS_BAD)/$*/ofb_top
	ln -s $(abspath $(VIEWS_SLICE)) $(VIEWS_BAD)/$*/ofb_slice
	for file in $(VIEWS_TOP)/*; do ln -s $(abspath $$file) $(VIEWS_BAD)/$*/ofb_top/; done
	rm $(VIEWS_BAD)/$*/ofb_top/$(call views_bad_file,$*)
	$(call views_bad_$*,$(VIEWS_BAD)/$*/ofb_top)
	! cmp -s $(VIEWS_BAD)/$*/ofb_top/$(call views_bad_file,$*) $(VIEWS_TOP)/$(call views_bad_file,$*)
	if $(call views_check,$(VIEWS_BAD)/$*,$(VIEWS_BAD)/$*_check) --timing-only --timing-levels ofb_top \
	    $(views_bad_flags_$*); then \
	    echo "views-check-bad: the check passed the $* fault"; exit 1; \
	elif grep -Eq '$(views_bad_expect_$*)' $(VIEWS_BAD)/$*_check/views_check.txt; then \
	    echo "views-check-bad: the $* fault fails the check as expected"; \
	else \
	    echo "views-check-bad: the check failed, but not on the $* fault"; exit 1; \
	fi
