# ============================================================================
# copy.mk : bench copy with the register port's reset runs
# ============================================================================
# tb/ stays as it is. The runs of tests/bench/runs_resets.txt take a copy of
# tb/ and model/ with the hunks of eco/bench/register_resets.patch.

BENCH_COPY          := $(BUILD)/bench_copy
BENCH_COPY_PATCH    := eco/bench/register_resets.patch
BENCH_COPY_SOURCES  := $(sort $(wildcard tb/* model/*.py)) $(BENCH_COPY_PATCH)
# The bench's files in the order of compilation
BENCH_COPY_TB       := $(addprefix $(BENCH_COPY)/tb/,ofb_tb_pkg.sv ofb_tb_ahb.sv ofb_tb_trib.sv ofb_tb_model.sv ofb_tb.sv)

RESETS_BUILD        := $(BUILD)/bench_resets
RESETS_RUNS         := tests/bench/runs_resets.txt
RESETS_MISSES       := tests/bench/misses_resets.txt
RESETS_JOBS         ?= $(BENCH_OWN_JOBS)
RESETS_FILTER       ?=

.PHONY: bench-copy bench-copy-always bench-resets bench-resets-build bench-resets-bad
bench-copy-always:

# ----------------------------------------------------------------------------
# Patched copy of the bench
# ----------------------------------------------------------------------------

$(BENCH_COPY)/bench.sum: $(BENCH_COPY_SOURCES) bench-copy-always
	@mkdir -p $(@D); flow/common/stamp.sh $@ "" $(filter-out bench-copy-always,$^)

$(BENCH_COPY)/files.f: $(BENCH_COPY)/bench.sum
	rm -rf $(BENCH_COPY)/tb $(BENCH_COPY)/model
	cp -r tb model $(BENCH_COPY)/
	patch --no-backup-if-mismatch -p1 -d $(BENCH_COPY) < $(BENCH_COPY_PATCH)
	printf '%s\n' $(BENCH_COPY_TB) > $@.new && mv $@.new $@

bench-copy: $(BENCH_COPY)/files.f

# ----------------------------------------------------------------------------
# Own-run bench of the copy
# ----------------------------------------------------------------------------
# The bench build command of tools/sim.mk with the copy's tb/ as its include
# folder in place of the locked one
BENCH_COPY_BUILD_OK := $(findstring -Itb ,$(value bench_build))
$(eval bench_copy_build = $(subst -Itb ,-I$$(BENCH_COPY)/tb ,$(value bench_build)))

# $(call resets_build,BUILD,RTL files.f)
define resets_build
	@mkdir -p $(1)
	@test -n '$(BENCH_COPY_BUILD_OK)' || { echo "bench-resets: no bench build command with -Itb, tools/sim.mk is not included or changed"; exit 1; }
	@$(call bench_copy_build,$(1)/obj, \
	    tests/bench/models.sv $$(cat $(2)) $$(cat $(BENCH_COPY)/files.f) tests/bench/ofb_tb_probe.sv, \
	    $(1)/build.log,ofb_tb_own) || { tail -n 20 $(1)/build.log; echo "bench-resets: build failed"; exit 1; }
endef

bench-resets-build: $(RTL_COPY)/files.f $(BENCH_COPY)/files.f
	$(call resets_build,$(RESETS_BUILD),$(RTL_COPY)/files.f)

bench-resets: bench-resets-build
	python3 tests/bench/run_own.py --bench $(RESETS_BUILD)/obj/bench --runs $(RESETS_RUNS) \
	    --logs $(RESETS_BUILD)/runs --jobs $(RESETS_JOBS) --seed-word '$(bench_seed_word)' \
	    --period-ns $(CORE_PERIOD_NS) --misses $(RESETS_MISSES) $(if $(RESETS_FILTER),--only '$(RESETS_FILTER)')

# ----------------------------------------------------------------------------
# Runs on the planted faults
# ----------------------------------------------------------------------------
# Each fault of tests/faults/ applies to a copy of the configuration's RTL.
# Its runs must fail, each with a line of the fault (an extended regular
# expression) as the first failure of its log and as the runner's reason. A
# run that passes, times out or fails first on another check fails the
# target.
RESETS_BAD := $(BUILD)/bench_resets_bad

# The core reset clears the agent's busy level: pending falls in the reset,
# and a COMMIT written there is taken
RESETS_BAD_RUNS_pending_core_reset := ^pending_core_reset
RESETS_BAD_LINE_pending_core_reset := pending 0 before the port could see the reload clear busy|COMMIT written during the core reset answered wR,

# Only a phase captured before the reset is retired, so a power-up address
# phase is held through hresetn
RESETS_BAD_RUNS_address_power_up   := ^power_up_alone_(commit|map|inject|counter)
RESETS_BAD_LINE_address_power_up   := seen at hclk edge 4, expected hreadyout 1 and hresp 0 from edge 4

$(RESETS_BAD)/%/files.f: $(RTL_COPY)/files.f tests/faults/%.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(RTL_COPY)/rtl $(@D)/
	patch --no-backup-if-mismatch -p1 -d $(@D) < tests/faults/$*.patch
	sed -e '/^[a-z]/s:^:$(@D)/:' rtl/files.f > $@.new && mv $@.new $@

# $(call resets_bad,FAULT)
define resets_bad
	$(call resets_build,$(RESETS_BAD)/$(1),$(RESETS_BAD)/$(1)/files.f)
	@grep -E '$(RESETS_BAD_RUNS_$(1))' $(RESETS_RUNS) > $(RESETS_BAD)/$(1)/runs.txt || { \
	    echo "bench-resets-bad: no run of $(RESETS_RUNS) matches $(RESETS_BAD_RUNS_$(1))"; exit 1; }
	@rm -rf $(RESETS_BAD)/$(1)/runs
	@python3 tests/bench/run_own.py --bench $(RESETS_BAD)/$(1)/obj/bench --runs $(RESETS_BAD)/$(1)/runs.txt \
	    --logs $(RESETS_BAD)/$(1)/runs --jobs $(RESETS_JOBS) --seed-word '$(bench_seed_word)' \
	    --period-ns $(CORE_PERIOD_NS) > $(RESETS_BAD)/$(1)/report.txt || true
	@cat $(RESETS_BAD)/$(1)/report.txt
	@for name in $$(awk '{print $$1}' $(RESETS_BAD)/$(1)/runs.txt); do \
	    log=$(RESETS_BAD)/$(1)/runs/$$name.log; \
	    first=$$(grep -m 1 '^BENCH FAIL' $$log 2>/dev/null); \
	    grep -Eq "^bench-own: $$name +FAIL +[0-9.]+ s  BENCH FAIL" $(RESETS_BAD)/$(1)/report.txt || { \
	        echo "bench-resets-bad: $$name did not fail on a BENCH FAIL line with the fault $(1)"; exit 1; }; \
	    echo "$$first" | grep -Eq '$(RESETS_BAD_LINE_$(1))' || { \
	        echo "bench-resets-bad: $$name failed first otherwise than on '$(RESETS_BAD_LINE_$(1))' with the fault $(1)"; exit 1; }; \
	    echo "bench-resets-bad: $(1): $$name: $$first"; \
	done
endef

bench-resets-bad: $(BENCH_COPY)/files.f $(RESETS_BAD)/pending_core_reset/files.f $(RESETS_BAD)/address_power_up/files.f
	$(call resets_bad,pending_core_reset)
	$(call resets_bad,address_power_up)
	@echo "bench-resets-bad: every run fails on its planted fault with the fault's line"
