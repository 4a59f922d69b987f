# ============================================================================
# formal.mk : formal runs on the frame buffer
# ============================================================================

FORMAL_BUILD     := $(BUILD)/formal
FORMAL_DIR       := tests/formal
FORMAL_SOURCE    := rtl/slice/ofb_frame_buffer.sv
FORMAL_TIMEOUT   ?= 3600

# Mutated gate and input rule, changed only to see the proof fail
FORMAL_ENTRY     ?= 0
FORMAL_HALF      ?= even
FORMAL_ROOM_RULE ?= 1

# Induction depth, and the frames from reset that the base case covers
FORMAL_DEPTH     ?= 4

FORMAL_COMMON    := $(FORMAL_DIR)/formal_cells.sv rtl/common/ofb_clock_gate.sv \
                    rtl/common/ofb_sram_256x128.sv rtl/common/ofb_sram_256x32.sv \
                    rtl/common/ofb_secded_enc.sv rtl/common/ofb_secded_dec.sv \
                    $(FORMAL_SOURCE)
FORMAL_RUN       := $(FORMAL_BUILD)/mutant_$(FORMAL_HALF)$(FORMAL_ENTRY)_room$(FORMAL_ROOM_RULE)

.PHONY: formal-mutant formal-mutant-trace formal-mutant-odd formal-mutant-odd-trace formal-mutant-odd-window \
        formal-slice-inputs

# ----------------------------------------------------------------------------
# Mutated copies of the frame buffer
# ----------------------------------------------------------------------------
$(FORMAL_BUILD)/src/ofb_frame_buffer_odd.sv: $(FORMAL_SOURCE) $(FORMAL_DIR)/invert_gate_clock.py
	@mkdir -p $(@D)
	python3 $(FORMAL_DIR)/invert_gate_clock.py $< $@ --module ofb_frame_buffer_mutant --entry 0 --half odd

$(FORMAL_RUN)/ofb_frame_buffer_mutant.sv: $(FORMAL_SOURCE) $(FORMAL_DIR)/invert_gate_clock.py
	@mkdir -p $(@D)
	python3 $(FORMAL_DIR)/invert_gate_clock.py $< $@ --module ofb_frame_buffer_mutant \
	    --entry $(FORMAL_ENTRY) --half $(FORMAL_HALF)

# ----------------------------------------------------------------------------
# Proof by induction on both clock edges
# ----------------------------------------------------------------------------
formal-mutant: $(FORMAL_RUN)/ofb_frame_buffer_mutant.sv
	@cd $(FORMAL_RUN) && rm -f mutant.aig base.log step.log && \
	timeout $(FORMAL_TIMEOUT) yosys -q -l model.log -p "read_slang -G STRENGTHEN=1 \
	    -G ROOM_RULE=$(FORMAL_ROOM_RULE) --top mutant_check $(ROOT)/$(FORMAL_DIR)/mutant_check.sv \
	    ofb_frame_buffer_mutant.sv $(addprefix $(ROOT)/,$(FORMAL_COMMON)); \
	    script $(ROOT)/$(FORMAL_DIR)/mutant_model.ys" > model.out 2>&1 || { echo "FORMAL model: failed"; exit 1; }
	@cd $(FORMAL_RUN) && start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) yosys-abc -c "read_aiger mutant.aig; fold; strash; orpos; \
	    bmc3 -F $(FORMAL_DEPTH) -v" > base.log 2>&1; base=$$?; \
	timeout $(FORMAL_TIMEOUT) yosys-abc -c "read_aiger mutant.aig; fold; strash; orpos; \
	    ind -F $(FORMAL_DEPTH) -v" > step.log 2>&1; step=$$?; \
	echo "FORMAL time: $$(( $$(date +%s) - start )) s"; \
	grep -h "No output asserted\|was asserted" base.log; grep -h "^Networks are" step.log; \
	test $$base -eq 0 -a $$step -eq 0 || { echo "FORMAL result: error (exit $$base, $$step)"; exit 1; }; \
	grep -q "^No output asserted in $(FORMAL_DEPTH) frames" base.log || { echo "FORMAL result: base case failed"; exit 1; }; \
	grep -q "^Networks are equivalent" step.log || { echo "FORMAL result: induction step not proved"; exit 1; }; \
	echo "FORMAL result: proved"

