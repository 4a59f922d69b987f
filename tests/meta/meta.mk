# ============================================================================
# meta.mk : bench runs with late delivery at the synchronizers
# ============================================================================

META_BUILD   ?= $(BUILD)/bench_meta
META_JOBS    ?= 4
META_RUNS    ?= tests/meta/runs.txt
META_FILTER  ?=
# Runs that fail as listed, each with a part of its failing line (none)
META_MISSES  ?=

# The runs take the configuration's copy of the RTL (with the derivative's
# patch under CONFIG=compact, fast and spare). META_RTL_FROM=frozen takes
# rtl/ as it stands.
META_RTL_FROM ?= release
META_RTL_LIST := $(if $(filter frozen,$(META_RTL_FROM)),rtl/files.f,$(RTL_COPY)/files.f)
META_RTL_NEED := $(if $(filter frozen,$(META_RTL_FROM)),,rtl-copy)

# The models replace these two RTL files in this build only
META_SYNC_RTL := rtl/common/ofb_sync.sv rtl/common/ofb_reset_sync.sv
META_MODELS   := tests/meta/ofb_meta_pkg.sv tests/meta/ofb_sync.sv tests/meta/ofb_reset_sync.sv
META_RTL      = $$(grep -v -e '/ofb_sync.sv$$' -e '/ofb_reset_sync.sv$$' $(META_RTL_LIST))
META_BENCH    := tb/ofb_tb_pkg.sv tb/ofb_tb_ahb.sv tb/ofb_tb_trib.sv tb/ofb_tb_model.sv tb/ofb_tb.sv

# $(call meta_logs_check,RUNS,LOGS,FILTER)
# Every run must report the models' totals with at least one late change,
# so that a build that compiled the RTL synchronizers instead cannot pass.
meta_logs_check = status=0; \
                  for name in $$(sed 's/\#.*//' $(1) | awk 'NF {print $$1}' | grep -E '$(or $(3),.)'); do \
                    line=$$(grep -h "^META total:" $(2)/$$name.log 2>/dev/null | tail -n 1); \
                    late=$$(echo "$$line" | sed -n 's/.*, \([0-9]*\) delivered one edge late$$/\1/p'); \
                    if [ -z "$$late" ]; then echo "bench-meta: $$name: no META total line"; status=1; \
                    elif [ "$$late" = 0 ]; then echo "bench-meta: $$name: no change delivered late"; status=1; \
                    else echo "bench-meta: $$name: $${line\#META total: }"; fi; \
                  done; exit $$status

.PHONY: bench-meta bench-meta-build bench-meta-bad bench-meta-fault meta-model-check

