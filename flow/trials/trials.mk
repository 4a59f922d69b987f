# ============================================================================
# trials.mk : measurements of a clock structure trial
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
