// ============================================================================
// sync_check_tb.sv : delivery rules of the synchronizer models
// ============================================================================

`timescale 1ns/1ps

package ofb_meta_check_pkg;
  int errors = 0;
  int late = 0;
  int missed = 0;
endpackage

// ----------------------------------------------------------------------------
// Rule check of one synchronizer bit
// ----------------------------------------------------------------------------
// view is the synchronizer's output, which shows at edge k what its first
// stage took at edge k-2. That level must be the input at edge k-2 or, for
// a change, the input at edge k-3. A level that the input held at one edge
// only and the first stage never showed must have lasted less than one clock
// period. With exact set every change must be taken on time, as by the RTL.
module ofb_meta_rule #(
  parameter logic RESET_VALUE = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic d,
  input logic view,
  input bit   exact,
  input bit   enable
);

  localparam int DEPTH = 5;

  logic    sampled [DEPTH];
  bit      active  [DEPTH];
  realtime began   [DEPTH];
  realtime left    [DEPTH];
  logic    shown   [2];
  realtime level_start = 0;
  realtime period = 1.0;
  realtime last_edge = 0;
  int      edges = 0;
  int      errors = 0;
  int      late = 0;
  int      missed = 0;
  string   path;

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i < DEPTH; i++) left[i] = -1.0;
  end

  // Time of each input change
  always @(d) begin
    if (left[0] < 0.0) left[0] = $realtime;
    level_start = $realtime;
  end

  function automatic void error(string text);
    errors++;
    ofb_meta_check_pkg::errors++;
    if (errors <= 10) $display("META CHECK FAIL %.3f ns: %s: %s", $realtime, path, text);
  endfunction

  always @(posedge clk) begin
    period = $realtime - last_edge;
    last_edge = $realtime;
    for (int i = DEPTH - 1; i > 0; i--) begin
      sampled[i] = sampled[i - 1];
      active[i] = active[i - 1];
      began[i] = began[i - 1];
      left[i] = left[i - 1];
    end
    sampled[0] = d;
    active[0] = rst_n === 1'b1;
    began[0] = level_start;
    left[0] = -1.0;
    shown[1] = shown[0];
    shown[0] = view;
    edges++;

    if (enable && edges > DEPTH) begin
      // Taken on time or one edge late
      if (!active[1] || !active[2]) begin
        if (view !== RESET_VALUE) error($sformatf("output %b in reset, expected %b", view, RESET_VALUE));
      end else if (view !== sampled[2] && (exact || view !== sampled[3])) begin
        error($sformatf("output %b, input %b at its edge and %b one edge before", view, sampled[2], sampled[3]));
      end else if (view !== sampled[2]) begin
        late++;
        ofb_meta_check_pkg::late++;
      end

      // A level held at edge k-3 only, shown at neither k-3 nor k-2
      if (active[1] && active[2] && active[3] && active[4] &&
          sampled[3] !== sampled[4] && sampled[3] !== sampled[2] &&
          shown[0] !== sampled[3] && shown[1] !== sampled[3]) begin
        if (left[3] - began[3] >= period)
          error($sformatf("level %b of %.3f ns never shown", sampled[3], left[3] - began[3]));
        else begin
          missed++;
          ofb_meta_check_pkg::missed++;
        end
      end
    end
  end

  final $display("META CHECK %s: %0d edges, %0d changes late, %0d short levels missed, %0d errors",
                 path, edges, late, missed, errors);

endmodule

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
module ofb_meta_check_tb;

  localparam logic [3:0] RESET_VALUE = 4'b1010;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] d = '0;
  logic [3:0] q;
  logic       pin = 1'b0;
  logic       test_mode = 1'b0;
  logic       pin_sync;
  bit         exact;
  bit         bad_chain;
  bit         bad_skip;
  logic [3:0] chain [4];
  logic [3:0] skip_first;
  logic [3:0] skip_q;
  logic [3:0] earlier [2];
  int unsigned seed = 7;

  always #0.5 clk = ~clk;

  ofb_sync #(
    .WIDTH       (4),
    .RESET_VALUE (RESET_VALUE)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  ofb_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (pin),
    .test_mode  (test_mode),
    .rst_n_sync (pin_sync)
  );

  // A chain that takes every change two edges late, to show the rule fail
  always @(posedge clk) begin
    chain[0] <= rst_n ? d : RESET_VALUE;
    for (int i = 1; i < 4; i++) chain[i] <= rst_n ? chain[i - 1] : RESET_VALUE;
  end

  // A stage that takes every change one edge late but skips a level held at
  // one edge only, however long it lasted, to show the lost level rule fail
  always @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      skip_first[i] <= (d[i] !== earlier[0][i] && earlier[0][i] !== earlier[1][i]) ? d[i] : earlier[0][i];
    earlier[1] <= earlier[0];
    earlier[0] <= d;
    skip_q <= rst_n ? skip_first : RESET_VALUE;
    if (!rst_n) skip_first <= RESET_VALUE;
  end

  initial begin
    exact = $test$plusargs("exact");
    bad_chain = $test$plusargs("bad_chain");
    bad_skip = $test$plusargs("bad_skip");
  end

  for (genvar i = 0; i < 4; i++) begin : g_bit
    ofb_meta_rule #(.RESET_VALUE (RESET_VALUE[i])) u_rule (
      .clk    (clk),
      .rst_n  (rst_n),
      .d      (d[i]),
      .view   (bad_chain ? chain[3][i] : bad_skip ? skip_q[i] : q[i]),
      .exact  (exact),
      .enable (1'b1)
    );
  end

  ofb_meta_rule #(.RESET_VALUE (1'b0)) u_pin_rule (
    .clk    (clk),
    .rst_n  (1'b1),
    .d      (pin),
    .view   (pin_sync),
    .exact  (exact),
    .enable (!test_mode)
  );

  // Inputs never change at a clock edge, so that no sample races them
  task automatic clear_of_edges();
    if (longint'($realtime * 1000.0) % 500 < 3) #0.004;
  endtask

  function automatic int unsigned next_random();
    seed = seed * 1664525 + 1013904223;
    return seed >> 8;
  endfunction

  // Levels from a tenth of a cycle to several cycles, at any phase
  function automatic real hold_time();
    int unsigned r = next_random() % 100;
    if (r < 30) return 0.05 + real'(next_random() % 900) / 1000.0;
    if (r < 40) return 1.0 + real'(next_random() % 200) / 1000.0;
    return 1.0 + real'(next_random() % 6000) / 1000.0;
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_drive
    initial begin
      #(0.3 + 0.1 * i);
      forever begin
        #(hold_time());
        clear_of_edges();
        d[i] = ~d[i];
      end
    end
  end

  initial begin
    #0.21;
    forever begin
      #(hold_time());
      clear_of_edges();
      pin = ~pin;
    end
  end

  // Resets of a few cycles now and then, and one stretch in test mode
  int errors_in_mode = 0;

  initial begin
    #3.3 rst_n = 1'b1;
    repeat (40) begin
      #(40.0 + real'(next_random() % 4000) / 100.0);
      clear_of_edges();
      rst_n = 1'b0;
      #(2.0 + real'(next_random() % 500) / 100.0);
      clear_of_edges();
      rst_n = 1'b1;
    end
    test_mode = 1'b1;
    repeat (200) begin
      @(negedge clk);
      if (pin_sync !== pin) errors_in_mode++;
      #0.2;
      if (pin_sync !== pin) errors_in_mode++;
    end
    test_mode = 1'b0;
    #10.0;

    // Verdict
    if (errors_in_mode != 0)
      $display("META CHECK FAIL: rst_n_sync differs from the pin %0d times in test mode", errors_in_mode);
    if (!exact && ofb_meta_check_pkg::late == 0)
      $display("META CHECK FAIL: no change was taken late");
    $display("META CHECK total: %0d changes late, %0d short levels missed, %0d errors",
             ofb_meta_check_pkg::late, ofb_meta_check_pkg::missed, ofb_meta_check_pkg::errors);
    if (ofb_meta_check_pkg::errors == 0 && errors_in_mode == 0 && (exact || ofb_meta_check_pkg::late > 0))
      $display("META CHECK PASS");
    $finish;
  end

endmodule