# ----------------------------------------------------------------------------
# Counterexample with the odd gate of entry 0 mutated
# ----------------------------------------------------------------------------
formal-mutant-trace: $(FORMAL_BUILD)/src/ofb_frame_buffer_odd.sv
	@cd $(FORMAL_DIR) && timeout $(FORMAL_TIMEOUT) sby -f -d $(ROOT)/$(FORMAL_BUILD)/trace_odd \
	    mutant.sby > $(ROOT)/$(FORMAL_BUILD)/trace_odd.log 2>&1; status=$$?; \
	grep -h "DONE\|failed assertion" $(ROOT)/$(FORMAL_BUILD)/trace_odd.log; \
	test $$status -eq 2 -a -s $(ROOT)/$(FORMAL_BUILD)/trace_odd/engine_0/trace.vcd || \
	    { echo "FORMAL trace: no counterexample (exit $$status)"; exit 1; }; \
	echo "FORMAL trace: odd gate mutant shown"

# ----------------------------------------------------------------------------
# Odd gate of entry 0, proof by induction with a watched SRAM row
# ----------------------------------------------------------------------------

# Read rule, changed only to see the proof fail
FORMAL_READ_RULE ?= 1

FORMAL_ODD_RUN   := $(FORMAL_BUILD)/odd_read$(FORMAL_READ_RULE)_room$(FORMAL_ROOM_RULE)

$(FORMAL_ODD_RUN)/ofb_frame_buffer_mutant.sv: $(FORMAL_SOURCE) $(FORMAL_DIR)/invert_gate_clock.py
	@mkdir -p $(@D)
	python3 $(FORMAL_DIR)/invert_gate_clock.py $< $@ --module ofb_frame_buffer_mutant --entry 0 --half odd

# Base case and induction step run side by side, one core each
formal-mutant-odd: $(FORMAL_ODD_RUN)/ofb_frame_buffer_mutant.sv
	@cd $(FORMAL_ODD_RUN) && rm -f mutant_odd.aig base.log step.log && \
	timeout $(FORMAL_TIMEOUT) yosys -q -l model.log -p "read_slang -G STRENGTHEN=1 \
	    -G ROOM_RULE=$(FORMAL_ROOM_RULE) -G READ_RULE=$(FORMAL_READ_RULE) --top mutant_odd_check \
	    $(ROOT)/$(FORMAL_DIR)/mutant_odd_check.sv ofb_frame_buffer_mutant.sv $(addprefix $(ROOT)/,$(FORMAL_COMMON)); \
	    script $(ROOT)/$(FORMAL_DIR)/mutant_odd_model.ys" > model.out 2>&1 || { echo "FORMAL model: failed"; exit 1; }
	@cd $(FORMAL_ODD_RUN) && start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) yosys-abc -c "read_aiger mutant_odd.aig; fold; strash; orpos; \
	    bmc3 -F $(FORMAL_DEPTH) -v" > base.log 2>&1 & base_pid=$$!; \
	timeout $(FORMAL_TIMEOUT) yosys-abc -c "read_aiger mutant_odd.aig; fold; strash; orpos; \
	    ind -F $(FORMAL_DEPTH) -v" > step.log 2>&1; step=$$?; wait $$base_pid; base=$$?; \
	echo "FORMAL time: $$(( $$(date +%s) - start )) s"; \
	grep -h "No output asserted\|was asserted" base.log; grep -h "^Networks are" step.log; \
	test $$base -eq 0 -a $$step -eq 0 || { echo "FORMAL result: error (exit $$base, $$step)"; exit 1; }; \
	grep -q "^No output asserted in $(FORMAL_DEPTH) frames" base.log || { echo "FORMAL result: base case failed"; exit 1; }; \
	grep -q "^Networks are equivalent" step.log || { echo "FORMAL result: induction step not proved"; exit 1; }; \
	echo "FORMAL result: proved"

