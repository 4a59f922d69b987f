// ============================================================================
// ofb_tb_probe.sv : internal levels of the design for the bench's own runs
// ============================================================================

// Compiled only into the project's own runs, never into the sign-off bench.
// It copies internal levels into the bench package at every falling edge of
// its clock, so a run can place a reset or an access against them.
module ofb_tb_own;

  ofb_tb bench ();
  ofb_tb_probe probe ();

endmodule

module ofb_tb_probe;

  import ofb_tb_pkg::*;

  initial probe_present = 1'b1;

  always @(negedge ofb_tb_own.bench.core_clk) begin
    probe_core_cycle      = ofb_tb_pkg::cycle;
    probe_switch          = ofb_tb_own.bench.dut.u_cfg_agent.cfg_switch;
    probe_broadcast       = |ofb_tb_own.bench.dut.cfg_valid;
    probe_config_addr     = ofb_tb_own.bench.dut.cfg_addr;
    probe_load            = ofb_tb_own.bench.dut.cfg_load;
    probe_run             = ofb_tb_own.bench.dut.u_cfg_agent.cfg_run;
    probe_busy            = ofb_tb_own.bench.dut.u_cfg_agent.commit_busy;
    probe_reload_wanted   = ofb_tb_own.bench.dut.u_cfg_agent.reload_wanted;
    probe_started         = ofb_tb_own.bench.dut.u_cfg_agent.started;
    probe_start_error     = ofb_tb_own.bench.dut.u_cfg_agent.start_error;
    probe_access_ack      = ofb_tb_own.bench.dut.u_cfg_agent.access_ack;
    probe_transfer_ack    = ofb_tb_own.bench.dut.u_cfg_agent.transfer_ack;
    probe_core_in_reset   = ofb_tb_own.bench.dut.u_cfg_agent.core_in_reset;
    probe_sequencer_swapped = ofb_tb_own.bench.dut.sequencer_swapped;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always @(negedge ofb_tb_own.bench.core_clk)
      probe_slice_swapped[s] = ofb_tb_own.bench.dut.g_slice[s].u_slice.st_swapped;
  end

  always @(probe_scan_en) ofb_tb_own.bench.scan_en = probe_scan_en;
  always @(probe_scan_in) ofb_tb_own.bench.scan_in = probe_scan_in;

  always @(negedge ofb_tb_own.bench.hclk) begin
    probe_access_request   = ofb_tb_own.bench.dut.u_ahb_regs.access_request;
    probe_transfer_request = ofb_tb_own.bench.dut.u_ahb_regs.transfer_request;
  end

endmodule
