# ============================================================================
# scan.mk : scan flush and reset X checks
# ============================================================================

SCAN_BUILD         ?= $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(BUILD)/slice/final.v
SCAN_SLICE_CHAINS  ?= $(BUILD)/slice/scan_chains.txt
SCAN_TOP_NETLIST   ?= $(RELEASE_TOP)/final.v
SCAN_TOP_CHAINS    ?= $(BUILD)/top/scan_chains.txt
RESET_RTL_FILES    ?= rtl/files.f

KIT_VERILOG      := $(FLOW_HOME)/platforms/asap7/verilog
KIT_CELL_MODELS  := $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_*.v)
KIT_EMPTY_CELLS  := $(KIT_VERILOG)/stdcell/empty.v
KIT_SRAM_MODELS  := $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram7_256x32.v

# Cells that the RTL instantiates: ICGx1, INVx1 and AO22x1
KIT_RTL_CELLS    := $(addprefix $(KIT_VERILOG)/stdcell/asap7sc7p5t_, \
                    SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)

# $(call scan_require,FILES)
scan_require = for file in $(1); do \
                 test -s $$file || { echo "missing $$file"; exit 1; }; \
               done; \
               test -n "$(KIT_CELL_MODELS)" || { echo "no cell models under $(KIT_VERILOG)"; exit 1; }; \
               test -n '$(value gate_sim)' || { echo "no simulator command, tools/sim.mk is not included"; exit 1; }

.PHONY: scan-flush scan-flush-slice scan-flush-top reset-x-check

scan-flush: scan-flush-slice scan-flush-top

# ----------------------------------------------------------------------------
# Slice netlist, 4 chains
# ----------------------------------------------------------------------------
scan-flush-slice:
	@mkdir -p $(SCAN_BUILD)/slice
	@$(call scan_require,$(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) $(KIT_EMPTY_CELLS) $(KIT_SRAM_MODELS))
	@start=$$(date +%s%N); status=0; \
	python3 flow/common/vt_cell_models.py $(SCAN_BUILD)/slice/vt_cells.v \
	    $(KIT_CELL_MODELS) $(KIT_EMPTY_CELLS) -- $(SCAN_SLICE_NETLIST) || exit 1; \
	python3 flow/common/scan_trace.py --top ofb_slice --chains 4 \
	    --netlist $(SCAN_SLICE_NETLIST) --listing $(SCAN_SLICE_CHAINS) \
	    --expect $(SCAN_BUILD)/slice/expect.hex > $(SCAN_BUILD)/slice/trace.log || status=1; \
	grep -v " ok$$" $(SCAN_BUILD)/slice/trace.log; \
	$(call gate_sim,slice_flush_tb, \
	    +expect=$(SCAN_BUILD)/slice/expect.hex $(KIT_CELL_MODELS) $(KIT_EMPTY_CELLS) \
	    $(SCAN_BUILD)/slice/vt_cells.v $(KIT_SRAM_MODELS) $(SCAN_SLICE_NETLIST) \
	    tests/scan/scan_flush_checker.sv tests/scan/slice_flush_tb.sv, \
	    $(SCAN_BUILD)/slice/flush.log) || status=1; \
	grep "scan_flush:" $(SCAN_BUILD)/slice/flush.log | grep -v " mismatches    0$$"; \
	grep -q "^scan_flush: all 4 chains PASSED" $(SCAN_BUILD)/slice/flush.log || { status=1; grep -q "FAILED" $(SCAN_BUILD)/slice/flush.log || tail -n 5 $(SCAN_BUILD)/slice/flush.log; }; \
	echo "scan-flush-slice: $$(( ($$(date +%s%N) - start) / 1000000 )) ms, $$( [ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Top netlist with the slice netlist, 40 chains
# ----------------------------------------------------------------------------
scan-flush-top:
	@mkdir -p $(SCAN_BUILD)/top
	@$(call scan_require,$(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) $(KIT_EMPTY_CELLS) $(KIT_SRAM_MODELS))
	@start=$$(date +%s%N); status=0; \
	python3 flow/common/vt_cell_models.py $(SCAN_BUILD)/top/vt_cells.v \
	    $(KIT_CELL_MODELS) $(KIT_EMPTY_CELLS) -- $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) || exit 1; \
	python3 flow/common/scan_trace.py --top ofb_top --chains 40 \
	    --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) \
	    --listing $(SCAN_TOP_CHAINS) --block-listing $(SCAN_SLICE_CHAINS) --blocks 8 \
	    --expect $(SCAN_BUILD)/top/expect.hex > $(SCAN_BUILD)/top/trace.log || status=1; \
	grep -v " ok$$" $(SCAN_BUILD)/top/trace.log; \
	$(call gate_sim,top_flush_tb, \
	    +expect=$(SCAN_BUILD)/top/expect.hex $(KIT_CELL_MODELS) $(KIT_EMPTY_CELLS) \
	    $(SCAN_BUILD)/top/vt_cells.v $(KIT_SRAM_MODELS) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) \
	    tests/scan/scan_flush_checker.sv tests/scan/top_flush_tb.sv, \
	    $(SCAN_BUILD)/top/flush.log) || status=1; \
	grep "scan_flush:" $(SCAN_BUILD)/top/flush.log | grep -v " mismatches    0$$"; \
	grep -q "^scan_flush: all 40 chains PASSED" $(SCAN_BUILD)/top/flush.log || { status=1; grep -q "FAILED" $(SCAN_BUILD)/top/flush.log || tail -n 5 $(SCAN_BUILD)/top/flush.log; }; \
	echo "scan-flush-top: $$(( ($$(date +%s%N) - start) / 1000000 )) ms, $$( [ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Reset from all-X on the RTL
# ----------------------------------------------------------------------------
reset-x-check:
	@mkdir -p $(SCAN_BUILD)/reset
	@$(call scan_require,$(RESET_RTL_FILES) $(KIT_RTL_CELLS) $(KIT_SRAM_MODELS))
	@start=$$(date +%s%N); status=0; \
	$(call rtl_sim,reset_x_tb, \
	    -f $(RESET_RTL_FILES) $(KIT_RTL_CELLS) $(KIT_SRAM_MODELS) tests/scan/reset_x_tb.sv, \
	    $(SCAN_BUILD)/reset/reset.log) || status=1; \
	grep "reset_x:" $(SCAN_BUILD)/reset/reset.log; \
	grep -q "^reset_x: every control output known after reset, PASSED" $(SCAN_BUILD)/reset/reset.log || { status=1; grep -q "FAILED" $(SCAN_BUILD)/reset/reset.log || tail -n 5 $(SCAN_BUILD)/reset/reset.log; }; \
	echo "reset-x-check: $$(( ($$(date +%s%N) - start) / 1000000 )) ms, $$( [ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