# ----------------------------------------------------------------------------
# Odd gate of entry 0 with a read past the commit, must reach the port
# ----------------------------------------------------------------------------
formal-mutant-odd-trace: $(FORMAL_BUILD)/src/ofb_frame_buffer_odd.sv
	@cd $(FORMAL_DIR) && timeout $(FORMAL_TIMEOUT) sby -f -d $(ROOT)/$(FORMAL_BUILD)/trace_odd_read \
	    mutant_odd.sby read_past_commit > $(ROOT)/$(FORMAL_BUILD)/trace_odd_read.log 2>&1; status=$$?; \
	grep -h "DONE\|failed assertion" $(ROOT)/$(FORMAL_BUILD)/trace_odd_read.log; \
	test $$status -eq 2 -a -s $(ROOT)/$(FORMAL_BUILD)/trace_odd_read/engine_0/trace.vcd || \
	    { echo "FORMAL trace: no counterexample (exit $$status)"; exit 1; }; \
	line=$$(grep -n "assert (rd_data\[0\]" mutant_odd_check.sv | cut -d: -f1); \
	grep -q "failed assertion .* at mutant_odd_check.sv:$$line\." $(ROOT)/$(FORMAL_BUILD)/trace_odd_read.log || \
	    { echo "FORMAL trace: counterexample does not reach rd_data"; exit 1; }; \
	echo "FORMAL trace: odd gate mutant shown at rd_data"

# ----------------------------------------------------------------------------
# Odd gate of entry 0, a legal read of the dirty row
# ----------------------------------------------------------------------------
formal-mutant-odd-window: $(FORMAL_BUILD)/src/ofb_frame_buffer_odd.sv
	@cd $(FORMAL_DIR) && timeout $(FORMAL_TIMEOUT) sby -f -d $(ROOT)/$(FORMAL_BUILD)/trace_odd_window \
	    mutant_odd.sby window > $(ROOT)/$(FORMAL_BUILD)/trace_odd_window.log 2>&1; status=$$?; \
	grep -h "DONE\|failed assertion" $(ROOT)/$(FORMAL_BUILD)/trace_odd_window.log; \
	test $$status -eq 2 -a -s $(ROOT)/$(FORMAL_BUILD)/trace_odd_window/engine_0/trace.vcd || \
	    { echo "FORMAL window: no read of the dirty row (exit $$status)"; exit 1; }; \
	line=$$(grep -n "!(|(watch_hit & ~watch_write)))" mutant_odd_check.sv | cut -d: -f1); \
	grep -q "failed assertion .* at mutant_odd_check.sv:$$line\." $(ROOT)/$(FORMAL_BUILD)/trace_odd_window.log || \
	    { echo "FORMAL window: counterexample fails another assertion"; exit 1; }; \
	echo "FORMAL window: dirty row read by a legal request"

# ----------------------------------------------------------------------------
# Input rules of the frame buffer, proved on the whole slice
# ----------------------------------------------------------------------------
FORMAL_SLICE_TASK ?= prove

formal-slice-inputs:
	@mkdir -p $(FORMAL_BUILD)
	@cd $(FORMAL_DIR) && timeout $(FORMAL_TIMEOUT) sby -f -d $(ROOT)/$(FORMAL_BUILD)/slice_$(FORMAL_SLICE_TASK) \
	    slice_inputs.sby $(FORMAL_SLICE_TASK) > $(ROOT)/$(FORMAL_BUILD)/slice_$(FORMAL_SLICE_TASK).log 2>&1; \
	status=$$?; grep -h "summary\|DONE" $(ROOT)/$(FORMAL_BUILD)/slice_$(FORMAL_SLICE_TASK).log; \
	test $$status -eq 0 || { echo "FORMAL slice inputs: not proved (exit $$status)"; exit 1; }; \
	echo "FORMAL slice inputs: proved"
