# ============================================================================
# metal.mk : metal-only revision 1 of the spare base (CONFIG=spare)
# ============================================================================
# Revision 1 changes the ID's metal revision field and INJECT bit 27. Its
# patches stay in eco/metal, which no other configuration reads: release
# 1.2's ECO and the derivative's configurations apply eco/*.patch only.

METAL_BUILD       := $(BUILD)/metal
METAL_RTL_COPY    := $(METAL_BUILD)/patched
METAL_RTL_PATCHES := $(sort $(wildcard eco/metal/*_rtl.patch))

.PHONY: metal metal-rtl metal-always
metal-always:

# ----------------------------------------------------------------------------
# RTL copy of the revision
# ----------------------------------------------------------------------------
# The derivative's patched copy with the revision's RTL hunks on top

$(METAL_RTL_COPY)/rtl.sum: $(RTL_COPY)/files.f $(METAL_RTL_PATCHES) metal-always
	@mkdir -p $(@D); flow/common/stamp.sh $@ "" $(filter-out metal-always,$^) \
	    $(addprefix $(RTL_COPY)/,$(ECO_RTL_LIST))

$(METAL_RTL_COPY)/files.f: $(METAL_RTL_COPY)/rtl.sum
	rm -rf $(METAL_RTL_COPY)/rtl
	mkdir -p $(METAL_RTL_COPY)/rtl
	cp -r $(RTL_COPY)/rtl/. $(METAL_RTL_COPY)/rtl/
	for patch in $(METAL_RTL_PATCHES); do \
	    patch --no-backup-if-mismatch -p1 -d $(METAL_RTL_COPY) < $$patch || exit 1; \
	done
	sed -e '/^[a-z]/s:^:$(METAL_RTL_COPY)/:' rtl/files.f > $@.new && mv $@.new $@

metal-rtl: $(METAL_RTL_COPY)/files.f

-include eco/metal/bench.mk
-include flow/metal/masks.mk

# ----------------------------------------------------------------------------
# Synthesis of the revision's RTL, the reference of its equivalence
# ----------------------------------------------------------------------------

$(METAL_BUILD)/synth.sum: $(METAL_RTL_COPY)/files.f tools/synth_top.tcl $(TOP_SDC) $(SLICE_LIB_SS) $(SLICE_LEF) \
                          $(CONFIG_PERIOD_FILES) metal-always
	@mkdir -p $(@D); flow/common/stamp.sh $@ "$(SYNTH_VERSION)" $(filter-out metal-always,$^) \
	    $(addprefix $(METAL_RTL_COPY)/,$(ECO_RTL_LIST))

$(METAL_BUILD)/synth.v: $(METAL_BUILD)/synth.sum
	$(call LIST_SYNTHESIS,$(METAL_RTL_COPY)/files.f) $(METAL_BUILD) $(SLICE_LIB_SS) $(SLICE_LEF) \
	    > $(METAL_BUILD)/synth.log 2>&1 || { tail -n 20 $(METAL_BUILD)/synth.log; exit 1; }

metal-synth: $(METAL_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Edit of the base's routed top
# ----------------------------------------------------------------------------
# The spare connections of METAL_EDITS are routed alone on M2 to M5 in a
# scratch session, with every other net held, and spliced into the base's
# DEF. No cell is added, removed, moved or resized.

METAL_EDITS  := flow/metal/revision1_edits.tcl
METAL_TRIMS  := flow/metal/revision1_trims.txt
METAL_LAYERS := M2 M5
METAL_ENV     = env METAL_BASE_DEF=$(METAL_BUILD)/base.def METAL_EDITS=$(METAL_EDITS) \
                METAL_LEFS="$(SLICE_LEF)" METAL_LAYERS="$(METAL_LAYERS)" \
                METAL_SCRATCH_DEF=$(METAL_BUILD)/scratch.def METAL_NETS=$(METAL_BUILD)/nets.txt \
                METAL_DRC=$(METAL_BUILD)/scratch_drc.rpt

# Nets that reach above M5 keep their wiring, cut back from the pins that
# they lose
$(METAL_BUILD)/base.def: $(TOP_BUILD)/final.def $(METAL_TRIMS) flow/metal/trim_def.py
	@mkdir -p $(@D)
	python3 flow/metal/trim_def.py $(TOP_BUILD)/final.def $(METAL_TRIMS) $@.new > $(METAL_BUILD)/trim.log \
	    || { cat $(METAL_BUILD)/trim.log; exit 1; }
	mv $@.new $@

$(METAL_BUILD)/scratch.sum: $(METAL_BUILD)/base.def $(SLICE_LEF) flow/metal/scratch_route.tcl $(METAL_EDITS) \
                            flow/common/kit_lefs.tcl metal-always
	@mkdir -p $(@D); flow/common/stamp.sh $@ "$(LAYOUT_VERSION) $(METAL_LAYERS)" $(filter-out metal-always,$^)

$(METAL_BUILD)/scratch.def: $(METAL_BUILD)/scratch.sum
	$(METAL_ENV) $(call layout_stage,flow/metal/scratch_route.tcl,$(METAL_BUILD)/scratch.log)

$(METAL_BUILD)/final.def: $(METAL_BUILD)/scratch.def $(METAL_BUILD)/base.def flow/metal/splice_def.py
	python3 flow/metal/splice_def.py $(METAL_BUILD)/base.def $(METAL_BUILD)/scratch.def \
	    $(METAL_BUILD)/nets.txt $@.new && mv $@.new $@

# ----------------------------------------------------------------------------
# Functions of the base nets that the edit reads
# ----------------------------------------------------------------------------
# Each named net is evaluated over every state of the registers of its
# cone on the base's final netlist. The check must fail on a wrong claim
# (tests/cases/metal_nets_bad.txt).
METAL_NETS_CHECK = python3 flow/metal/net_functions.py $(TOP_BUILD)/final.v
METAL_LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM

.PHONY: metal-nets metal-nets-bad
metal-nets: $(TOP_BUILD)/final.odb flow/metal/net_functions.py flow/metal/revision1_nets.txt
	$(METAL_NETS_CHECK) flow/metal/revision1_nets.txt --lib-dir $(METAL_LIB_DIR)

metal-nets-bad: $(TOP_BUILD)/final.odb flow/metal/net_functions.py tests/cases/metal_nets_bad.txt
	@mkdir -p $(METAL_BUILD)
	@if $(METAL_NETS_CHECK) tests/cases/metal_nets_bad.txt --lib-dir $(METAL_LIB_DIR) \
	        > $(METAL_BUILD)/nets_bad.log 2>&1; then \
	    cat $(METAL_BUILD)/nets_bad.log; echo "metal-nets-bad: a wrong net function was passed"; exit 1; \
	elif ! grep -q '^FAIL  _11670_ differs' $(METAL_BUILD)/nets_bad.log; then \
	    cat $(METAL_BUILD)/nets_bad.log; echo "metal-nets-bad: failed for another reason"; exit 1; \
	else echo "metal-nets-bad: the wrong function of _11670_ fails as expected"; fi

# ----------------------------------------------------------------------------
# Views, extraction and timing
# ----------------------------------------------------------------------------

$(METAL_BUILD)/final.odb: $(METAL_BUILD)/final.def flow/metal/final.tcl flow/top/setup.tcl $(TOP_SDC) \
                          $(FLOW_SETTINGS_FILES) flow/common/rcx_extract.tcl
	$(TOP_ENV) TOP_BUILD=$(METAL_BUILD) METAL_EDITS=$(METAL_EDITS) $(TOP_LAYOUT) flow/metal/final.tcl \
	    > $(METAL_BUILD)/final.log 2>&1 || { tail -n 20 $(METAL_BUILD)/final.log; exit 1; }

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.odb $(BUILD)/slice/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(METAL_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(METAL_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ofb_top -rd in_def=$(METAL_BUILD)/final.def \
	    -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(METAL_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(METAL_BUILD)/gds.log 2>&1 || { tail -n 20 $(METAL_BUILD)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the edited netlist and the revision's RTL
# ----------------------------------------------------------------------------

$(METAL_BUILD)/equiv.txt: $(METAL_BUILD)/final.odb $(METAL_BUILD)/synth.v
	$(call equiv_top,$(METAL_BUILD),$(addprefix $(METAL_RTL_COPY)/,$(filter %.sv,$(ECO_RTL_LIST)))) > $@.new && mv $@.new $@
	@cat $@

.PHONY: metal-synth metal-layout metal-equiv
metal-layout: $(METAL_BUILD)/final.gds
metal-equiv: $(METAL_BUILD)/equiv.txt

metal: metal-layout metal-synth

# ----------------------------------------------------------------------------
# Sign-off of the revision
# ----------------------------------------------------------------------------
# The sign-off command on the revision (its frozen check against the base's
# final DEF included), flat timing with the base's slices in both modes, the
# mask change list and its failing run, and the revision's own bench runs.
# The base is signed off first, by make CONFIG=spare signoff.

METAL_FLAT_BUILD := $(METAL_BUILD)/flat

.PHONY: signoff-metal metal-flat-timing
metal-flat-timing: $(METAL_BUILD)/final.odb
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_BUILD=$(METAL_BUILD) FLAT_BUILD=$(METAL_FLAT_BUILD)

signoff-metal: metal metal-equiv metal-bench-copy
	$(SIGNOFF) run signoff/ofb_top_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) metal-nets metal-nets-bad metal-flat-timing mask-changes mask-changes-bad metal-bench-own metal-bench-own-bad
