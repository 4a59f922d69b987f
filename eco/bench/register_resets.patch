Register port resets: two own runs for a copy of tb/ (patch -p1 -d COPY,
tests/bench/copy.mk). tb/ itself stays as it is.

- tb/ofb_tb_ahb.sv: a bus with the port alone on it (hready is hreadyout at
  every edge); a back-to-back stream of reads with one posted write, logged
  with the answer at every data-phase edge
- tb/ofb_tb_register_resets.svh: runs pending_core_reset and power_up_alone
- tb/ofb_tb.sv: includes the runs and starts them from +test
- tb/README: section 5.5 with both runs and their checks

diff -ruN a/tb/README b/tb/README
--- a/tb/README
+++ b/tb/README
@@ -27,7 +27,8 @@
 ``ofb_tb_*.svh``        runs of the project's own, included by ``ofb_tb.sv``:
                         resets across a switch, the register port against a
                         broadcast and after ``hresetn``, status crossing and
-                        test ports
+                        test ports, the register port across a core reset and
+                        from power-up
 ======================  ==========================================================
 
 The AHB master waits for every response unless ``drop_at_reset`` is set. With
@@ -425,6 +426,78 @@
 ``test_mode`` low, every slice at full rate, the line restarted from the
 committed copy and the register file reset.
 
