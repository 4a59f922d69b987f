# ============================================================================
# trials.mk : layout trials and their measurements
# ============================================================================
# clock_trials.sh runs this in each trial's folder (MEASURE_DIR), with the
# trial's layout as FLAT_TOP_BUILD: clock power at TT and the read return's
# hold margin at FF, each in a timing session of its own.

MEASURE_DIR ?= $(BUILD)/trial

.PHONY: trial-measure
trial-measure: flow/trials/clock_measure.tcl $(FLAT_SCRIPTS)
	mkdir -p $(MEASURE_DIR)
	for corner in FF TT; do \
	    $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=$$corner MEASURE_OUT=$(MEASURE_DIR)/measure_$$corner.txt \
	        timeout $(FLAT_TIMEOUT) $(TIMING_SESSION) flow/trials/clock_measure.tcl \
	        > $(MEASURE_DIR)/measure_$$corner.log 2>&1 \
	        || { tail -n 5 $(MEASURE_DIR)/measure_$$corner.log; exit 1; }; \
	done

# ============================================================================
# Trials of the 1.7 GHz grade (release 3.0 record)
# ============================================================================
# Each builds in a folder of its own under build/trials and leaves build/fast
# alone. The top's trials take the shipped grade slice's views.

TRIALS_BUILD := build/trials

.PHONY: trial-grade-config trial-unpadded trial-slice-repair trial-top-repair
trial-grade-config:
	@test "$(CONFIG)" = fast || { echo "trials: the grade's trials run with CONFIG=fast"; exit 1; }

# ----------------------------------------------------------------------------
# Top without the crossbar padding: clock power and tree
# ----------------------------------------------------------------------------
# The power of the shipped grade and of release 2.1 (build/compact) comes
# from the power split's runs, the trial's from the same check on its own
# layout, with the grade's slice report.
UNPADDED     := $(TRIALS_BUILD)/top_unpadded
COMPACT_TOP  := build/compact/top
CLOCK_LAYOUTS := release_2_1:$(COMPACT_TOP) shipped:$(RELEASE_TOP) unpadded:$(UNPADDED)/top

trial-unpadded: trial-grade-config flow/trials/clock_tree.tcl flow/trials/clock_power_row.py
	flow/trials/grade_trial.sh top top_unpadded $(THREADS) 'unset top_spread_padding'
	$(MAKE) --no-print-directory power-split POWER_SPLIT_DIR=$(TRIALS_BUILD)/power_fast
	$(MAKE) --no-print-directory CONFIG=compact power-split POWER_SPLIT_DIR=$(TRIALS_BUILD)/power_compact
	test -s $(UNPADDED)/power/report.json \
	    || flow/figures/power_run.sh $(CONFIG_TOP_TOML) $(UNPADDED)/power $(UNPADDED)/top \
	           $(TRIALS_BUILD)/power_fast/slice/report.json
	for layout in $(CLOCK_LAYOUTS); do \
	    env CLOCK_TREE_DB=$${layout#*:}/final.odb CLOCK_TREE_OUT=$(TRIALS_BUILD)/clock_tree_$${layout%%:*}.txt \
	        $(TIMING_SESSION) flow/trials/clock_tree.tcl > $(TRIALS_BUILD)/clock_tree_$${layout%%:*}.log 2>&1 \
	        || { tail -n 5 $(TRIALS_BUILD)/clock_tree_$${layout%%:*}.log; exit 1; }; \
	done
	printf '%-12s %9s %9s %9s %9s %8s %5s %7s %9s %10s %7s %7s\n' layout clock_mw tree_int tree_sw top_mw \
	    buffers x24 x24_int buf_um2 wire_um flops macros \
	    > $(TRIALS_BUILD)/unpadded.txt
	python3 flow/trials/clock_power_row.py release_2_1 $(TRIALS_BUILD)/power_compact/top/report.json \
	    $(TRIALS_BUILD)/clock_tree_release_2_1.txt >> $(TRIALS_BUILD)/unpadded.txt
	python3 flow/trials/clock_power_row.py shipped $(TRIALS_BUILD)/power_fast/top/report.json \
	    $(TRIALS_BUILD)/clock_tree_shipped.txt >> $(TRIALS_BUILD)/unpadded.txt
	python3 flow/trials/clock_power_row.py unpadded $(UNPADDED)/power/report.json \
	    $(TRIALS_BUILD)/clock_tree_unpadded.txt >> $(TRIALS_BUILD)/unpadded.txt
	cat $(TRIALS_BUILD)/unpadded.txt

# ----------------------------------------------------------------------------
# Slice repair trials (record section 3.1)
# ----------------------------------------------------------------------------
trial-slice-repair: trial-grade-config flow/trials/slice_ports.tcl
	TIMING_SESSION="$(TIMING_SESSION)" flow/trials/slice_repair_trials.sh $(THREADS)

# ----------------------------------------------------------------------------
# Top repair trial (record section 3.4)
# ----------------------------------------------------------------------------
# The stronger repair in the top's placement, tree and routing stages,
# without the padding, against the same top at the normal effort (the
# unpadded trial). Flat hold is expected to fail, so a failing flat timing
# run is printed and does not stop the target.
TOP_REPAIR_TRIALS := top_unpadded top_repair

trial-top-repair: trial-grade-config
	flow/trials/grade_trial.sh top top_unpadded $(THREADS) 'unset top_spread_padding'
	flow/trials/grade_trial.sh top top_repair $(THREADS) 'unset top_spread_padding' \
	    'set top_repair_effort {place strong cts strong route strong}'
	for trial in $(TOP_REPAIR_TRIALS); do \
	    $(MAKE) --no-print-directory flat-timing FLAT_TOP_BUILD=$(TRIALS_BUILD)/$$trial/top \
	        FLAT_SLICE_BUILD=build/fast/slice FLAT_BUILD=$(TRIALS_BUILD)/$$trial/flat \
	        > $(TRIALS_BUILD)/$$trial/flat.log 2>&1 || echo "trials: $$trial fails flat timing"; \
	    test -s $(TRIALS_BUILD)/$$trial/flat/flat_timing.txt \
	        || { echo "trials: $$trial has no flat timing"; exit 1; }; \
	    echo "== $$trial, first global route"; \
	    head -n 3 $(TRIALS_BUILD)/$$trial/top/route_global_timing.txt; \
	    echo "== $$trial, flat"; \
	    grep -E '^(func|shift) ' $(TRIALS_BUILD)/$$trial/flat/flat_timing.txt; \
	done
