// ============================================================================
// slice_inputs.sv  Input rules of the frame buffer inside the slice
// ============================================================================

module slice_inputs (
  input         clk,
  input         rst_n,
  input         test_mode,
  input  [3:0]  scan_in,
  input         trib_valid,
  input [127:0] trib_data,
  input         trib_sof,
  input         trib_mfs,
  input         rd_valid,
  input  [1:0]  rd_count,
  input         cfg_valid,
  input  [3:0]  cfg_addr,
  input  [31:0] cfg_data,
  input         cfg_load,
  input         cfg_run,
  input         cfg_arm,
  input         cfg_switch,
  input  [5:0]  cfg_switch_multiframe
);

  (* gclk *) reg global_clock;

  wire         fb_rst_n;
  wire         fb_block_valid;
  wire [127:0] fb_block_data;
  wire         fb_input_valid;
  wire         fb_ingress_valid;
  wire         fb_ready;
  wire         fb_room;
  wire         fb_inject_write;
  wire [31:0]  fb_inject_word;

  slice_probe u_probe (
    .core_clk              (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .trib_valid            (trib_valid),
    .trib_data             (trib_data),
    .trib_sof              (trib_sof),
    .trib_mfs              (trib_mfs),
    .rd_valid              (rd_valid),
    .rd_count              (rd_count),
    .cfg_valid             (cfg_valid),
    .cfg_addr              (cfg_addr),
    .cfg_data              (cfg_data),
    .cfg_load              (cfg_load),
    .cfg_run               (cfg_run),
    .cfg_arm               (cfg_arm),
    .cfg_switch            (cfg_switch),
    .cfg_switch_multiframe (cfg_switch_multiframe),
    .fb_rst_n              (fb_rst_n),
    .fb_block_valid        (fb_block_valid),
    .fb_block_data         (fb_block_data),
    .fb_input_valid        (fb_input_valid),
    .fb_ingress_valid      (fb_ingress_valid),
    .fb_ready              (fb_ready),
    .fb_room               (fb_room),
    .fb_inject_write       (fb_inject_write),
    .fb_inject_word        (fb_inject_word)
  );

  wire [164:0] held = {fb_rst_n, fb_block_valid, fb_block_data, fb_input_valid, fb_ingress_valid,
                       fb_ready, fb_inject_write, fb_inject_word};

  // The state is arbitrary at the start, so the first two steps are skipped
  reg [1:0] age = 2'd0;

  always @(posedge global_clock) begin
    if (age != 2'd3) age <= age + 2'd1;
  end

  always @(posedge global_clock) begin : rules
    reg rose;
    rose = !$past(clk) && clk;
    if (age >= 2'd2) begin
      if (!rose) assert (held == $past(held));
`ifndef SKIP_STAGE
      if (rose) begin
        assert (!fb_ready         || ($past(fb_rst_n) && $past(fb_room)));
        assert (!fb_input_valid   || ($past(fb_rst_n) && $past(fb_ready)));
        assert (!fb_ingress_valid || ($past(fb_rst_n) && $past(fb_input_valid)));
        assert (!fb_block_valid   || ($past(fb_rst_n) && $past(fb_ingress_valid)));
      end
`else
      // Wrong on purpose: a block skipping the ingress stage
      if (rose) assert (!fb_block_valid || ($past(fb_rst_n) && $past(fb_input_valid)));
`endif
    end
  end

endmodule
