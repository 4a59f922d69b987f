// ============================================================================
// slice_probe.sv  Slice with the frame buffer's inputs brought out
// ============================================================================

module slice_probe (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,

  input  logic         trib_valid,
  input  logic [127:0] trib_data,
  input  logic         trib_sof,
  input  logic         trib_mfs,

  input  logic         rd_valid,
  input  logic [1:0]   rd_count,

  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_load,
  input  logic         cfg_run,
  input  logic         cfg_arm,
  input  logic         cfg_switch,
  input  logic [5:0]   cfg_switch_multiframe,

  output logic         fb_rst_n,
  output logic         fb_block_valid,
  output logic [127:0] fb_block_data,
  output logic         fb_input_valid,
  output logic         fb_ingress_valid,
  output logic         fb_ready,
  output logic         fb_room,
  output logic         fb_inject_write,
  output logic [31:0]  fb_inject_word
);

  // Functional mode
  ofb_slice u_slice (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (),
    .trib_valid            (trib_valid),
    .trib_ready            (),
    .trib_data             (trib_data),
    .trib_sof              (trib_sof),
    .trib_mfs              (trib_mfs),
    .rd_valid              (rd_valid),
    .rd_count              (rd_count),
    .rd_data               (),
    .st_committed          (),
    .st_multiframe         (),
    .st_started            (),
    .st_swapped            (),
    .st_sof_seen           (),
    .st_mfs_seen           (),
    .st_marker_error       (),
    .st_ecc_corrected      (),
    .st_ecc_uncorrectable  (),
    .cfg_valid             (cfg_valid),
    .cfg_addr              (cfg_addr),
    .cfg_data              (cfg_data),
    .cfg_load              (cfg_load),
    .cfg_run               (cfg_run),
    .cfg_arm               (cfg_arm),
    .cfg_switch            (cfg_switch),
    .cfg_switch_multiframe (cfg_switch_multiframe)
  );

  assign fb_rst_n         = u_slice.u_frame_buffer.rst_n;
  assign fb_block_valid   = u_slice.u_frame_buffer.block_valid;
  assign fb_block_data    = u_slice.u_frame_buffer.block_data;
  assign fb_input_valid   = u_slice.u_frame_buffer.input_valid;
  assign fb_ingress_valid = u_slice.u_frame_buffer.ingress_valid;
  assign fb_ready         = u_slice.u_frame_buffer.ready;
  assign fb_room          = u_slice.u_frame_buffer.room;
  assign fb_inject_write  = u_slice.u_frame_buffer.inject_write;
  assign fb_inject_word   = u_slice.u_frame_buffer.inject_word;

endmodule
