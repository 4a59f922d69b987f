# ============================================================================
# masks.mk : mask change list of metal revision 1
# ============================================================================
# Included by eco/metal/metal.mk (CONFIG=spare), which sets METAL_BUILD.

MASK_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
MASK_KLAYOUT  := $(FLOW_HOME)/platforms/asap7/KLayout
MASK_ALLOWED  := M1 M2 M3 M4 M5 V0 V1 V2 V3 V4
MASK_THREADS  := 4

# The base and revision are variables, so that test layouts run through the
# same targets. MASK_LEVELS are the base's level folders, whose DEF and
# KLayout technology file name the layers that the GDS merge numbered
# itself (placement blockages, regions).
MASK_BASE     ?= $(BUILD)/top/final.gds
MASK_REVISION ?= $(METAL_BUILD)/final.gds
MASK_LEVELS   ?= $(BUILD)/top $(BUILD)/slice
MASK_TABLE    ?= $(METAL_BUILD)/mask_changes.txt
MASK_TEST     ?= $(METAL_BUILD)/masks_test

MASK_CHECK = $(MASK_PYTHON) flow/metal/mask_changes.py \
    --layers $(MASK_KLAYOUT)/asap7.lyp --technology $(MASK_KLAYOUT)/asap7.lyt \
    $(foreach level,$(MASK_LEVELS),--merge $(level)/klayout.lyt $(level)/final.def) \
    --allow $(MASK_ALLOWED) --threads $(MASK_THREADS)

.PHONY: mask-changes mask-changes-bad

# ----------------------------------------------------------------------------
# Changed layers of the revision
# ----------------------------------------------------------------------------
mask-changes: flow/metal/mask_changes.py $(MASK_BASE) $(MASK_REVISION)
	mkdir -p $(dir $(MASK_TABLE))
	rm -f $(MASK_TABLE)
	$(MASK_CHECK) --table $(MASK_TABLE) $(MASK_BASE) $(MASK_REVISION) 2> $(MASK_TABLE:.txt=.log) \
	    || { tail -n 5 $(MASK_TABLE:.txt=.log); exit 1; }

# ----------------------------------------------------------------------------
# Check of the check
# ----------------------------------------------------------------------------
# One logic cell of the revision is moved by three sites. The check must
# then exit 1 with a changed base layer, and any other outcome fails here.
MASK_MOVED      := $(MASK_TEST)/moved.gds
MASK_MOVED_LOG  := $(MASK_TEST)/mask_changes_moved.log
MASK_SITE_LEF   := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

mask-changes-bad: flow/metal/mask_changes.py flow/metal/mask_mutate.py $(MASK_BASE) $(MASK_REVISION)
	mkdir -p $(MASK_TEST)
	rm -f $(MASK_MOVED) $(MASK_MOVED_LOG)
	$(MASK_PYTHON) flow/metal/mask_mutate.py move $(MASK_REVISION) $(MASK_MOVED) \
	    --lef $(MASK_SITE_LEF) --sites 3
	$(MASK_CHECK) --table $(MASK_TEST)/mask_changes_moved.txt $(MASK_BASE) $(MASK_MOVED) \
	    > $(MASK_MOVED_LOG) 2>&1; status=$$?; \
	grep -E '^FAIL: layer .* is not an allowed mask$$' $(MASK_MOVED_LOG) | head -n 3; \
	if [ $$status -eq 1 ] && grep -qE '^FAIL: layer .* is not an allowed mask$$' $(MASK_MOVED_LOG); then \
	    echo "mask-changes-bad: PASS, the moved cell failed the check on base layers"; \
	else \
	    tail -n 5 $(MASK_MOVED_LOG); \
	    echo "mask-changes-bad: FAIL, the check exited $$status without naming a base layer"; exit 1; \
	fi