# ----------------------------------------------------------------------------
# Build with the synchronizer models
# ----------------------------------------------------------------------------
bench-meta-build: $(META_RTL_NEED)
	@mkdir -p $(META_BUILD)
	@test -n '$(value bench_build)' || { echo "no bench build command, tools/sim.mk is not included"; exit 1; }
	@for file in $(META_SYNC_RTL); do \
	    grep -q "$$file$$" $(META_RTL_LIST) || { echo "bench-meta: $$file is not in $(META_RTL_LIST)"; exit 1; }; \
	done
	@$(call bench_build,$(META_BUILD)/obj, \
	    tests/bench/models.sv $(META_MODELS) $(META_RTL) $(META_BENCH) tests/bench/ofb_tb_probe.sv, \
	    $(META_BUILD)/build.log,ofb_tb_own) || { tail -n 20 $(META_BUILD)/build.log; echo "bench-meta: build failed"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
bench-meta: bench-meta-build
	@verdict=0; \
	python3 tests/bench/run_own.py --bench $(META_BUILD)/obj/bench --runs $(META_RUNS) \
	    --logs $(META_BUILD)/runs --jobs $(META_JOBS) --seed-word '$(bench_seed_word)' --period-ns $(CORE_PERIOD_NS) \
	    $(if $(META_MISSES),--misses $(META_MISSES)) $(if $(META_FILTER),--only '$(META_FILTER)') || verdict=1; \
	( $(call meta_logs_check,$(META_RUNS),$(META_BUILD)/runs,$(META_FILTER)) ) || verdict=1; \
	exit $$verdict

# With no change delivered late the run must fail, and the log check too
bench-meta-bad: bench-meta-build
	@mkdir -p $(META_BUILD)/bad
	@printf 'still 120 +test=ahb +meta +meta_seed=1 +meta_percent=0\n' > $(META_BUILD)/bad/runs.txt
	@if python3 tests/bench/run_own.py --bench $(META_BUILD)/obj/bench --runs $(META_BUILD)/bad/runs.txt \
	    --logs $(META_BUILD)/bad/logs --jobs 1 --seed-word '$(bench_seed_word)' --period-ns $(CORE_PERIOD_NS) > $(META_BUILD)/bad/report.txt; then \
	    cat $(META_BUILD)/bad/report.txt; echo "bench-meta-bad: a run with no late change passed"; exit 1; \
	elif ! grep -q "still .* FAIL .*BENCH FAIL meta: no input change was delivered late" $(META_BUILD)/bad/report.txt; then \
	    cat $(META_BUILD)/bad/report.txt; echo "bench-meta-bad: the run failed for another reason"; exit 1; \
	elif ( $(call meta_logs_check,$(META_BUILD)/bad/runs.txt,$(META_BUILD)/bad/logs) ) > /dev/null; then \
	    echo "bench-meta-bad: the log check passed a run with no late change"; exit 1; \
	else echo "bench-meta-bad: the run with no late change fails as expected"; fi

# ----------------------------------------------------------------------------
# A planted fault that only late delivery shows
# ----------------------------------------------------------------------------
# With tests/faults/address_second_edge.patch the register port retires a
# phase captured while the synchronized reset is active at the second reset
# edge that holds it. Where the reset synchronizer delivers hresetn's rise
# one edge late, the first access after the rise is then ended with the
# reset value. These runs must fail first on that access.
META_FAULT      := $(META_BUILD)/fault
META_FAULT_RUNS := ^meta_ahb_reset_(1|2) 
META_FAULT_LINE := STATUS in the first cycle after hresetn got AHB_OKAY 00000000

$(META_FAULT)/files.f: $(RTL_COPY)/files.f tests/faults/address_second_edge.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(RTL_COPY)/rtl $(@D)/
	patch --no-backup-if-mismatch -p1 -d $(@D) < tests/faults/address_second_edge.patch
	sed -e '/^[a-z]/s:^:$(@D)/:' rtl/files.f > $@.new && mv $@.new $@

bench-meta-fault: $(META_FAULT)/files.f
	@test -n '$(value bench_build)' || { echo "no bench build command, tools/sim.mk is not included"; exit 1; }
	@$(call bench_build,$(META_FAULT)/obj, \
	    tests/bench/models.sv $(META_MODELS) $$(grep -v -e '/ofb_sync.sv$$$$' -e '/ofb_reset_sync.sv$$$$' $(META_FAULT)/files.f) \
	    $(META_BENCH) tests/bench/ofb_tb_probe.sv, \
	    $(META_FAULT)/build.log,ofb_tb_own) || { tail -n 20 $(META_FAULT)/build.log; echo "bench-meta-fault: build failed"; exit 1; }
	@grep -E '$(META_FAULT_RUNS)' $(META_RUNS) > $(META_FAULT)/runs.txt || { \
	    echo "bench-meta-fault: no run of $(META_RUNS) matches $(META_FAULT_RUNS)"; exit 1; }
	@rm -rf $(META_FAULT)/runs
	@python3 tests/bench/run_own.py --bench $(META_FAULT)/obj/bench --runs $(META_FAULT)/runs.txt \
	    --logs $(META_FAULT)/runs --jobs $(META_JOBS) --seed-word '$(bench_seed_word)' \
	    --period-ns $(CORE_PERIOD_NS) > $(META_FAULT)/report.txt || true
	@cat $(META_FAULT)/report.txt
	@for name in $$(awk '{print $$1}' $(META_FAULT)/runs.txt); do \
	    first=$$(grep -m 1 '^BENCH FAIL' $(META_FAULT)/runs/$$name.log 2>/dev/null); \
	    grep -Eq "^bench-own: $$name +FAIL +[0-9.]+ s  BENCH FAIL" $(META_FAULT)/report.txt || { \
	        echo "bench-meta-fault: $$name did not fail on a BENCH FAIL line"; exit 1; }; \
	    echo "$$first" | grep -q '$(META_FAULT_LINE)' || { \
	        echo "bench-meta-fault: $$name failed first otherwise than on '$(META_FAULT_LINE)'"; exit 1; }; \
	    echo "bench-meta-fault: $$name: $$first"; \
	done
	@echo "bench-meta-fault: every run fails on the planted fault"

# ----------------------------------------------------------------------------
# Delivery rules of the models
# ----------------------------------------------------------------------------
# The rules must hold at random, at every change late and, with no change
# late, as exactly as the RTL. The same check must fail on a stage two edges
# late, on one that loses a level of over a cycle, and on late changes where
# exactness is asked.
META_CHECK_GOOD := "+meta_seed=1" "+meta_seed=2" "+meta_percent=100" "+meta_percent=0 +exact"
META_CHECK_BAD  := "+bad_chain" "+bad_skip" "+meta_percent=50 +exact"

meta-model-check:
	@mkdir -p $(META_BUILD)/check
	@test -n '$(value bench_build)' || { echo "no bench build command, tools/sim.mk is not included"; exit 1; }
	@$(call bench_build,$(META_BUILD)/check/obj, \
	    tests/bench/models.sv $(META_MODELS) tests/meta/sync_check_tb.sv, \
	    $(META_BUILD)/check/build.log,ofb_meta_check_tb) || { tail -n 20 $(META_BUILD)/check/build.log; echo "meta-model-check: build failed"; exit 1; }
	@status=0; index=0; \
	for words in $(META_CHECK_GOOD); do \
	    index=$$((index + 1)); log=$(META_BUILD)/check/good_$$index.log; \
	    $(META_BUILD)/check/obj/bench $(bench_seed_word)1 $$words > $$log 2>&1; \
	    if grep -q "^META CHECK PASS$$" $$log && ! grep -q "^META CHECK FAIL" $$log; then \
	        echo "meta-model-check: $$words passes: $$(grep '^META CHECK total' $$log)"; \
	    else echo "meta-model-check: $$words FAILS, see $$log"; status=1; fi; \
	done; \
	if ! grep -q "^BENCH FAIL meta: no input change was delivered late" $(META_BUILD)/check/good_4.log; then \
	    echo "meta-model-check: no failure reported with no change late"; status=1; fi; \
	index=0; \
	for words in $(META_CHECK_BAD); do \
	    index=$$((index + 1)); log=$(META_BUILD)/check/bad_$$index.log; \
	    $(META_BUILD)/check/obj/bench $(bench_seed_word)1 $$words > $$log 2>&1; \
	    if grep -q "^META CHECK FAIL" $$log && ! grep -q "^META CHECK PASS$$" $$log; then \
	        echo "meta-model-check: $$words fails as it must: $$(grep -c '^META CHECK FAIL' $$log) lines"; \
	    else echo "meta-model-check: $$words was not caught, see $$log"; status=1; fi; \
	done; exit $$status
