# ============================================================================
# sim.mk : simulator commands of the scan and reset checks
# ============================================================================

SIM_VERSION := $(shell poppy --version 2>/dev/null | head -n 1)

ifeq ($(SIM_VERSION),)
$(warning poppy is not on PATH)
endif

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------
# $(call gate_sim,TOP,WORDS,LOG)
# Four states from X, with the cells' specify blocks off
gate_sim = poppy sim -nospecify --top $(1) $(2) > $(3) 2>&1

# ----------------------------------------------------------------------------
# RTL simulation
# ----------------------------------------------------------------------------
# $(call rtl_sim,TOP,WORDS,LOG)
# The RTL sets no time unit, so the testbench's is given to it
rtl_sim = poppy sim --timescale 1ns/1ps --top $(1) $(2) > $(3) 2>&1

# ----------------------------------------------------------------------------
# Compiled bench of the project's own runs
# ----------------------------------------------------------------------------
# $(call bench_build,OBJDIR,FILES,LOG,TOP)
# The options follow the sign-off bench build, so both see the same language
bench_build = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
              -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
              -Itb --Mdir $(1) --top-module $(4) -o bench $(2) > $(3) 2>&1

# Run-time word that seeds the random start values of a compiled bench
bench_seed_word = +verilator+seed+
