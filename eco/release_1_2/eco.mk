# ============================================================================
# eco.mk : functional ECO of the top on the routed release 1.1 layout
# ============================================================================

ECO_BUILD    := $(BUILD)/top_eco
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RTL_LIST := $(shell sed -e 's://.*$$::' -e '/^+/d' rtl/files.f 2>/dev/null)
ECO_ENV       = $(TOP_ENV) ECO_BUILD=$(ECO_BUILD)

# The patched copy of the RTL and its patches: those of the ECO here, unless
# the configuration names others (flow/config/compact.mk)
RTL_COPY     ?= $(ECO_BUILD)
RTL_PATCHES  ?= $(ECO_PATCHES)

# The released top is the edited one, unless the configuration names
# another; the project's own checks, views and figures read it from here
RELEASE_TOP  ?= $(ECO_BUILD)

.PHONY: eco-always eco eco-rtl eco-synth eco-layout eco-equiv
eco-always:

eco: eco-layout $(ECO_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Patched copy of the frozen RTL
# ----------------------------------------------------------------------------
# The RTL under rtl/ stays that of the freeze, so that make still builds
# release 1.1; each patch applies to a copy here, in the order listed.

$(RTL_COPY)/rtl.sum: rtl/files.f $(ECO_RTL_LIST) $(RTL_PATCHES) eco-always
	@mkdir -p $(@D); flow/common/stamp.sh $@ "" $(filter-out eco-always,$^)

$(RTL_COPY)/files.f: $(RTL_COPY)/rtl.sum
	rm -rf $(RTL_COPY)/rtl
	mkdir -p $(RTL_COPY)/rtl
	cp -r rtl/. $(RTL_COPY)/rtl/
	for patch in $(RTL_PATCHES); do \
	    patch --no-backup-if-mismatch -p1 -d $(RTL_COPY) < $$patch || exit 1; \
	done
	sed -e '/^[a-z]/s:^:$(RTL_COPY)/:' rtl/files.f > $@.new && mv $@.new $@

eco-rtl: $(RTL_COPY)/files.f

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the ECO's equivalence
# ----------------------------------------------------------------------------

$(ECO_BUILD)/synth.sum: $(ECO_BUILD)/files.f tools/synth_top.tcl $(TOP_SDC) $(SLICE_LIB_SS) $(SLICE_LEF) eco-always
	@mkdir -p $(@D); flow/common/stamp.sh $@ "$(SYNTH_VERSION)" $(filter-out eco-always,$^) \
	    $(addprefix $(ECO_BUILD)/,$(ECO_RTL_LIST))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	$(ECO_SYNTHESIS) $(ECO_BUILD) $(SLICE_LIB_SS) $(SLICE_LEF) > $(ECO_BUILD)/synth.log 2>&1

eco-synth: $(ECO_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Edit of the routed top
# ----------------------------------------------------------------------------

$(ECO_BUILD)/final.sum: $(TOP_BUILD)/final.odb flow/top/setup.tcl flow/top/functional_eco.tcl \
                        $(TOP_SDC) $(ECO_PATCHES) eco-always
	@mkdir -p $(@D); flow/common/stamp.sh $@ "$(LAYOUT_VERSION)" $(filter-out eco-always,$^)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sum
	$(ECO_ENV) $(TOP_LAYOUT) flow/top/functional_eco.tcl > $(ECO_BUILD)/final.log 2>&1 \
	    || { tail -n 20 $(ECO_BUILD)/final.log; exit 1; }

eco-layout: $(ECO_BUILD)/final.odb $(ECO_BUILD)/synth.v

ECO_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_LEF)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(BUILD)/slice/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO_BUILD)/klayout.lyt --lef-files $(ECO_LEFS) --reference-dir $(ECO_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ofb_top -rd in_def=$(ECO_BUILD)/final.def \
	    -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the edited netlist and the patched RTL
# ----------------------------------------------------------------------------

$(ECO_BUILD)/equiv.txt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/files.f
	$(call equiv_top,$(ECO_BUILD),$(addprefix $(ECO_BUILD)/,$(filter %.sv,$(ECO_RTL_LIST)))) > $@.new && mv $@.new $@
	@cat $@

eco-equiv: $(ECO_BUILD)/equiv.txt
