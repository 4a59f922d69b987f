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

.PHONY: formal-mutant formal-mutant-trace formal-slice-inputs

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
