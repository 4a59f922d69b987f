// ============================================================================
// ofb_meta_pkg.sv : late delivery choices of the synchronizer models
// ============================================================================

`timescale 1ns/1ps

package ofb_meta_pkg;

  // --------------------------------------------------------------------------
  // Settings and totals
  // --------------------------------------------------------------------------
  bit          settings_read = 0;
  int unsigned meta_seed     = 1;
  int          meta_percent  = 50;
  bit          meta_trace    = 0;

  longint      total_changes   = 0;
  longint      total_delayed   = 0;
  int          instances       = 0;
  int          instances_done  = 0;

  function automatic void read_settings();
    if (settings_read) return;
    settings_read = 1;
    if (!$value$plusargs("meta_seed=%d", meta_seed)) meta_seed = 1;
    if (!$value$plusargs("meta_percent=%d", meta_percent)) meta_percent = 50;
    meta_trace = $test$plusargs("meta_trace");
    if (meta_percent < 0 || meta_percent > 100) begin
      $display("BENCH FAIL meta: +meta_percent=%0d lies outside 0 to 100", meta_percent);
      meta_percent = 50;
    end
    $display("META synchronizer models: seed %0d, %0d%% of input changes delivered one edge late",
             meta_seed, meta_percent);
  endfunction

  // --------------------------------------------------------------------------
  // Random choices
  // --------------------------------------------------------------------------
  function automatic logic [63:0] mix(logic [63:0] x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Each instance and bit has its own stream, from the seed and the path
  function automatic logic [63:0] stream_start(string path, int index);
    logic [63:0] h = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < path.len(); i++) h = (h ^ 64'(path[i])) * 64'h0000_0100_0000_01B3;
    h = mix(h ^ {32'(meta_seed), 32'(index)});
    return (h == 0) ? 64'h1 : h;
  endfunction

  function automatic bit draw_late(inout logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return ((state * 64'h2545_F491_4F6C_DD1D) >> 33) % 100 < 64'(meta_percent);
  endfunction

  // --------------------------------------------------------------------------
  // First stage of one synchronizer bit
  // --------------------------------------------------------------------------
  // The bit keeps the input level that it saw at the last edge and the times
  // at which that level began and ended. A change since the last edge is
  // taken at this edge or, chosen at random, one edge later: the first stage
  // then shows the previous level for one more edge.
  typedef struct {
    bit          primed;
    logic        sampled;
    bit          held;
    bit          moved;
    realtime     began;
    realtime     left;
    realtime     last_move;
    logic [63:0] state;
    longint      changes;
    longint      delayed;
  } track_t;

  function automatic void note_move(ref track_t t, input realtime now);
    if (!t.moved) t.left = now;
    t.moved = 1;
    t.last_move = now;
  endfunction

  // Returns the level that the first stage takes at this edge. With active
  // low the stage is in reset, so nothing is delivered and nothing is held.
  function automatic logic take(ref track_t t, input logic level, input bit active,
                                input realtime period, input string path, input int index);
    logic taken = level;
    if (!t.primed) begin
      t.primed = 1;
    end else if (level !== t.sampled && active) begin
      bit late;

      // A level already held back at the last edge and gone by this one
      // would be lost. A real flop can miss it only if it lasted under one
      // cycle, so a longer one is shown now, one edge late.
      if (t.held && t.left - t.began >= period) late = 1;
      else late = draw_late(t.state);
      t.changes++;
      total_changes++;
      if (late) begin
        taken = t.sampled;
        t.delayed++;
        total_delayed++;
        if (meta_trace) $display("META %.3f ns: %s[%0d] takes %b one edge late", $realtime, path, index, level);
      end
      t.held = late;
    end else begin
      t.held = 0;
    end
    if (t.moved) t.began = t.last_move;
    t.moved = 0;
    t.sampled = level;
    return taken;
  endfunction

  // --------------------------------------------------------------------------
  // Report at the end of the run
  // --------------------------------------------------------------------------
  // The last instance to report checks that the models delayed any change,
  // so that a run in which they were inactive cannot pass.
  function automatic void report(string path, longint changes, longint delayed);
    $display("META %s: %0d input changes, %0d delivered one edge late", path, changes, delayed);
    instances_done++;
    if (instances_done != instances) return;
    $display("META total: %0d input changes in %0d synchronizers, %0d delivered one edge late",
             total_changes, instances, total_delayed);
    if (total_delayed == 0) $display("BENCH FAIL meta: no input change was delivered late");
  endfunction

endpackage
