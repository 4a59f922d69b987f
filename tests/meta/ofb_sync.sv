// ============================================================================
// ofb_sync.sv : two-flop synchronizer model with late delivery
// ============================================================================

`timescale 1ns/1ps

module ofb_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  import ofb_meta_pkg::*;

  logic [WIDTH-1:0] first_stage;
  track_t           track [WIDTH];
  logic [WIDTH-1:0] seen;
  realtime          last_edge = 0;
  string            path;

  initial begin
    path = $sformatf("%m");
    read_settings();
    instances++;
    for (int i = 0; i < WIDTH; i++) begin
      track[i] = '{default: 0};
      track[i].state = stream_start(path, i);
    end
  end

  // Input changes with their times
  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== seen[i]) note_move(track[i], $realtime);
    seen = d;
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] taken;
    realtime          period;
    period    = $realtime - last_edge;
    last_edge = $realtime;
    for (int i = 0; i < WIDTH; i++) taken[i] = take(track[i], d[i], rst_n === 1'b1, period, path, i);
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      q           <= RESET_VALUE;
    end else begin
      first_stage <= taken;
      q           <= first_stage;
    end
  end

  final begin
    longint changes;
    longint delayed;
    changes = 0;
    delayed = 0;
    for (int i = 0; i < WIDTH; i++) begin
      changes += track[i].changes;
      delayed += track[i].delayed;
    end
    report(path, changes, delayed);
  end

endmodule
