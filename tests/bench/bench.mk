# ============================================================================
# bench.mk : the bench's own runs, outside the sign-off list
# ============================================================================

BENCH_OWN_BUILD  ?= $(BUILD)/bench_own
BENCH_OWN_JOBS   ?= 4
BENCH_OWN_RUNS   ?= tests/bench/runs.txt
BENCH_OWN_MISSES ?=
BENCH_OWN_FILTER ?=

# The runs take the configuration's copy of the RTL (with the derivative's
# patch under CONFIG=compact, fast and spare). BENCH_RTL_FROM=frozen takes
# rtl/ as it stands.
BENCH_RTL_FROM   ?= release
BENCH_RTL_LIST   := $(if $(filter frozen,$(BENCH_RTL_FROM)),rtl/files.f,$(RTL_COPY)/files.f)
BENCH_RTL_NEED   := $(if $(filter frozen,$(BENCH_RTL_FROM)),,rtl-copy)
BENCH_RTL_FILES   = $$(cat $(BENCH_RTL_LIST))
BENCH_TB_FILES   := tb/ofb_tb_pkg.sv tb/ofb_tb_ahb.sv tb/ofb_tb_trib.sv tb/ofb_tb_model.sv tb/ofb_tb.sv
BENCH_MODELS     := tests/bench/models.sv
BENCH_PROBE      := tests/bench/ofb_tb_probe.sv

.PHONY: bench-own bench-own-build bench-own-bad

# ----------------------------------------------------------------------------
# Build with the internal probe
# ----------------------------------------------------------------------------
bench-own-build: $(BENCH_RTL_NEED)
	@mkdir -p $(BENCH_OWN_BUILD)
	@test -n '$(value bench_build)' || { echo "no bench build command, tools/sim.mk is not included"; exit 1; }
	@$(call bench_build,$(BENCH_OWN_BUILD)/obj, \
	    $(BENCH_MODELS) $(BENCH_RTL_FILES) $(BENCH_TB_FILES) $(BENCH_PROBE), \
	    $(BENCH_OWN_BUILD)/build.log,ofb_tb_own) || { tail -n 20 $(BENCH_OWN_BUILD)/build.log; echo "bench-own: build failed"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
bench-own: bench-own-build
	python3 tests/bench/run_own.py --bench $(BENCH_OWN_BUILD)/obj/bench $(addprefix --runs ,$(BENCH_OWN_RUNS)) \
	    $(if $(BENCH_OWN_MISSES),--misses $(BENCH_OWN_MISSES)) \
	    --logs $(BENCH_OWN_BUILD)/runs --jobs $(BENCH_OWN_JOBS) --seed-word '$(bench_seed_word)' --period-ns $(CORE_PERIOD_NS) \
	    $(if $(BENCH_OWN_FILTER),--only '$(BENCH_OWN_FILTER)')

# The runner must report a run that fails and one that never ends its run
bench-own-bad: bench-own-build
	@mkdir -p $(BENCH_OWN_BUILD)/bad
	@printf 'unknown 60 +test=no_such_run\nslow 1 +test=workload\n' > $(BENCH_OWN_BUILD)/bad/runs.txt
	@if python3 tests/bench/run_own.py --bench $(BENCH_OWN_BUILD)/obj/bench --runs $(BENCH_OWN_BUILD)/bad/runs.txt \
	    --logs $(BENCH_OWN_BUILD)/bad/logs --jobs 2 --seed-word '$(bench_seed_word)' --period-ns $(CORE_PERIOD_NS) > $(BENCH_OWN_BUILD)/bad/report.txt; then \
	    cat $(BENCH_OWN_BUILD)/bad/report.txt; echo "bench-own-bad: failing runs were reported as passing"; exit 1; \
	elif [ "$$(grep -c ' FAIL ' $(BENCH_OWN_BUILD)/bad/report.txt)" != 2 ]; then \
	    cat $(BENCH_OWN_BUILD)/bad/report.txt; echo "bench-own-bad: expected two failing runs"; exit 1; \
	else echo "bench-own-bad: both failing runs fail as expected"; fi
	@printf 'access_after_hreset 60 +test=access_after_hreset\n' > $(BENCH_OWN_BUILD)/bad/passing.txt
	@printf 'access_after_hreset no such failure\n' > $(BENCH_OWN_BUILD)/bad/misses.txt
	@if python3 tests/bench/run_own.py --bench $(BENCH_OWN_BUILD)/obj/bench --runs $(BENCH_OWN_BUILD)/bad/passing.txt \
	    --misses $(BENCH_OWN_BUILD)/bad/misses.txt --logs $(BENCH_OWN_BUILD)/bad/logs --jobs 1 \
	    --seed-word '$(bench_seed_word)' --period-ns $(CORE_PERIOD_NS) > $(BENCH_OWN_BUILD)/bad/listed.txt; then \
	    cat $(BENCH_OWN_BUILD)/bad/listed.txt; echo "bench-own-bad: a listed miss that passes was accepted"; exit 1; \
	elif ! grep -q "listed as a miss but passes" $(BENCH_OWN_BUILD)/bad/listed.txt; then \
	    cat $(BENCH_OWN_BUILD)/bad/listed.txt; echo "bench-own-bad: the listed miss failed for another reason"; exit 1; \
	else echo "bench-own-bad: a listed miss that passes fails as expected"; fi
