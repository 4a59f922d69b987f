# ============================================================================
# bench.mk : bench copy and own runs of metal revision 1
# ============================================================================
# The locked bench, the reference model and the base's own-run files stay
# as they are. The revision's bench is a copy of them with the hunks of
# eco/metal/revision1_bench.patch.

METAL_BENCH          := $(METAL_BUILD)/bench
METAL_BENCH_PATCH    := eco/metal/revision1_bench.patch
METAL_BENCH_OWN_FILES := tests/bench/models.sv tests/bench/ofb_tb_probe.sv tests/bench/run_own.py \
                         tests/bench/runs.txt tests/bench/runs_fast.txt tests/bench/misses_fast.txt \
                         $(wildcard tests/bench/runs_metal.txt tests/bench/misses_metal.txt)
METAL_BENCH_SOURCES  := $(sort $(wildcard tb/* model/*.py)) $(METAL_BENCH_OWN_FILES)
# The bench's files in the order of compilation, as designs/ofb_top_spare_metal.json lists them
METAL_BENCH_TB       := $(addprefix $(METAL_BENCH)/tb/,ofb_tb_pkg.sv ofb_tb_ahb.sv ofb_tb_trib.sv ofb_tb_model.sv ofb_tb.sv)

METAL_OWN_BUILD      := $(METAL_BUILD)/bench_own
METAL_OWN_JOBS       ?= $(BENCH_OWN_JOBS)
METAL_OWN_FILTER     ?=
# The base's own runs and misses at the grade's period, from the copy, and
# the revision's own runs
METAL_OWN_RUNS       := $(METAL_BENCH)/tests/bench/runs.txt $(METAL_BENCH)/tests/bench/runs_fast.txt \
                        $(METAL_BENCH)/tests/bench/runs_metal.txt
METAL_OWN_MISSES     := $(METAL_BENCH)/tests/bench/misses_fast.txt \
                        $(if $(wildcard tests/bench/misses_metal.txt),$(METAL_BENCH)/tests/bench/misses_metal.txt)

# A planted fault of the revision's RTL for metal-bench-own-bad: the INJECT
# held by a broadcast is written one cycle late
METAL_FAULT_PATCH    := tests/faults/metal_inject_late.patch
METAL_FAULT_RTL      := $(METAL_BUILD)/fault_rtl

.PHONY: metal-bench-copy metal-bench-own metal-bench-own-build metal-bench-own-bad

# ----------------------------------------------------------------------------
# Patched copy of the bench and the model
# ----------------------------------------------------------------------------

$(METAL_BENCH)/bench.sum: $(METAL_BENCH_SOURCES) $(METAL_BENCH_PATCH) metal-always
	@mkdir -p $(@D); flow/common/stamp.sh $@ "" $(filter-out metal-always,$^)

$(METAL_BENCH)/files.f: $(METAL_BENCH)/bench.sum
	rm -rf $(METAL_BENCH)/tb $(METAL_BENCH)/model $(METAL_BENCH)/tests
	mkdir -p $(METAL_BENCH)/tests/bench
	cp -r tb model $(METAL_BENCH)/
	cp $(METAL_BENCH_OWN_FILES) $(METAL_BENCH)/tests/bench/
	patch --no-backup-if-mismatch -p1 -d $(METAL_BENCH) < $(METAL_BENCH_PATCH)
	printf '%s\n' $(METAL_BENCH_TB) > $@.new && mv $@.new $@

metal-bench-copy: $(METAL_BENCH)/files.f

# ----------------------------------------------------------------------------
# Own-run bench of the revision
# ----------------------------------------------------------------------------
# The bench build command of tools/sim.mk with the copy's tb/ as its include
# folder in place of the locked one
METAL_BENCH_BUILD_OK := $(findstring -Itb ,$(value bench_build))
$(eval metal_bench_build = $(subst -Itb ,-I$$(METAL_BENCH)/tb ,$(value bench_build)))

# $(call metal_own_build,BUILD,RTL files.f)
define metal_own_build
	@mkdir -p $(1)
	@test -n '$(METAL_BENCH_BUILD_OK)' || { echo "metal-bench: no bench build command with -Itb, tools/sim.mk is not included or changed"; exit 1; }
	@$(call metal_bench_build,$(1)/obj, \
	    $(METAL_BENCH)/tests/bench/models.sv $$(cat $(2)) $$(cat $(METAL_BENCH)/files.f) \
	    $(METAL_BENCH)/tests/bench/ofb_tb_probe.sv, \
	    $(1)/build.log,ofb_tb_own) || { tail -n 20 $(1)/build.log; echo "metal-bench: build failed"; exit 1; }
endef

metal-bench-own-build: $(METAL_RTL_COPY)/files.f $(METAL_BENCH)/files.f
	$(call metal_own_build,$(METAL_OWN_BUILD),$(METAL_RTL_COPY)/files.f)

metal-bench-own: metal-bench-own-build
	cd $(METAL_BENCH) && python3 tests/bench/test_model_metal.py
	python3 $(METAL_BENCH)/tests/bench/run_own.py --bench $(METAL_OWN_BUILD)/obj/bench \
	    $(addprefix --runs ,$(METAL_OWN_RUNS)) $(if $(strip $(METAL_OWN_MISSES)),--misses $(METAL_OWN_BUILD)/misses.txt) \
	    --logs $(METAL_OWN_BUILD)/runs --jobs $(METAL_OWN_JOBS) --seed-word '$(bench_seed_word)' \
	    --period-ns $(CORE_PERIOD_NS) $(if $(METAL_OWN_FILTER),--only '$(METAL_OWN_FILTER)')

# One list of misses for the runner, rewritten with the copy
metal-bench-own-build: $(METAL_OWN_BUILD)/misses.txt
$(METAL_OWN_BUILD)/misses.txt: $(METAL_BENCH)/files.f
	@mkdir -p $(@D)
	cat $(METAL_OWN_MISSES) > $@

# ----------------------------------------------------------------------------
# The revision's runs on bad inputs
# ----------------------------------------------------------------------------
# Each run of tests/bench/runs_metal.txt must fail on the base RTL copy
# (ID 0x0FB1_0008, bit 27 ignored), with the ID's failure and, in the runs
# of bit 27, the failure that shows the flip or the word reaching one slice.
# The reload run must also fail on the revision's RTL with the planted fault,
# on the INJECT held by the broadcast and written after the first cycle.
METAL_BAD          := $(METAL_BUILD)/bench_own_bad
METAL_BAD_ID       := read 0fb10008, expected 0fb10108
METAL_BAD_REASONS  := metal_ecc=INJECT~with~bit~27~to~every~slice:~ECC_CORRECTED \
                      metal_inject_every=inject_every~arm,~bits~26:24~=~0:~ECC_CORRECTED \
                      metal_inject_every_prompt_seed9=with~the~INJECT~of~bit~27~at~core~edge \
                      metal_inject_every_waiting=with~the~INJECT~of~bit~27~at~core~edge \
                      metal_inject_every_reload=with~the~INJECT~of~bit~27~at~core~edge
METAL_BAD_LATE     := held INJECT written at core edge

$(METAL_FAULT_RTL)/files.f: $(METAL_RTL_COPY)/files.f $(METAL_FAULT_PATCH)
	rm -rf $(METAL_FAULT_RTL)
	mkdir -p $(METAL_FAULT_RTL)
	cp -r $(METAL_RTL_COPY)/rtl $(METAL_FAULT_RTL)/
	patch --no-backup-if-mismatch -p1 -d $(METAL_FAULT_RTL) < $(METAL_FAULT_PATCH)
	sed -e '/^[a-z]/s:^:$(METAL_FAULT_RTL)/:' rtl/files.f > $@.new && mv $@.new $@

metal-bench-own-bad: $(RTL_COPY)/files.f $(METAL_FAULT_RTL)/files.f $(METAL_BENCH)/files.f
	$(call metal_own_build,$(METAL_BAD)/base,$(RTL_COPY)/files.f)
	@if python3 $(METAL_BENCH)/tests/bench/run_own.py --bench $(METAL_BAD)/base/obj/bench \
	    --runs $(METAL_BENCH)/tests/bench/runs_metal.txt --logs $(METAL_BAD)/base/runs --jobs $(METAL_OWN_JOBS) \
	    --seed-word '$(bench_seed_word)' --period-ns $(CORE_PERIOD_NS) > $(METAL_BAD)/base/report.txt; then \
	    cat $(METAL_BAD)/base/report.txt; echo "metal-bench-own-bad: the revision's runs pass on the base RTL"; exit 1; fi
	@runs=$$(grep -c '^[a-z]' $(METAL_BENCH)/tests/bench/runs_metal.txt); \
	if [ "$$(grep -c ' FAIL ' $(METAL_BAD)/base/report.txt)" != "$$runs" ]; then \
	    cat $(METAL_BAD)/base/report.txt; echo "metal-bench-own-bad: not all $$runs runs fail on the base RTL"; exit 1; fi
	@for name in $$(sed -n 's/^\([a-z][a-z0-9_]*\) .*/\1/p' $(METAL_BENCH)/tests/bench/runs_metal.txt); do \
	    log=$(METAL_BAD)/base/runs/$$name.log; \
	    grep -q 'BENCH FAIL .*$(METAL_BAD_ID)' $$log || { echo "metal-bench-own-bad: $$name failed on the base RTL without the ID's failure"; exit 1; }; \
	done
	@for pair in $(METAL_BAD_REASONS); do \
	    name=$${pair%%=*}; reason=$$(echo "$${pair#*=}" | tr '~' ' '); \
	    grep -q "BENCH FAIL .*$$reason" $(METAL_BAD)/base/runs/$$name.log || { \
	        grep -m 5 'BENCH FAIL' $(METAL_BAD)/base/runs/$$name.log; \
	        echo "metal-bench-own-bad: $$name failed on the base RTL without '$$reason'"; exit 1; }; \
	    echo "metal-bench-own-bad: $$name fails on the base RTL: ID and '$$reason'"; \
	done
	$(call metal_own_build,$(METAL_BAD)/late,$(METAL_FAULT_RTL)/files.f)
	@printf 'metal_inject_every_reload  120  +test=inject_every_broadcast +broadcast=reload\n' > $(METAL_BAD)/late/runs.txt
	@printf 'metal_inject_every_reload  %s\n' '$(METAL_BAD_LATE)' > $(METAL_BAD)/late/misses.txt
	@if ! python3 $(METAL_BENCH)/tests/bench/run_own.py --bench $(METAL_BAD)/late/obj/bench \
	    --runs $(METAL_BAD)/late/runs.txt --misses $(METAL_BAD)/late/misses.txt --logs $(METAL_BAD)/late/runs --jobs 1 \
	    --seed-word '$(bench_seed_word)' --period-ns $(CORE_PERIOD_NS) > $(METAL_BAD)/late/report.txt; then \
	    cat $(METAL_BAD)/late/report.txt; echo "metal-bench-own-bad: the late INJECT did not fail as listed"; exit 1; fi
	@cat $(METAL_BAD)/late/report.txt
	@echo "metal-bench-own-bad: the revision's runs fail on the base RTL and on the late INJECT as expected"