+5.5 Register port across a core reset and from power-up
+-------------------------------------------------------
+
+The runs below are own runs of the bench copy that ``eco/bench/register_resets.patch``
+makes, listed in ``tests/bench/runs_resets.txt`` (``make bench-resets``).
+pending_core_reset needs the probe, which places the reset and gives the core
+edges at which the reset status, the reload's acknowledge and the busy level
+change. Every outcome is judged at the port, and the busy level only after
+that. power_up_alone loads the register port's flops
+before the first ``hclk`` edge and needs no probe.
+
+==================================================  ===========================================================
+Run                                                 Checks
+==================================================  ===========================================================
+``+test=pending_core_reset +commit_after=N``        a commit of new staging words, pending 1 in every STATUS
+                                                    read from its accept, STATUS 0x0000_FF05 once the switch is
+                                                    named; the staging registers written again, then
+                                                    ``core_rst_n`` low for 64 core cycles, from M ``hclk``
+                                                    cycles into a stream of back-to-back STATUS reads
+                                                    (``+reset_after=M``, default 6), with one COMMIT posted
+                                                    after core edge N of the reset (default 32); an odd M
+                                                    places the reads at the even edges after the reload's
+                                                    end; pending 1 in every read up to the
+                                                    third ``hclk`` edge after the core edge that ends the
+                                                    reload broadcast (the rise of the reload's acknowledge),
+                                                    0 from the fourth, with reads at both sides of that bound;
+                                                    every other bit by the crossing rule of the interface,
+                                                    section 5.2, so 0x0000_0003 from the fourth edge after the
+                                                    reset status rises to the second after it falls; the COMMIT
+                                                    answered ERROR in two cycles after one wait state; the busy
+                                                    level cleared at the end of the reload broadcast; after the
+                                                    restart COMMITTED_MAP of the commit, the second staging
+                                                    words in MAP, SWITCH as named, and the line with the
+                                                    committed map
+``+test=power_up_alone +power_up=KIND``             ``hready`` tied to ``hreadyout``; the capture flops loaded
+                                                    with an address phase of KIND (commit, map, inject,
+                                                    counter, map_read) captured with the pin low, ``hwdata``
+                                                    0x8000_0005, the hclk reset synchronizer with 1s, the
+                                                    port's other state flops and its registers from ``+seed``,
+                                                    each register away from its reset value; both resets at
+                                                    their minimum from power-up and IDLE for 24 cycles after
+                                                    ``hresetn`` rises; the power-up phase answered OKAY by the
+                                                    fourth ``hclk`` edge with no ERROR cycle before, a read
+                                                    (counter, map_read) with the register's reset value;
+                                                    ``hreadyout`` 1 and ``hresp`` 0 at every ``hclk`` edge from
+                                                    the fourth to the end of the IDLE cycles; pending 0, MAP and
+                                                    COMMITTED_MAP 0x000F_FFFF, OH_SM, OH_OTU and SWITCH 0, ECC
+                                                    counts 0 after the line has run three frames; the first
+                                                    COMMIT of software answered OKAY and followed to its switch
+``+test=power_up_alone +power_up=random +seed=S``   as above, with the capture flops, the port's state flops and
+                                                    the hclk reset synchronizer random from the seed; the answer
+                                                    to the power-up phase judged from the fourth edge only
+``+test=power_up_alone +power_up=KIND +first=1``    as above up to the rise, then a COMMIT captured at the first
+                                                    edge after it, answered OKAY at the sixth; pending 0 once
+                                                    the line runs, COMMITTED_MAP 0x000F_FFFF
+==================================================  ===========================================================
+
+The simulation has no setup window, so pending_core_reset requires pending 0
+in a read at the fourth edge after the reload's end. With ``+meta`` that read
+may show either level.
+
+power_up_alone_map_read fails and is listed in ``tests/bench/misses_resets.txt``.
+The port retires the power-up read at the first reset edge, where ``hrdata``
+loads the register's power-up value, while the interface, section 4.2, gives
+the reset value. No master takes that data, because the phase comes from no
+master.
+
+The core reset clears every count before the port could make a counter read,
+so a count cleared by a power-up access cannot be told from one never counted.
+A power-up counter read or INJECT that reaches the port's decision while the
+core is in reset ends with ERROR, which the ``hresp`` check sees.
+
 6 Metastability run
 ====================
 
diff -ruN a/tb/ofb_tb.sv b/tb/ofb_tb.sv
--- a/tb/ofb_tb.sv
+++ b/tb/ofb_tb.sv
@@ -2707,6 +2707,7 @@
   `include "ofb_tb_switch_reset.svh"
   `include "ofb_tb_access.svh"
   `include "ofb_tb_ports.svh"
+  `include "ofb_tb_register_resets.svh"
 
   // --------------------------------------------------------------------------
   // Run
@@ -2736,6 +2737,8 @@
       "access_after_hreset": begin watchdog_cycles = 2_000_000; test_access_after_hreset(); end
       "status_cross":       begin watchdog_cycles = 2_000_000; test_status_cross(); end
       "test_ports":         begin watchdog_cycles = 400_000; test_test_ports(); end
+      "pending_core_reset": begin watchdog_cycles = 400_000; test_pending_core_reset(); end
+      "power_up_alone":     begin watchdog_cycles = 400_000; test_power_up_alone(); end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(32);
diff -ruN a/tb/ofb_tb_ahb.sv b/tb/ofb_tb_ahb.sv
--- a/tb/ofb_tb_ahb.sv
+++ b/tb/ofb_tb_ahb.sv
@@ -34,9 +34,12 @@
   endfunction
 
   // One slave on the bus: outside this slave's data phase the bus drives
-  // hready high, as it does after another slave's transfer.
+  // hready high, as it does after another slave's transfer. With alone set
+  // the bus is point to point, and hready is the slave's own hreadyout at
+  // every edge.
   bit data_phase = 0;
-  assign hready = data_phase ? hreadyout : 1'b1;
+  bit alone = 0;
+  assign hready = (data_phase || alone) ? hreadyout : 1'b1;
 
   int transfers = 0;
   bit trace = 0;
@@ -264,6 +267,93 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Back-to-back stream
+  // --------------------------------------------------------------------------
+  // Reads of one address, each address phase in the data phase before it,
+  // until stream_stop is set. A write posted with stream_post takes the next
+  // address phase, and an ERROR response does not end the stream. Each
+  // transfer is logged with the time at which its data phase opened and the
+  // slave's answer at every data-phase edge: w wait, R ready, e and E the
+  // first and second cycle of ERROR.
+  bit          stream_stop = 0;
+  bit          stream_post = 0;
+  logic [11:0] stream_post_addr;
+  logic [31:0] stream_post_data;
+  bit          stream_write [$];
+  logic [11:0] stream_addr [$];
+  realtime     stream_open [$];
+  logic [31:0] stream_rdata [$];
+  string       stream_shape [$];
+
+  task automatic stream(input logic [11:0] read_addr);
+    bit          write;
+    logic [11:0] addr;
+    logic [31:0] wdata;
+    bit          next_write = 0;
+    logic [11:0] next_addr = read_addr;
+    logic [31:0] next_wdata = '0;
+    bit          more = 1;
+    string       shape;
+    int          waits;
+
+    stream_write.delete();
+    stream_addr.delete();
+    stream_open.delete();
+    stream_rdata.delete();
+    stream_shape.delete();
+    @(negedge hclk);
+    data_phase = 0;
+    if (stream_post) begin
+      next_write = 1;
+      next_addr = stream_post_addr;
+      next_wdata = stream_post_data;
+      stream_post = 0;
+    end
+    address_phase(next_write, next_addr, 3'd2);
+    @(negedge hclk);
+
+    while (more) begin
+      write = next_write;
+      addr = next_addr;
+      wdata = next_wdata;
+      data_phase = 1;
+      hwdata = write ? wdata : 32'(prng_next());
+      more = !stream_stop;
+      if (more) begin
+        next_write = stream_post;
+        next_addr = stream_post ? stream_post_addr : read_addr;
+        next_wdata = stream_post ? stream_post_data : '0;
+        stream_post = 0;
+        address_phase(next_write, next_addr, 3'd2);
+      end else go_idle();
+      stream_write.push_back(write);
+      stream_addr.push_back(addr);
+      stream_open.push_back($realtime);
+
+      shape = "";
+      waits = 0;
+      forever begin
+        if (hreadyout === 1'b1) shape = {shape, (hresp === 1'b1) ? "E" : "R"};
+        else shape = {shape, (hresp === 1'b1) ? "e" : "w"};
+        if (hreadyout === 1'b1) break;
+        waits++;
+        if (waits > WAIT_LIMIT) begin
+          fail($sformatf("AHB stream 0x%03h: hreadyout low for %0d cycles", addr, waits));
+          data_phase = 0;
+          go_idle();
+          return;
+        end
+        @(negedge hclk);
+      end
+      stream_rdata.push_back(hrdata);
+      stream_shape.push_back(shape);
+      transfers++;
+      @(negedge hclk);
+    end
+    data_phase = 0;
+  endtask
+
+  // --------------------------------------------------------------------------
   // Idle and busy transfers
   // --------------------------------------------------------------------------
   // An IDLE or BUSY transfer with the slave selected gets a zero wait OKAY.
diff -ruN a/tb/ofb_tb_register_resets.svh b/tb/ofb_tb_register_resets.svh
--- a/tb/ofb_tb_register_resets.svh
+++ b/tb/ofb_tb_register_resets.svh
@@ -0,0 +1,593 @@
+// ============================================================================
+// ofb_tb_register_resets.svh : register port across core reset and power-up
+// ============================================================================
+
+  // --------------------------------------------------------------------------
+  // Crossing edges
+  // --------------------------------------------------------------------------
+  // Rising hclk edges after the time from, up to and including at, which is
+  // an hclk edge. An edge at the same time as from does not count, because
+  // a flop on hclk samples the level from before a core edge at that time.
+  function automatic int hclk_edges_after(realtime from, realtime at);
+    longint span = longint'($rtoi((at - from) * 1000.0 + 0.5));
+    longint period = longint'($rtoi(hclk_period * 1000.0 + 0.5));
+    if (from < 0.0 || span <= 0) return 0;
+    return int'((span + period - 1) / period);
+  endfunction
+
+  // A level that the core changes is shown by a read whose first data-phase
+  // edge is the third hclk edge after the change, and from the fourth on also
+  // with a core edge in the setup window (Kakamega-OFB interfaces, section
+  // 5.2). The result is the old level, the new one, or -1 for either.
+  function automatic int crossed(int edges, int old_level, int new_level);
+    if (edges <= 2) return old_level;
+    if (edges >= 4) return new_level;
+    return (old_level == new_level) ? new_level : -1;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // pending_core_reset: a core reset while a switch is named
+  // --------------------------------------------------------------------------
+  // +commit_after=N posts the COMMIT for the address phase that follows the
+  // N-th core edge of the reset (default 32 of the 64). +reset_after=M drops
+  // core_rst_n M hclk cycles into the stream (default 6). An odd M moves the
+  // reads from the odd to the even hclk edges after the reload's end.
+
+  // First hclk edge after the end of the reload broadcast at which a STATUS
+  // read shows pending 0 (Kakamega-OFB interfaces, section 5.3). The
+  // simulator's flops have no setup window, so a read at this edge must show
+  // 0. Only the +meta synchronizer models may move it to the next edge.
+  localparam int PENDING_FALL_EDGE = 4;
+
+  localparam logic [31:0] STATUS_NAMED    = 32'h0000_FF05;
+  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0003;
+
+  realtime reset_rise_at = -1.0;
+  realtime reset_fall_at = -1.0;
+  realtime reload_end_at = -1.0;
+  realtime busy_fall_at  = -1.0;
+
+  // Core edges of the reset status, of the end of the reload broadcast and
+  // of the busy level's fall, from the probe, at the rising core edge before
+  // each sample. The reload ends its broadcast at the first rise of the
+  // transfer acknowledge after the reset, and clears busy at that edge.
+  task automatic watch_core_levels();
+    fork
+      forever begin
+        logic in_reset;
+        logic ack;
+        logic busy;
+        in_reset = probe_core_in_reset;
+        ack = probe_transfer_ack;
+        busy = probe_busy;
+        probe_sample();
+        if (probe_core_in_reset === 1'b1 && in_reset !== 1'b1 && reset_rise_at < 0.0)
+          reset_rise_at = core_rise_time;
+        if (probe_core_in_reset === 1'b0 && in_reset === 1'b1 && reset_rise_at >= 0.0 && reset_fall_at < 0.0)
+          reset_fall_at = core_rise_time;
+        if (probe_transfer_ack === 1'b1 && ack === 1'b0 && reset_fall_at >= 0.0 && reload_end_at < 0.0)
+          reload_end_at = core_rise_time;
+        if (probe_busy === 1'b0 && busy === 1'b1 && reset_fall_at >= 0.0 && busy_fall_at < 0.0)
+          busy_fall_at = core_rise_time;
+      end
+    join_none
+  endtask
+
+  // One read of the stream against the levels that the core held around it
+  function automatic void judge_status_read(int i, realtime edge_time, logic [31:0] value,
+                                            inout int pending_misses, inout int level_misses);
+    int          from_rise = hclk_edges_after(reset_rise_at, edge_time);
+    int          from_fall = hclk_edges_after(reset_fall_at, edge_time);
+    int          from_end  = hclk_edges_after(reload_end_at, edge_time);
+    int          pending_expect;
+    int          level [32];
+    logic [31:0] expect_value = '0;
+    logic [31:0] care = '0;
+    string       where = $sformatf("pending_core_reset: STATUS read %0d, first data-phase edge at %.3f ns", i, edge_time);
+
+    // Pending
+    if (reload_end_at < 0.0 || from_end < PENDING_FALL_EDGE) pending_expect = 1;
+    else if (from_end > PENDING_FALL_EDGE || sync_slack == 0) pending_expect = 0;
+    else pending_expect = -1;
+    if (pending_expect == 1 && value[0] !== 1'b1) begin
+      if (pending_misses++ == 0)
+        fail($sformatf("%s: STATUS %08h, pending 0 before the port could see the reload clear busy (%0d hclk edges after the core reset was seen to begin, %0d after it ended, %0d after the reload broadcast ended)",
+                       where, value, from_rise, from_fall, from_end));
+    end else if (pending_expect == 0 && value[0] !== 1'b0) begin
+      if (pending_misses++ == 0)
+        fail($sformatf("%s: STATUS %08h, pending still 1 at hclk edge %0d after the end of the reload broadcast, expected 0 from edge %0d",
+                       where, value, from_end, PENDING_FALL_EDGE));
+    end
+
+    // Core levels: named before the reset, in reset from its first edge, and
+    // bit 1 back to 0 at its end. Running, started and START_ERROR rise again
+    // only after the reload, so they are judged up to the reset's end.
+    foreach (level[b]) level[b] = 0;
+    level[0] = -1;
+    level[1] = crossed(from_rise, 0, 1);
+    level[2] = crossed(from_rise, 1, 0);
+    for (int b = 8; b < 16; b++) level[b] = crossed(from_rise, 1, 0);
+    if (from_fall > 0) begin
+      level[1] = crossed(from_fall, 1, 0);
+      level[2] = -1;
+      for (int b = 8; b < 24; b++) level[b] = -1;
+    end
+    foreach (level[b]) begin
+      care[b] = (level[b] >= 0);
+      expect_value[b] = (level[b] == 1);
+    end
+    if ((value & care) !== (expect_value & care)) begin
+      if (level_misses++ == 0)
+        fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h, %0d hclk edges after the core reset was seen to begin",
+                       where, value, expect_value, care, from_rise));
+    end
+  endfunction
+
+  task automatic test_pending_core_reset();
+    string       what = "pending_core_reset";
+    config_t     next;
+    config_t     later;
+    int          commit_after = CORE_RESET_MIN / 2;
+    int          reset_after = 6;
+    int          resp;
+    int          lowest;
+    int          highest;
+    int          tries;
+    int          named_k;
+    int          commits = 0;
+    int          reads_named = 0;
+    int          reads_in_reset = 0;
+    int          reads_cleared = 0;
+    int          reads_last_held = 0;
+    int          reads_first_clear = 0;
+    int          pending_misses = 0;
+    int          level_misses = 0;
+    bit          cleared = 0;
+    longint      seen;
+    longint      first_edge;
+    logic [31:0] value;
+
+    void'($value$plusargs("commit_after=%d", commit_after));
+    void'($value$plusargs("reset_after=%d", reset_after));
+    if (reset_after < 2 || reset_after > 64) begin
+      fail($sformatf("%s: +reset_after=%0d outside 2 to 64", what, reset_after));
+      return;
+    end
+    if (commit_after < 0 || commit_after > CORE_RESET_MIN - 4) begin
+      fail($sformatf("%s: +commit_after=%0d lies outside the reset", what, commit_after));
+      return;
+    end
+
+    bring_up(DRIVE_FULL, 1'b1);
+    if (!require_probe(what)) return;
+    watch_core_levels();
+    wait_frames(2, what);
+
+    // Commit and wait for the switch to be named
+    next = distinct_config(cfg_line, committed);
+    stage(next);
+    lowest = highest_ingress_multiframe();
+    write_commit(resp);
+    if (resp != 0) begin
+      fail($sformatf("%s: COMMIT got response %0d", what, resp));
+      return;
+    end
+    committed = next;
+    request_switch(next);
+    status(value);
+    if (value[0] !== 1'b1) fail($sformatf("%s: STATUS %08h after the accepted COMMIT, pending 0", what, value));
+    await_probe(1, cycle + 8 * MULTIFRAME_BLOCKS, what, seen);
+    if (seen < 0) return;
+    highest = highest_ingress_multiframe();
+    tries = 0;
+    do begin
+      status(value);
+      if (value[0] !== 1'b1) fail($sformatf("%s: STATUS %08h with the switch named, pending 0", what, value));
+      tries++;
+    end while (value !== STATUS_NAMED && tries < 8);
+    if (value !== STATUS_NAMED) begin
+      fail($sformatf("%s: STATUS %08h with the switch named, expected %08h", what, value, STATUS_NAMED));
+      return;
+    end
+    reg_read(REG_SWITCH, value, resp);
+    named_k = int'(value[5:0]);
+    if (resp != 0 || value[31:6] !== '0 || switch_outcome(value, last_switch, lowest, highest, what) != 1)
+      fail($sformatf("%s: SWITCH %08h with the switch named, expected %0d to %0d", what, value,
+                     (lowest + 2) % 64, (highest + 2) % 64));
+
+    // Staging words that only an accepted COMMIT would copy
+    later = distinct_config(next, default_config());
+    stage(later);
+    if (probe_switch !== 1'b1) begin
+      fail($sformatf("%s: the switch ended before the core reset", what));
+      return;
+    end
+
+    // Core reset of minimum length under back-to-back STATUS reads, with one
+    // COMMIT posted in it
+    ahb.stream_stop = 0;
+    ahb.stream_post = 0;
+    fork
+      ahb.stream(REG_STATUS);
+      begin
+        repeat (reset_after) @(negedge hclk);
+        drop_core_pin();
+        first_edge = ingress_reset_from - RESET_REACH_EDGES + 1;
+        note($sformatf("%s: core_rst_n first seen at core edge %0d, COMMIT posted after edge %0d",
+                       what, first_edge, first_edge + commit_after));
+        while (cycle < first_edge + commit_after) @(negedge core_clk);
+        ahb.stream_post_addr = REG_COMMIT;
+        ahb.stream_post_data = 32'h1;
+        ahb.stream_post = 1;
+        hold_core_reset(CORE_RESET_MIN);
+        preamble_all();
+        drive_all(DRIVE_FULL);
+        release_core_reset(0.25);
+        while (reload_end_at < 0.0 && cycle < first_edge + 4 * CORE_RESET_MIN) @(negedge core_clk);
+        repeat (PENDING_FALL_EDGE + 8) @(negedge hclk);
+        ahb.stream_stop = 1;
+      end
+    join
+
+    note($sformatf("%s: core in reset from %.3f ns to %.3f ns, reload broadcast ended at %.3f ns, busy fell at %.3f ns, %0d transfers",
+                   what, reset_rise_at, reset_fall_at, reload_end_at, busy_fall_at, ahb.stream_open.size()));
+    if (reset_rise_at < 0.0 || reset_fall_at < 0.0 || reload_end_at < 0.0) begin
+      fail($sformatf("%s: core reset or end of the reload broadcast not seen by the probe", what));
+      return;
+    end
+
+    // Every transfer of the stream
+    foreach (ahb.stream_open[i]) begin
+      realtime edge_time;
+      int      from_rise;
+      int      from_fall;
+      int      from_end;
+      edge_time = ahb.stream_open[i] + hclk_period / 2.0;
+      from_rise = hclk_edges_after(reset_rise_at, edge_time);
+      from_fall = hclk_edges_after(reset_fall_at, edge_time);
+      from_end  = hclk_edges_after(reload_end_at, edge_time);
+      value = ahb.stream_rdata[i];
+      note($sformatf("%s: %s %s %08h, first data-phase edge %0d hclk edges after the core reset began, %0d after it ended, %0d after the reload broadcast ended",
+                     what, ahb.stream_write[i] ? "COMMIT" : "STATUS", ahb.stream_shape[i], value, from_rise, from_fall, from_end));
+      if (ahb.stream_write[i]) begin
+        commits++;
+        if (from_rise < 4 || from_fall > 2)
+          fail($sformatf("%s: COMMIT with its first data-phase edge at %.3f ns, outside the reset as the port sees it",
+                         what, edge_time));
+        if (ahb.stream_shape[i] != "weE")
+          fail($sformatf("%s: COMMIT written during the core reset answered %s, expected ERROR in two cycles after one wait state (weE)",
+                         what, ahb.stream_shape[i]));
+        continue;
+      end
+      if (ahb.stream_shape[i] != "wR")
+        fail($sformatf("%s: STATUS read %0d answered %s, expected OKAY after one wait state (wR)", what, i,
+                       ahb.stream_shape[i]));
+      judge_status_read(i, edge_time, value, pending_misses, level_misses);
+      if (from_rise <= 2) reads_named += (value === STATUS_NAMED);
+      if (from_rise >= 4 && from_fall <= 2) reads_in_reset += (value === STATUS_IN_RESET);
+      if (from_end >= PENDING_FALL_EDGE) reads_cleared += (value[0] === 1'b0);
+      if (from_end inside {[PENDING_FALL_EDGE - 2 : PENDING_FALL_EDGE - 1]}) reads_last_held += (value[0] === 1'b1);
+      if (from_end inside {[PENDING_FALL_EDGE : PENDING_FALL_EDGE + 1 + sync_slack]}) reads_first_clear += (value[0] === 1'b0);
+      if (value[0] === 1'b0) cleared = 1;
+      else if (cleared && pending_misses++ == 0)
+        fail($sformatf("%s: STATUS read %0d shows pending 1 again after it had fallen", what, i));
+    end
+    if (pending_misses > 1) fail($sformatf("%s: %0d STATUS reads with pending wrong", what, pending_misses));
+    if (level_misses > 1) fail($sformatf("%s: %0d STATUS reads with core levels wrong", what, level_misses));
+    if (commits != 1) fail($sformatf("%s: %0d COMMIT writes in the stream, expected 1", what, commits));
+    if (reads_named == 0 || reads_in_reset == 0 || reads_cleared == 0)
+      fail($sformatf("%s: stream read STATUS %0d times named, %0d in reset and %0d cleared; each must occur",
+                     what, reads_named, reads_in_reset, reads_cleared));
+
+    // Both sides of the pending bound are read, so the bound is exact
+    if (reads_last_held == 0 || reads_first_clear == 0)
+      fail($sformatf("%s: no STATUS read with pending 1 in the two hclk edges before edge %0d of the reload's end, or none with 0 in the two from it (%0d and %0d)",
+                     what, PENDING_FALL_EDGE, reads_last_held, reads_first_clear));
+    note($sformatf("%s: %0d STATUS reads named, %0d in reset, %0d cleared, pending 0 from hclk edge %0d after the reload broadcast ended",
+                   what, reads_named, reads_in_reset, reads_cleared, PENDING_FALL_EDGE));
+
+    // Busy cleared by the reload, at the edge that ends its broadcast
+    if (busy_fall_at < 0.0 || busy_fall_at > reload_end_at + 0.001 || busy_fall_at < reload_end_at - 0.001)
+      fail($sformatf("%s: busy level fell at %.3f ns after the core reset, expected at the end of the reload broadcast at %.3f ns",
+                     what, busy_fall_at, reload_end_at));
+
+    // The reload carries the commit, and the refused COMMIT copied nothing
+    wait_running(what);
+    wait_started(what);
+    check_committed(what);
+    for (int s = 0; s < SLICES; s++)
+      ahb.read_expect(REG_MAP + 12'(4 * s), {12'h000, later.map[s]}, 32'hFFFF_FFFF,
+                      $sformatf("%s: MAP[%0d]", what, s));
+    ahb.read_expect(REG_SWITCH, 32'(named_k), 32'hFFFF_FFFF, $sformatf("%s: SWITCH after the core reset", what));
+    await_line_config(next, what);
+    wait_frames(observed_frames() + 2, what);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // power_up_alone: the port alone on its bus from a power-up state
+  // --------------------------------------------------------------------------
+  // +power_up=commit|map|inject|counter loads the address-phase flops with
+  // that access, captured with the pin low, and the hclk reset synchronizer
+  // with 1s, so the synchronized reset acts at the third edge. +power_up=random
+  // loads them and the port's state flops from +seed, with address_valid set
+  // three times in four. With +first=1 a COMMIT
+  // takes the first edge after hresetn rises. Otherwise the master drives
+  // IDLE for 24 cycles after the rise, then reads the reset values and
+  // writes the first COMMIT.
+
+  localparam logic [31:0] POWER_UP_WDATA = 32'h8000_0005;
+  localparam int          IDLE_AFTER_RISE = 24;
+
+  longint alone_from = 3;
+  longint alone_to   = -1;
+  longint alone_first_miss = -1;
+  int     alone_misses = 0;
+  int     alone_waits = 0;
+  int     alone_errors = 0;
+  bit     alone_watch = 0;
+
+  // Answer to the power-up address phase: the first edge with hreadyout high,
+  // hresp and hrdata there, and the ERROR cycles up to it
+  bit          alone_loaded_phase = 0;
+  longint      alone_end_edge = -1;
+  logic        alone_end_resp;
+  logic [31:0] alone_end_rdata;
+  int          alone_early_errors = 0;
+
+  // The sample at the falling edge after rising edge n is what edge n + 1
+  // sees. The first sample, before any edge, is what edge 1 sees.
+  function automatic void sample_alone();
+    longint edge_number = hclk_cycle + 1;
+
+    if (!alone_watch) return;
+    if (alone_end_edge < 0) begin
+      alone_early_errors += (hresp !== 1'b0);
+      if (hreadyout === 1'b1) begin
+        alone_end_edge  = edge_number;
+        alone_end_resp  = hresp;
+        alone_end_rdata = hrdata;
+      end
+    end
+    if (hclk_cycle >= alone_from && (alone_to < 0 || hclk_cycle <= alone_to))
+      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
+        alone_waits += (hreadyout !== 1'b1);
+        alone_errors += (hresp !== 1'b0);
+        if (alone_misses++ == 0) begin
+          alone_first_miss = edge_number;
+          fail($sformatf("power_up_alone: hreadyout %b hresp %b seen at hclk edge %0d, expected hreadyout 1 and hresp 0 from edge %0d",
+                         hreadyout, hresp, edge_number, alone_from + 1));
+        end
+      end
+  endfunction
+
+  task automatic watch_alone();
+    fork
+      begin
+        #0.05;
+        sample_alone();
+        forever begin
+          @(negedge hclk);
+          sample_alone();
+        end
+      end
+    join_none
+  endtask
+
+  // The power-up phase ends by edge 4 with OKAY, and a read of it returns
+  // the register's reset value. A random power-up state can hold a data
+  // phase of its own, so only its answer from edge 4 is judged.
+  function automatic void judge_power_up_phase(string what, string kind, logic [11:0] read_addr);
+    logic [31:0] reset_value = 32'h0;
+
+    note($sformatf("%s: power-up address phase answered at hclk edge %0d, hresp %b, hrdata %08h, %0d ERROR cycles before",
+                   what, alone_end_edge, alone_end_resp, alone_end_rdata, alone_early_errors));
+    if (!alone_loaded_phase) return;
+    if (alone_end_edge < 0 || alone_end_edge > alone_from + 1) begin
+      fail($sformatf("%s: power-up address phase not answered by hclk edge %0d", what, alone_from + 1));
+      return;
+    end
+    if (alone_end_resp !== 1'b0 || alone_early_errors != 0)
+      fail($sformatf("%s: power-up address phase answered ERROR, expected OKAY at hclk edge %0d (hresp %b, %0d ERROR cycles)",
+                     what, alone_end_edge, alone_end_resp, alone_early_errors));
+    if (kind inside {"counter", "map_read"}) begin
+      if (kind == "map_read") reset_value = 32'h000F_FFFF;
+      if (alone_end_rdata !== reset_value)
+        fail($sformatf("%s: power-up read of 0x%03h ended at hclk edge %0d with hrdata %08h, expected the reset value %08h",
+                       what, read_addr, alone_end_edge, alone_end_rdata, reset_value));
+    end
+  endfunction
+
+  task automatic load_power_up(input string kind, output logic [11:0] addr);
+    logic [63:0] r = prng_next();
+    logic [9:0]  word;
+    bit          write;
+    int          s = prng_range(0, SLICES - 1);
+
+    case (kind)
+      "commit":  begin write = 1; word = REG_COMMIT[11:2]; end
+      "map":     begin write = 1; word = 10'((REG_MAP + 12'(4 * s)) >> 2); end
+      "inject":  begin write = 1; word = REG_INJECT[11:2]; end
+      "counter": begin write = 0; word = 10'((REG_ECC_CORR + 12'(4 * s)) >> 2); end
+      "map_read": begin write = 0; word = 10'((REG_MAP + 12'(4 * s)) >> 2); end
+      default: begin
+        write = r[0];
+        case (r[3:1])
+          0: word = REG_COMMIT[11:2];
+          1: word = 10'((REG_MAP + 12'(4 * s)) >> 2);
+          2: word = REG_INJECT[11:2];
+          3: word = 10'((REG_ECC_CORR + 12'(4 * s)) >> 2);
+          4: word = 10'((REG_MARKERS + 12'(4 * s)) >> 2);
+          5: word = REG_STATUS[11:2];
+          default: word = r[13:4];
+        endcase
+      end
+    endcase
+
+    // State flops, random in every kind
+    r = prng_next();
+    dut.u_ahb_regs.accept_commit    = r[0];
+    dut.u_ahb_regs.pending          = r[1];
+    dut.u_ahb_regs.commit_waiting   = r[2];
+    dut.u_ahb_regs.commit_sent      = r[3];
+    dut.u_ahb_regs.transfer_request = r[4];
+    dut.u_ahb_regs.access_request   = r[5];
+    dut.u_ahb_regs.transfer_state   = type(dut.u_ahb_regs.transfer_state)'(r[7:6]);
+    dut.u_ahb_regs.address_write    = write;
+    dut.u_ahb_regs.address_word     = word;
+    addr = {word, 2'b00};
+
+    // Register flops from the seed, each away from its reset value
+    for (int i = 0; i < SLICES; i++) begin
+      dut.u_ahb_regs.staging_map[i]   = 20'(prng_next()) & 20'h7_FFFF;
+      dut.u_ahb_regs.committed_map[i] = 20'(prng_next()) & 20'h7_FFFF;
+    end
+    dut.u_ahb_regs.staging_oh_sm    = 16'(prng_next()) | 16'h1;
+    dut.u_ahb_regs.staging_oh_otu   = 32'(prng_next()) | 32'h1;
+    dut.u_ahb_regs.committed_oh_sm  = 16'(prng_next()) | 16'h1;
+    dut.u_ahb_regs.committed_oh_otu = 32'(prng_next()) | 32'h1;
+    dut.u_ahb_regs.switch_copy      = 6'(prng_next()) | 6'h1;
+    ahb.hwdata = POWER_UP_WDATA;
+
+    if (kind == "random") begin
+      dut.u_ahb_regs.address_valid    = r[8] | r[18];
+      dut.u_ahb_regs.address_in_reset = r[9];
+      dut.u_ahb_regs.address_wide     = r[10];
+      dut.u_ahb_regs.data_state       = type(dut.u_ahb_regs.data_state)'(r[13:11]);
+      dut.u_ahb_regs.settle           = r[15:14];
+      dut.u_hclk_reset.first_stage    = r[16];
+      dut.u_hclk_reset.second_stage   = r[17];
+      ahb.hwdata = {r[63:33], 1'b1};
+    end else begin
+      dut.u_ahb_regs.address_valid    = 1'b1;
+      dut.u_ahb_regs.address_in_reset = 1'b1;
+      dut.u_ahb_regs.address_wide     = 1'b1;
+      dut.u_ahb_regs.data_state       = type(dut.u_ahb_regs.data_state)'(3'd0);
+      dut.u_ahb_regs.settle           = 2'b00;
+      dut.u_hclk_reset.first_stage    = 1'b1;
+      dut.u_hclk_reset.second_stage   = 1'b1;
+    end
+    note($sformatf("power_up_alone %s: address_valid %b in_reset %b write %b wide %b word %03h, data_state %0d, settle %b, reset synchronizer %b%b, hwdata %08h",
+                   kind, dut.u_ahb_regs.address_valid, dut.u_ahb_regs.address_in_reset, dut.u_ahb_regs.address_write,
+                   dut.u_ahb_regs.address_wide, dut.u_ahb_regs.address_word, dut.u_ahb_regs.data_state,
+                   dut.u_ahb_regs.settle, dut.u_hclk_reset.first_stage, dut.u_hclk_reset.second_stage, ahb.hwdata));
+  endtask
+
+  task automatic test_power_up_alone();
+    string       kind = "random";
+    string       what;
+    bit          first = 0;
+    longint      rise_edge = -1;
+    longint      ended = -1;
+    logic [31:0] data;
+    ahb_resp_e   answer;
+    int          waits;
+    int          resp;
+    int          lowest;
+    int          k;
+    logic [31:0] value;
+    logic [11:0] power_up_addr;
+    config_t     next;
+
+    void'($value$plusargs("power_up=%s", kind));
+    void'($value$plusargs("first=%d", first));
+    what = $sformatf("power_up_alone %s seed %0d", kind, seed);
+    if (first) what = {what, " first"};
+    if (!(kind inside {"commit", "map", "inject", "counter", "map_read", "random"})) begin
+      fail($sformatf("power_up_alone: unknown +power_up=%s", kind));
+      return;
+    end
+
+    // Power-up state, loaded before the first hclk edge and after the bus
+    // model's own start values
+    ahb.alone = 1;
+    place_streams(3 * MULTIFRAME_BLOCKS);
+    #0.1;
+    load_power_up(kind, power_up_addr);
+    alone_loaded_phase = (kind != "random");
+    alone_watch = 1;
+    watch_alone();
+
+    // Both resets at their minimum from power-up, the bus idle
+    fork
+      power_on_resets(1'b0, default_config());
+      begin
+        wait (hresetn === 1'b1);
+        rise_edge = hclk_cycle + 1;
+        alone_to = first ? rise_edge - 1 : rise_edge + IDLE_AFTER_RISE - 2;
+        if (first) begin
+          ahb.access(1'b1, REG_COMMIT, 32'h1, 3'd2, 1'b1, data, answer, waits);
+          ended = hclk_cycle;
+        end
+      end
+    join
+    while (hclk_cycle < alone_to + 1) @(negedge hclk);
+    alone_watch = 0;
+    note($sformatf("%s: hresetn first seen high at hclk edge %0d, port idle checked from edge %0d to %0d: hreadyout low at %0d edges, hresp high at %0d",
+                   what, rise_edge, alone_from + 1, alone_to + 1, alone_waits, alone_errors));
+    judge_power_up_phase(what, kind, power_up_addr);
+
+    // The first access after the rise completes at the sixth edge
+    if (first) begin
+      if (answer != AHB_OKAY || ended != rise_edge + 5)
+        fail($sformatf("%s: COMMIT captured at hclk edge %0d ended %s at edge %0d, expected OKAY at %0d",
+                       what, rise_edge, answer.name(), ended, rise_edge + 5));
+      committed = default_config();
+    end
+
+    // Reset values: no access was made
+    if (!first) begin
+      status(value);
+      if (value[0] !== 1'b0) fail($sformatf("%s: STATUS %08h, pending after power-up", what, value));
+      for (int s = 0; s < SLICES; s++) begin
+        ahb.read_expect(REG_MAP + 12'(4 * s), 32'h000F_FFFF, 32'hFFFF_FFFF, $sformatf("%s: MAP[%0d]", what, s));
+        ahb.read_expect(REG_COMMITTED + 12'(4 * s), 32'h000F_FFFF, 32'hFFFF_FFFF,
+                        $sformatf("%s: COMMITTED_MAP[%0d]", what, s));
+      end
+      ahb.read_expect(REG_OH_SM, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: OH_SM", what));
+      ahb.read_expect(REG_OH_OTU, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: OH_OTU", what));
+      ahb.read_expect(REG_SWITCH, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: SWITCH", what));
+    end
+    ahb.read_expect(REG_ID, ID_VALUE, '1, $sformatf("%s: ID", what));
+    wait_running(what);
+    if (!first) wait_not_pending(what);
+
+    // No counter cleared and no flip armed. The core reset has cleared every
+    // count, so only a flip of the power-up INJECT word could show here.
+    preamble_all();
+    drive_all(DRIVE_FULL);
+    wait_started(what);
+    wait_frames(observed_frames() + 3, what);
+    for (int s = 0; s < SLICES; s++) begin
+      ahb.read_expect(REG_ECC_CORR + 12'(4 * s), 32'h0, 32'hFFFF_FFFF, $sformatf("%s: ECC_CORRECTED[%0d]", what, s));
+      ahb.read_expect(REG_ECC_UNCORR + 12'(4 * s), 32'h0, 32'hFFFF_FFFF,
+                      $sformatf("%s: ECC_UNCORRECTABLE[%0d]", what, s));
+    end
+
+    // The COMMIT at the first edge is taken as the reload or follows it with
+    // a switch of its own, so pending falls once the line runs
+    if (first) begin
+      longint limit = cycle + 6 * MULTIFRAME_BLOCKS;
+      do begin
+        status(value);
+        if (value[0] === 1'b1) wait_cycles(500);
+      end while (value[0] === 1'b1 && cycle < limit);
+      if (value[0] !== 1'b0) fail($sformatf("%s: STATUS %08h, the first COMMIT still pending", what, value));
+    end
+
+    // The first COMMIT of software
+    if (!first) begin
+      next = distinct_config(cfg_line, committed);
+      stage(next);
+      lowest = highest_ingress_multiframe();
+      write_commit(resp);
+      if (resp != 0) begin
+        fail($sformatf("%s: first COMMIT after power-up got response %0d", what, resp));
+        return;
+      end
+      committed = next;
+      request_switch(next);
+      finish_commit(lowest, what, k);
+      await_line_config(next, what);
+    end
+    check_committed(what);
+  endtask
