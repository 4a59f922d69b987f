// ============================================================================
// ofb_tb_switch_reset.svh : resets swept across a map switch
// ============================================================================

  // --------------------------------------------------------------------------
  // switch_reset: a reset at each core cycle of a switch's rise and fall
  // --------------------------------------------------------------------------
  // +reset=core|hclk|both picks the pins, +window=rise|middle|fall the part
  // of the switch. Each case commits a new map and places the first edge
  // that sees the reset at a chosen core edge after an internal event of the
  // switch: the first broadcast cycle for the rise, cfg_switch rising for the
  // middle, and every unit reporting swapped for the fall. The outcomes are
  // judged at the ports and registers (specification, section 9.3).

  typedef struct {
    longint broadcast;
    longint raised;
    longint all_swapped;
    longint lowered;
    longint all_fallen;
  } switch_marks_t;

  // Edge and time at which every unit last began to report swapped, and
  // the last rising edge of hclk. Only this run starts their watchers.
  realtime hclk_rise_time = 0;
  longint  all_swapped_edge = -1;
  realtime all_swapped_time = 0;
  bit      all_swapped_now = 0;

  task automatic watch_all_swapped();
    fork
      forever begin
        bit now;
        @(negedge core_clk);
        #0.001;
        now = (probe_sequencer_swapped === 1'b1) && (&probe_slice_swapped === 1'b1);
        if (now && !all_swapped_now) begin
          all_swapped_edge = cycle;
          all_swapped_time = core_rise_time;
        end
        all_swapped_now = now;
      end
      forever begin
        @(posedge hclk);
        hclk_rise_time = $realtime;
      end
    join_none
  endtask

  // Falling edge plus one step, after the probe has sampled that edge
  task automatic probe_sample();
    @(negedge core_clk);
    #0.001;
  endtask

  // Waits until cond holds, with a limit; returns the edge it was seen after
  task automatic await_probe(input int which, input longint limit, input string what, output longint seen);
    bit hit = 0;
    seen = -1;
    while (!hit) begin
      probe_sample();
      case (which)
        0: hit = (probe_broadcast === 1'b1);
        1: hit = (probe_switch === 1'b1);
        2: hit = (probe_sequencer_swapped === 1'b1) && (&probe_slice_swapped === 1'b1);
        3: hit = (probe_switch === 1'b0);
        4: hit = (probe_sequencer_swapped === 1'b0) && (|probe_slice_swapped === 1'b0);
        default: hit = 1;
      endcase
      if (!hit && cycle > limit) begin
        fail($sformatf("%s: internal event %0d not seen by edge %0d", what, which, limit));
        return;
      end
    end
    seen = cycle;
  endtask

  // Drops the chosen pins between two core edges, so that edge is the first
  // that sees them. hresetn is kept away from an hclk edge as well.

  task automatic drop_pins(input string kind);
    if (kind != "core") begin
      if ($realtime - hclk_rise_time < 0.05 || hclk_rise_time + hclk_period - $realtime < 0.05) #0.1;
      hresetn = 1'b0;
      hclk_reset_values();
    end
    if (kind != "hclk") drop_core_pin();
  endtask

  // SWITCH after a reset: the previous number, the new one in its range, or 0
  function automatic int switch_outcome(logic [31:0] value, int previous, int lowest, int highest,
                                        string what);
    int k = int'(value[5:0]);
    bit in_range = 0;
    for (int m = lowest + 2; m <= highest + 2; m++)
      if (k == (m % 64)) in_range = 1;
    if (value[31:6] !== '0) begin
      fail($sformatf("%s: SWITCH %08h has bits above 5:0", what, value));
      return -1;
    end
    if (in_range && k != previous) return 1;
    if (k == previous) return 0;
    if (k == 0) return 2;
    fail($sformatf("%s: SWITCH %0d is neither the previous %0d nor in %0d..%0d", what, k, previous,
                   lowest + 2, highest + 2));
    return -1;
  endfunction

  // Waits until the line has taken c at a multiframe boundary
  task automatic await_line_config(input config_t c, input string what);
    longint limit = cycle + 4 * MULTIFRAME_BLOCKS;
    while (!(switch_state == SWITCH_NONE && cfg_line == c)) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("%s: the line never took the committed map", what));
        return;
      end
    end
  endtask

  // A core reset with nothing pending restarts the line from multiframe 0,
  // which also keeps the model's multiframe count below the 6-bit wrap
  task automatic restart_line(input string what);
    drop_core_pin();
    hold_core_reset(CORE_RESET_MIN);
    restart_core(what);
  endtask

  // Commit a fixed number of edges after the line's first frame start, so
  // that the switch of every repeated case takes the same core cycles
  localparam int COMMIT_AFTER_START = 400;

  task automatic commit_from_start(input config_t next, input string what, output longint at);
    int resp;
    while (cycle < sof_edge[0] + COMMIT_AFTER_START) @(negedge core_clk);
    stage(next);
    at = cycle;
    write_commit(resp);
    if (resp != 0) fail($sformatf("%s: COMMIT refused", what));
    committed = next;
    request_switch(next);
  endtask

  // A repeated start reloads map A and commits map B, so the walk runs at
  // the same rate in every case until the switch
  config_t repeat_from;
  config_t repeat_to;

  // A switch with no reset, to measure the marks of the windows. With
  // repeat_start set, the switch starts as every repeated case does.
  task automatic calibrate_switch(input bit repeat_start, output switch_marks_t marks, output longint delay);
    config_t next = distinct_config(cfg_line, committed);
    int resp;
    int lowest;
    int k;
    longint limit;
    longint at;
    if (repeat_start) begin
      repeat_from = committed;
      repeat_to = next;
      restart_with(repeat_from, "switch_reset calibration");
      lowest = highest_ingress_multiframe();
      commit_from_start(next, "switch_reset calibration", at);
    end else begin
      stage(next);
      lowest = highest_ingress_multiframe();
      at = cycle;
      write_commit(resp);
      if (resp != 0) fail("switch_reset calibration: COMMIT refused");
      committed = next;
      request_switch(next);
    end
    limit = cycle + 8 * MULTIFRAME_BLOCKS;
    await_probe(0, limit, "calibration", marks.broadcast);
    await_probe(1, limit, "calibration", marks.raised);
    await_probe(2, limit, "calibration", marks.all_swapped);
    await_probe(3, limit, "calibration", marks.lowered);
    await_probe(4, limit, "calibration", marks.all_fallen);
    delay = marks.all_swapped - at;
    if (repeat_start) note($sformatf("switch_reset: line started at edge %0d", sof_edge[0]));
    note($sformatf("switch_reset: COMMIT at edge %0d, broadcast %0d later, cfg_switch rose %0d after that, every unit swapped %0d later, cfg_switch fell %0d and every swap report %0d after that",
                   at, marks.broadcast - at, marks.raised - marks.broadcast, marks.all_swapped - marks.raised,
                   marks.lowered - marks.all_swapped, marks.all_fallen - marks.all_swapped));
    finish_commit(lowest, "switch_reset calibration", k);
    await_line_config(next, "switch_reset calibration");
  endtask

  // One case. The reset's first edge is position edges after the anchor
  // event, or, with delay >= 0, after the edge predicted as delay edges past
  // the COMMIT of a repeated start. Returns the position measured after the
  // fact where the core goes on (hresetn alone), else the one aimed at.
  task automatic switch_reset_case(input string kind, input string window, input int position,
                                   input int anchor_event, input longint delay,
                                   ref sample_t samples [$], output int reached);
    string what = $sformatf("switch_reset %s %s: first reset edge %0d after the anchor", kind, window, position);
    config_t next = distinct_config(cfg_line, committed);
    int previous = last_switch;
    int resp;
    int lowest;
    int highest;
    int k;
    longint anchor;
    longint first_edge;
    longint at;
    realtime anchor_time;
    realtime reset_time;
    longint limit;
    logic [31:0] value;
    sample_t x;

    reached = position;
    if (delay >= 0) begin
      next = repeat_to;
      restart_with(repeat_from, what);
    end else if (line_multiframe() > 40) begin
      restart_line(what);
    end

    // After a restart every case would name the same multiframe, so the
    // number must differ from the last one for SWITCH to show the outcome
    limit = cycle + 3 * MULTIFRAME_BLOCKS;
    if (delay < 0)
      while ((highest_ingress_multiframe() + 2) % 64 == previous && cycle < limit) @(negedge core_clk);

    // Commit and place the reset
    lowest = highest_ingress_multiframe();
    all_swapped_edge = -1;
    if (delay >= 0) begin
      commit_from_start(next, what, at);
      anchor = at + delay;
      anchor_time = 0;
      note($sformatf("%s: COMMIT at edge %0d, line started at %0d, last swap expected at %0d", what, at,
                     sof_edge[0], anchor));
    end else begin
      stage(next);
      write_commit(resp);
      if (resp != 0) begin
        fail($sformatf("%s: COMMIT refused", what));
        return;
      end
      committed = next;
      request_switch(next);
      limit = cycle + 8 * MULTIFRAME_BLOCKS;
      await_probe(anchor_event, limit, what, anchor);
      if (anchor < 0) return;
      anchor_time = core_rise_time;
    end
    while (cycle < anchor + position - 1) probe_sample();
    highest = highest_ingress_multiframe();
    if (window == "middle" && probe_switch !== 1'b1)
      fail($sformatf("%s: the switch had ended before the reset", what));
    reset_time = $realtime;
    first_edge = cycle + 1;
    drop_pins(kind);
    note($sformatf("%s: reset at edge %0d, cfg_switch %b, units swapped %b%b", what, first_edge,
                   probe_switch, probe_sequencer_swapped, probe_slice_swapped));

    // Core reset alone: the reload applies the committed words, the register
    // file keeps its values
    if (kind == "core") begin
      hold_core_reset(CORE_RESET_MIN);
      restart_core(what);
      check_committed(what);
      reg_read(REG_SWITCH, value, resp);
      x.outcome = switch_outcome(value, previous, lowest, highest, what);
      note($sformatf("%s: SWITCH %0d, previous %0d, outcome %0d", what, value[5:0], previous, x.outcome));
      if (window != "rise" && x.outcome != 1)
        fail($sformatf("%s: SWITCH %0d after the core reset, expected the named multiframe", what, value[5:0]));
      if (x.outcome == 1) last_switch = int'(value[5:0]);
      x.at = reset_time - anchor_time;
      samples.push_back(x);
      return;
    end

    // Both resets: the core reloads the defaults
    if (kind == "both") begin
      fork
        hold_core_reset(CORE_RESET_MIN);
        release_hclk_reset(HCLK_RESET_MIN);
      join
      restart_core(what);
      ahb.read_expect(REG_SWITCH, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: SWITCH", what));
      check_committed(what);
      return;
    end

    // hresetn alone: the core finishes the switch, pending and the committed
    // copy read their reset values, and SWITCH shows the number again once
    // its synchronizer refills while the core still holds the switch named
    release_hclk_reset(HCLK_RESET_MIN);
    access_after_hclk_reset(what, 1'b0);
    status(value);
    if (value[0] !== 1'b0) fail($sformatf("%s: STATUS %08h, pending after hresetn", what, value));
    reg_read(REG_SWITCH, value, resp);
    x.outcome = switch_outcome(value, -1, lowest, highest, what);
    if (x.outcome == 1) name_switch(int'(value[5:0]));

    // A commit at once after the reset waits for the switch, then has its own
    begin
      config_t follow = distinct_config(next, default_config());
      stage(follow);
      write_commit(resp);
      if (resp != 0) begin
        fail($sformatf("%s: COMMIT after hresetn got response %0d", what, resp));
        return;
      end
      committed = follow;
      await_line_config(next, what);
      if (all_swapped_edge < 0) fail($sformatf("%s: the switch ended without every unit reporting swapped", what));
      reached = int'(first_edge - all_swapped_edge);
      if (delay >= 0) begin
        x.at = reset_time - all_swapped_time;
        what = $sformatf("switch_reset %s %s: first reset edge %0d after the last swap", kind, window, reached);
      end else begin
        x.at = reset_time - anchor_time;
      end
      note($sformatf("%s: SWITCH %0d after the reset, outcome %0d", what, value[5:0], x.outcome));
      if (window != "fall" && x.outcome != 1)
        fail($sformatf("%s: SWITCH %0d after hresetn while the switch is named", what, value[5:0]));
      samples.push_back(x);
      request_switch(follow);
      finish_commit(-1, $sformatf("%s, commit after the reset", what), k);
      await_line_config(follow, what);
    end
  endtask

  // Outcomes of a part of a sweep that must not cross back and forth
  function automatic void check_one_side(sample_t samples [$], string what);
    int seen [int];
    foreach (samples[i]) seen[samples[i].outcome] = 1;
    if (seen.num() > 1) check_boundary(samples, 1, 2, what);
    else note($sformatf("%s: %0d cases, all with outcome %0d", what, samples.size(), samples[0].outcome));
  endfunction

  task automatic test_switch_reset();
    string kind = "core";
    string window = "fall";
    int first;
    int last;
    int anchor_event;
    int reached;
    longint delay = -1;
    bit hit [int];
    switch_marks_t marks;
    sample_t samples [$];

    void'($value$plusargs("reset=%s", kind));
    void'($value$plusargs("window=%s", window));
    if (!(kind inside {"core", "hclk", "both"}) || !(window inside {"rise", "middle", "fall"})) begin
      fail($sformatf("switch_reset: unknown +reset=%s or +window=%s", kind, window));
      return;
    end

    bring_up(DRIVE_FULL, 1'b1);
    if (!require_probe("switch_reset")) return;
    watch_all_swapped();
    wait_frames(2, "switch_reset start");

    // hresetn alone acts at its release as well, so in the fall window its
    // first edge starts a whole reset length before the last swap, which
    // only a repeated start can place
    if (kind == "hclk" && window == "fall") calibrate_switch(1'b1, marks, delay);
    else calibrate_switch(1'b0, marks, delay);
    if (!(kind == "hclk" && window == "fall")) delay = -1;

    // Every edge from the first broadcast cycle until the switch number has
    // crossed to hclk, every edge from the last swap until every report has
    // fallen and the busy level has crossed, and a few points between
    case (window)
      "rise": begin
        anchor_event = 0;
        first = 1;
        last = int'(marks.raised - marks.broadcast) + 24;
      end
      "fall": begin
        anchor_event = 2;
        first = (kind == "hclk") ? -(3 * HCLK_RESET_MIN + 8) : 1;
        last = int'(marks.all_fallen - marks.all_swapped) + 12;
      end
      default: begin
        anchor_event = 1;
        first = 0;
        last = 3;
      end
    endcase
    void'($value$plusargs("from=%d", first));
    void'($value$plusargs("to=%d", last));

    for (int position = first; position <= last; position++) begin
      int at = (window == "middle") ? 1500 + position * 4000 : position;
      switch_reset_case(kind, window, at, anchor_event, delay, samples, reached);
      hit[reached] = 1;
      if (failures > 0) return;
    end

    // A repeated start can land an edge one early or late, so a position
    // that no case reached is aimed at again, and must be reached then
    if (delay >= 0) begin
      for (int attempt = 0; attempt < 3; attempt++)
        for (int position = first; position <= last; position++)
          if (!hit.exists(position)) begin
            switch_reset_case(kind, window, position, anchor_event, delay, samples, reached);
            hit[reached] = 1;
            if (failures > 0) return;
          end
      for (int position = first; position <= last; position++)
        if (!hit.exists(position)) fail($sformatf("switch_reset %s %s: no case reached position %0d", kind, window, position));
    end

    note($sformatf("switch_reset %s %s: %0d cases, first reset edges %0d to %0d after the anchor",
                   kind, window, last - first + 1, first, last));
    if (kind == "core" && window == "rise")
      check_boundary(samples, 0, 1, "switch_reset core rise: SWITCH kept or loaded before the core reset");
    // A part of the fall window on its own may lie on one side of the
    // boundary; +boundary=1 marks the part that holds it
    if (kind == "hclk" && window == "fall") begin
      int boundary = 1;
      void'($value$plusargs("boundary=%d", boundary));
      if (boundary) check_boundary(samples, 1, 2, "switch_reset hclk fall: SWITCH loaded again or read 0 after hresetn");
      else check_one_side(samples, "switch_reset hclk fall");
    end
  endtask
