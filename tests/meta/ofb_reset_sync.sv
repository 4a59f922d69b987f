// ============================================================================
// ofb_reset_sync.sv : reset synchronizer model with late delivery
// ============================================================================

`timescale 1ns/1ps

module ofb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  import ofb_meta_pkg::*;

  logic    first_stage;
  logic    second_stage;
  track_t  track;
  realtime last_edge = 0;
  string   path;

  initial begin
    path = $sformatf("%m");
    read_settings();
    instances++;
    track = '{default: 0};
    track.state = stream_start(path, 0);
  end

  always @(rst_n) note_move(track, $realtime);

  // The pin is sampled as data, with no reset of its own
  always @(posedge clk) begin
    realtime period;
    period    = $realtime - last_edge;
    last_edge = $realtime;
    first_stage  <= take(track, rst_n, 1'b1, period, path, 0);
    second_stage <= first_stage;
  end

  logic normal_mode;

  // Test-mode bypass from the same kit cells as the design
  INVx1_ASAP7_75t_R u_mode (
    .A (test_mode),
    .Y (normal_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (normal_mode),
    .B2 (second_stage),
    .Y  (rst_n_sync)
  );

  final report(path, track.changes, track.delayed);

endmodule
