// ============================================================================
// ofb_tb_ports.svh : status crossing, scan and test port runs
// ============================================================================

  // --------------------------------------------------------------------------
  // Edge times
  // --------------------------------------------------------------------------
  // Worked out from the clock set-up instead of being recorded at every
  // edge, so that runs which do not use them pay nothing. Delays round to
  // whole ps, so the core period is twice its rounded half.
  realtime ports_hclk_first = -1.0;

  initial begin
    @(posedge hclk);
    ports_hclk_first = $realtime;
  end

  function automatic longint ports_ps(realtime t);
    return longint'(t * 1000.0);
  endfunction

  function automatic realtime ports_core_period();
    return 2.0 * real'(ports_ps(core_period / 2.0)) / 1000.0;
  endfunction

  // Last rising hclk edge at or before t
  function automatic realtime ports_hclk_rise(realtime t);
    longint period = ports_ps(hclk_period);
    longint first = ports_ps(ports_hclk_first);
    longint now = ports_ps(t);
    return real'(first + ((now - first) / period) * period) / 1000.0;
  endfunction

  // First rising hclk edge strictly after t
  function automatic realtime ports_hclk_after(realtime t);
    realtime edge_at = ports_hclk_rise(t);
    while (edge_at <= t + 0.0005) edge_at += hclk_period;
    return edge_at;
  endfunction

  // Time from the next rising core edge to the first rising hclk edge after
  // it, taken at a falling core edge
  function automatic real ports_hclk_lead(output realtime next_core);
    next_core = core_rise_time + ports_core_period();
    return ports_hclk_after(next_core) - next_core;
  endfunction

  // Moves a pin change off the rising edges of both clocks
  task automatic ports_away_from_edges();
    for (int i = 0; i < 8; i++) begin
      realtime hclk_at = ports_hclk_rise($realtime);
      bit near = 0;
      if ($realtime - core_rise_time < 0.05 || core_rise_time + ports_core_period() - $realtime < 0.05) near = 1;
      if ($realtime - hclk_at < 0.05 || hclk_at + hclk_period - $realtime < 0.05) near = 1;
      if (!near) return;
      #0.1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Random scan inputs
  // --------------------------------------------------------------------------
  // In the own runs scan_in takes a new random word every 16 hclk cycles, at
  // a falling hclk edge, from a generator of its own, so the stimulus of the
  // runs stays as it was. The probe drives the port. The sign-off bench
  // never writes scan_in, so its netlist runs keep it a constant.
  localparam int PORTS_SCAN_HOLD = 16;

  bit          ports_scan_noise = 1'b1;
  logic [63:0] ports_scan_state = 64'hD1B5_4A32_D192_ED03;

  initial begin
    if ($test$plusargs("scan_in_quiet")) ports_scan_noise = 1'b0;
    @(negedge hclk);
    if (!probe_present) ports_scan_noise = 1'b0;
    while (ports_scan_noise) begin
      ports_scan_state ^= ports_scan_state << 13;
      ports_scan_state ^= ports_scan_state >> 7;
      ports_scan_state ^= ports_scan_state << 17;
      probe_scan_in = ports_scan_state[4*SLICES+7:0];
      #(PORTS_SCAN_HOLD * hclk_period);
    end
  end

  // ==========================================================================
  // status_cross: synchronized STATUS levels at every hclk edge of a crossing
  // ==========================================================================
  // STATUS bits 1, 2, 15:8 and 23:16 follow core levels through two hclk
  // flops, and a read's first data-phase edge captures them. A read whose
  // first data-phase edge is the p-th rising hclk edge after the core edge of
  // a change must show the old level for p <= 2 and the new one for p >= 3.
  // Where a core edge and an hclk edge coincide the simulator may order them
  // either way, so a read whose first synchronizer edge coincides with the
  // change may show either level.
  localparam logic [31:0] CROSS_BITS   = 32'h00FF_FF06;
  localparam int          CROSS_EDGES  = 3;
  localparam int          CROSS_SPAN   = 5;
  localparam int          CROSS_LATE_GAP = 200;

  typedef struct {
    longint at;
    int     index;
    logic   value;
    longint core_edge;
  } cross_change_t;

  typedef struct {
    longint      at;
    logic [31:0] value;
  } cross_read_t;

  bit            cross_stop  = 0;
  logic [31:0]   cross_level;
  logic [31:0]   cross_baseline;
  longint        cross_last_edge = 0;
  cross_change_t cross_changes [$];
  cross_read_t   cross_reads [$];

  // Level classes: core in reset, running, started, START_ERROR; rise, fall
  int cross_cover  [4][2][CROSS_SPAN][3];
  int cross_slices [2][2][SLICES][CROSS_SPAN];
  int cross_phase  [4][2][20];
  int cross_first_new [4][2][8];
  int cross_ties = 0;
  int cross_judged = 0;

  function automatic logic [31:0] cross_probe_levels();
    logic [31:0] v = '0;
    v[1]     = probe_core_in_reset;
    v[2]     = probe_run;
    v[15:8]  = probe_started;
    v[23:16] = probe_start_error;
    return v;
  endfunction

  // The probe writes at falling edges, so at a rising edge it shows the
  // level left by the previous rising edge. Runs only in status_cross.
  task automatic cross_record();
    logic [31:0]   now_level;
    cross_change_t c;
    forever begin
      @(posedge core_clk);
      now_level = cross_probe_levels();
      for (int b = 0; b < 32; b++)
        if (CROSS_BITS[b] && now_level[b] !== cross_level[b]) begin
          c.at = cross_last_edge;
          c.index = b;
          c.value = now_level[b];
          c.core_edge = probe_core_cycle;
          cross_changes.push_back(c);
        end
      cross_level = now_level;
      cross_last_edge = ports_ps($realtime);
    end
  endtask

  task automatic cross_probe_edge();
    @(negedge core_clk);
    #0.001;
  endtask

  function automatic int cross_class(int index);
    if (index == 1) return 0;
    if (index == 2) return 1;
    if (index >= 8 && index < 16) return 2;
    return 3;
  endfunction

  function automatic string cross_class_name(int k);
    case (k)
      0: return "core in reset";
      1: return "running";
      2: return "started";
      default: return "START_ERROR";
    endcase
  endfunction

  // Level of STATUS bit b in the core just before t, or just after it
  function automatic logic cross_level_at(int b, longint t, bit after);
    logic v = cross_baseline[b];
    foreach (cross_changes[k])
      if (cross_changes[k].index == b && (cross_changes[k].at < t || (after && cross_changes[k].at == t)))
        v = cross_changes[k].value;
    return v;
  endfunction

  // Reads STATUS back to back from a falling hclk edge until told to stop.
  // Each read is captured at the next rising edge and decided one edge later.
  task automatic cross_train(input string what);
    logic [31:0] data;
    ahb_resp_e   resp;
    int          waits;
    realtime     called;
    cross_read_t r;
    while (!cross_stop) begin
      called = $realtime;
      ahb.access(1'b0, REG_STATUS, '0, 3'd2, 1'b1, data, resp, waits);
      if (resp != AHB_OKAY || waits != 1) begin
        fail($sformatf("%s: STATUS read got %s after %0d wait states, expected OKAY after 1",
                       what, resp.name(), waits));
        return;
      end
      r.at = ports_ps(called + 1.5 * hclk_period);
      r.value = data;
      cross_reads.push_back(r);
    end
  endtask

  // Waits at falling core edges until the probe shows the levels, then lets
  // the change cross with a margin
  task automatic cross_await(input logic [31:0] mask, input logic [31:0] value, input string what);
    longint limit = cycle + 4000;
    while ((cross_probe_levels() & mask) !== (value & mask)) begin
      cross_probe_edge();
      if (cycle > limit) begin
        fail($sformatf("%s: core levels %08h under %08h never reached %08h", what,
                       cross_probe_levels(), mask, value & mask));
        return;
      end
    end
    repeat (2 * CROSS_EDGES + 4) @(negedge hclk);
  endtask

  // One window of reads. The action comes offset ns after the first read is
  // issued: 0 drops core_rst_n, 1 raises it, 2 releases every slice but the
  // late one after the preamble, 3 releases the late slice.
  task automatic cross_window(input int action, input real offset, input int late, input string what);
    logic [31:0] mask;
    logic [31:0] value;
    cross_stop = 0;
    @(negedge hclk);
    fork
      cross_train(what);
      begin
        #(offset);
        case (action)
          0: begin
            drop_core_pin();
            mask = 32'h00FF_FF06;
            value = 32'h0000_0002;
          end
          1: begin
            ports_away_from_edges();
            core_rst_n = 1'b1;
            ingress_reset_to = cycle + 1 + RESET_REACH_EDGES - 2;
            request_release(committed);
            mask = 32'h0000_0006;
            value = 32'h0000_0004;
          end
          2: begin
            @(negedge core_clk);
            #0.05;
            for (int s = 0; s < SLICES; s++) if (s != late) drive_hold[s] = 0;
            mask = 32'h0000_FF00 & ~(32'h100 << late);
            value = mask;
          end
          default: begin
            @(negedge core_clk);
            #0.05;
            drive_hold[late] = 0;
            mask = (32'h100 << late) | (32'h1_0000 << late);
            value = mask;
          end
        endcase
        cross_await(mask, value, what);
        cross_stop = 1;
      end
    join
  endtask

  // Judges every read of the round against the core levels and counts the
  // placements that each change met
  task automatic cross_judge(input string what);
    longint hclk_ps = ports_ps(hclk_period);

    foreach (cross_reads[i]) begin
      cross_read_t r = cross_reads[i];
      longint first_edge = r.at - (CROSS_EDGES - 1) * hclk_ps;
      if (r.value[0] !== 1'b0 || r.value[7:3] !== '0 || r.value[31:24] !== '0)
        fail($sformatf("%s: STATUS %08h at %0d ps, bits other than the core levels not 0", what, r.value, r.at));
      for (int b = 0; b < 32; b++) begin
        logic old_level;
        logic tie_level;
        if (!CROSS_BITS[b]) continue;
        old_level = cross_level_at(b, first_edge, 1'b0);
        tie_level = cross_level_at(b, first_edge, 1'b1);
        cross_judged++;
        if ($isunknown(r.value[b])) begin
          fail($sformatf("%s: STATUS bit %0d is %b at %0d ps", what, b, r.value[b], r.at));
        end else if (r.value[b] !== old_level) begin
          if (tie_level === r.value[b]) cross_ties++;
          else fail($sformatf("%s: STATUS %08h at %0d ps: bit %0d reads %b, the core level %0d hclk edges before was %b",
                              what, r.value, r.at, b, r.value[b], CROSS_EDGES - 1, old_level));
        end
      end
    end

    foreach (cross_changes[k]) begin
      cross_change_t c = cross_changes[k];
      longint next_at = 64'h7FFF_FFFF_FFFF_FFFF;
      int k_class = cross_class(c.index);
      int dir = (c.value === 1'b1) ? 0 : 1;
      int first_new = -1;
      bit seen_new = 0;
      longint gap = -1;
      int offset_bin;
      for (int m = k + 1; m < cross_changes.size(); m++)
        if (cross_changes[m].index == c.index) begin
          next_at = cross_changes[m].at;
          break;
        end
      foreach (cross_reads[i]) begin
        longint d = cross_reads[i].at - c.at;
        int p;
        if (d <= -hclk_ps || cross_reads[i].at >= next_at) continue;
        p = (d > 0) ? int'((d + hclk_ps - 1) / hclk_ps) : 0;
        if (gap < 0) begin
          gap = ((d % hclk_ps) + hclk_ps) % hclk_ps;
          if (gap == 0) gap = hclk_ps;
        end
        offset_bin = int'((gap - 1) * 3 / hclk_ps);
        if (p < CROSS_SPAN) begin
          cross_cover[k_class][dir][p][offset_bin]++;
          if (k_class >= 2) cross_slices[k_class - 2][dir][(c.index - 8) % 8][p]++;
        end
        if (cross_reads[i].value[c.index] === c.value) begin
          if (!seen_new) first_new = p;
          seen_new = 1;
        end else if (seen_new) begin
          fail($sformatf("%s: STATUS bit %0d went back to %b at %0d ps after showing the change of core edge %0d",
                         what, c.index, cross_reads[i].value[c.index], cross_reads[i].at, c.core_edge));
        end
      end
      if (gap > 0) cross_phase[k_class][dir][int'((gap - 1) / 100)]++;
      if (first_new >= 0 && first_new < 8) cross_first_new[k_class][dir][first_new]++;
    end
  endtask

  // The reload request rises at an hclk edge and running follows a fixed
  // number of core cycles after the core first samples it, so the rise of
  // running always falls in the same third of the hclk cycle. Only its
  // placements are counted, over whichever offset it meets.
  function automatic bit cross_complete();
    for (int k = 0; k < 4; k++)
      for (int dir = 0; dir < 2; dir++)
        for (int p = 0; p < CROSS_SPAN; p++)
          if (k == 1 && dir == 0) begin
            if (cross_cover[k][dir][p][0] + cross_cover[k][dir][p][1] + cross_cover[k][dir][p][2] == 0) return 0;
          end else begin
            for (int o = 0; o < 3; o++)
              if (cross_cover[k][dir][p][o] == 0) return 0;
          end
    for (int k = 0; k < 2; k++)
      for (int dir = 0; dir < 2; dir++)
        for (int s = 0; s < SLICES; s++)
          for (int p = 0; p < CROSS_SPAN; p++)
            if (cross_slices[k][dir][s][p] == 0) return 0;
    for (int k = 0; k < 4; k++)
      for (int dir = 0; dir < 2; dir++)
        if (!(k == 1 && dir == 0))
          for (int b = 0; b < 20; b++)
            if (cross_phase[k][dir][b] == 0) return 0;
    return 1;
  endfunction

  function automatic void cross_report();
    for (int k = 0; k < 4; k++)
      for (int dir = 0; dir < 2; dir++) begin
        string grid = "";
        string phases = "";
        string firsts = "";
        for (int p = 0; p < CROSS_SPAN; p++)
          grid = {grid, $sformatf(" p%0d:%0d/%0d/%0d", p, cross_cover[k][dir][p][0],
                                  cross_cover[k][dir][p][1], cross_cover[k][dir][p][2])};
        for (int b = 0; b < 20; b++) phases = {phases, (cross_phase[k][dir][b] > 0) ? "x" : "."};
        for (int p = 0; p < 8; p++)
          if (cross_first_new[k][dir][p] > 0) firsts = {firsts, $sformatf(" p%0d:%0d", p, cross_first_new[k][dir][p])};
        $display("CROSS %s %s: reads at edge p after the change, by offset 0/1/2 core cycles:%s",
                 cross_class_name(k), dir ? "fall" : "rise", grid);
        $display("CROSS %s %s: change to next hclk edge, 100 ps bins 0-2000 ps [%s], first new level read at%s",
                 cross_class_name(k), dir ? "fall" : "rise", phases, firsts);
      end
    for (int k = 0; k < 2; k++)
      for (int dir = 0; dir < 2; dir++) begin
        string text = "";
        for (int s = 0; s < SLICES; s++) begin
          text = {text, $sformatf(" %0d:", s)};
          for (int p = 0; p < CROSS_SPAN; p++) text = {text, (cross_slices[k][dir][s][p] > 0) ? "x" : "."};
        end
        $display("CROSS %s %s per slice, edges p0-p%0d:%s", cross_class_name(k + 2), dir ? "fall" : "rise",
                 CROSS_SPAN - 1, text);
      end
    note($sformatf("status_cross: %0d bit samples judged, %0d of them at a coincident core and hclk edge",
                   cross_judged, cross_ties));
  endfunction

  // START_ERROR after a start, from the arming span of the reference and
  // each slice's start edge
  task automatic cross_check_start(input int late, input string what);
    logic [31:0] value;
    int      r = reference_slice;
    longint  p0;
    longint  span;
    longint  first;
    if (r < 0) begin
      fail($sformatf("%s: no reference slice resolved", what));
      return;
    end
    p0 = find_marker(r, 0, 1'b1);
    span = edge_of_tenth_sof(r, p0) - accepted[r][p0].edge_;
    first = start_edge[0];
    for (int s = 1; s < SLICES; s++) if (start_edge[s] < first) first = start_edge[s];
    status(value);
    if (value[2:0] !== 3'b100 || value[15:8] !== 8'hFF)
      fail($sformatf("%s: STATUS %08h after the start, expected running and every slice started", what, value));
    for (int s = 0; s < SLICES; s++) begin
      longint gap = start_edge[s] - first;
      int expect_bit = (gap > span + 16) ? 1 : (gap + 16 < span) ? 0 : -1;
      if (expect_bit >= 0 && value[16 + s] !== expect_bit[0])
        fail($sformatf("%s: START_ERROR[%0d] = %b, slice started %0d cycles after the first, arming span %0d cycles",
                       what, s, value[16 + s], gap, span));
    end
    if (start_edge[late] - first <= span + 16)
      fail($sformatf("%s: bench started slice %0d only %0d cycles late, arming span %0d", what, late,
                     start_edge[late] - first, span));
    note($sformatf("%s: STATUS %08h, slice %0d started %0d cycles after the first, arming span %0d cycles",
                   what, value, late, start_edge[late] - first, span));
  endtask

  // Core reset, reload, preamble and two starts, with STATUS read in
  // every window. step moves the reads by whole hclk cycles against the
  // action, shift by core cycles.
  task automatic cross_round(input int round, input int late);
    string what = $sformatf("status_cross round %0d", round);
    int step = round % 3;
    int shift = (round / 3) % 3;
    real offset = hclk_period * (1 + step) + ports_core_period() * shift + 0.17;
    longint first;
    longint limit;

    cross_reads.delete();
    cross_changes.delete();
    cross_baseline = cross_level;

    // Falls at the core reset
    cross_window(0, offset, late, {what, ", core reset"});
    first = ingress_reset_from - RESET_REACH_EDGES + 1;
    while (cycle < first + CORE_RESET_MIN) @(negedge core_clk);

    // Short preamble, then every slice waits until released
    preamble_all();
    for (int s = 0; s < SLICES; s++) begin
      preamble_gap[s] = 0;
      drive_hold[s] = 1;
      hold_release[s] = 1 + 10 * PREAMBLE_FRAME_BLOCKS;
    end
    drive_all(DRIVE_FULL);

    // Release, reload and running
    cross_window(1, offset, late, {what, ", release"});

    // Start of every slice but the late one, after the arming
    limit = cycle + 4000;
    for (int s = 0; s < SLICES; s++)
      while (preamble_left[s] != 0 && cycle < limit) @(negedge core_clk);
    if (cycle >= limit) fail($sformatf("%s: preamble not taken", what));
    wait_cycles(PREAMBLE_GAP);
    cross_window(2, offset, late, {what, ", start"});

    // The late slice starts well beyond the arming span
    wait_cycles(CROSS_LATE_GAP);
    cross_window(3, offset, late, {what, $sformatf(", late start of slice %0d", late)});

    wait_started(what);
    cross_check_start(late, what);
    cross_judge(what);
  endtask

  task automatic test_status_cross();
    int round = 0;
    bring_up(DRIVE_FULL, 1'b1);
    if (!require_probe("status_cross")) return;
    wait_frames(1, "status_cross start");
    @(negedge core_clk);
    #0.001;
    cross_level = cross_probe_levels();
    cross_last_edge = ports_ps(core_rise_time);
    fork
      cross_record();
    join_none
    wait_cycles(4);

    // Each slice is late in turn, so every START_ERROR bit rises and falls
    while (round < 24 || (!cross_complete() && round < 300)) begin
      cross_round(round, round % SLICES);
      round++;
      if (failures > 0) break;
    end
    cross_report();
    note($sformatf("status_cross: %0d rounds", round));
    if (failures == 0 && !cross_complete())
      fail($sformatf("status_cross: %0d rounds did not reach every placement of every level", round));
    wait_frames(2, "status_cross line");
  endtask

  // ==========================================================================
  // Scan and test ports outside shift
  // ==========================================================================
  // With test_mode high each reset pin drives its domain directly. A core
  // reset then takes the top's flops at the first edge that sees the pin,
  // and the slice's registered reset with them, so trib_ready is low and
  // line_valid 0 from that edge on. The hclk side drops a cut access at the
  // first edge that sees hresetn low, and an access captured at the first
  // edge after it rises completes at the fourth. STATUS shows a core change
  // at the third hclk edge after the core edge that made it.
  localparam int PORTS_BYPASS_END = 4;

  // test_mode changes away from both clocks' rising edges
  task automatic ports_test_mode(input bit level);
    @(negedge hclk);
    ports_away_from_edges();
    test_mode = level;
  endtask

  // Waits for a falling core edge whose next rising core edge has a rising
  // hclk edge less than two core cycles after it, so that a change two core
  // edges later would reach STATUS one hclk edge later. With line set, the
  // line must carry blocks and every slice take them at that edge.
  task automatic ports_place(input bit line, input string what, output realtime next_core, output bit found);
    longint limit = cycle + 2000;
    real lead;
    found = 0;
    while (cycle < limit) begin
      @(negedge core_clk);
      lead = ports_hclk_lead(next_core);
      if (lead > 0.1 && lead < 2.0 * ports_core_period() - 0.1 &&
          (!line || (line_valid !== '0 && trib_ready === '1))) begin
        found = 1;
        return;
      end
    end
    fail($sformatf("%s: no core edge found to place the pin against", what));
  endtask

  // A STATUS read whose first data-phase edge is the third rising hclk edge
  // after the core edge at change
  task automatic ports_status_after(input realtime change, output logic [31:0] value);
    realtime first = ports_hclk_after(change);
    ahb_resp_e resp;
    int waits;
    do @(negedge hclk);
    while ($realtime < first + hclk_period / 2.0 - 0.01);
    if ($realtime > first + hclk_period / 2.0 + 0.01)
      fail($sformatf("test ports: STATUS read placed at %.3f ns, after the edge at %.3f ns", $realtime, first));
    ahb.access(1'b0, REG_STATUS, '0, 3'd2, 1'b1, value, resp, waits);
    if (resp != AHB_OKAY || waits != 1)
      fail($sformatf("test ports: STATUS read got %s after %0d wait states", resp.name(), waits));
  endtask

  // Core reset in test mode, from pin to pin
  task automatic ports_core_bypass();
    realtime next_core;
    realtime fall_at;
    realtime rise_at;
    longint  fall_edge;
    logic [31:0] value;
    ahb_resp_e resp;
    bit found;

    // Slices idle with room and the line draining, so that every
    // trib_ready is high and the line carries blocks at the edge before
    drive_all(DRIVE_OFF);
    wait_cycles(32);
    ports_place(1'b1, "test_mode core reset", next_core, found);
    if (!found) return;
    note($sformatf("test ports: core_rst_n falls in test mode before core edge %0d, %.3f ns before the next hclk edge, line_valid %b",
                   cycle + 1, ports_hclk_after(next_core) - next_core, line_valid));
    #(0.1 * ports_core_period());
    core_rst_n = 1'b0;
    fall_at = next_core;
    fall_edge = cycle + 1;
    ingress_reset_from = fall_edge;
    ingress_reset_to = -1;
    // The model holds the line quiet from its argument plus two edges
    core_reset_asserted(fall_edge - RESET_REACH_EDGES + 1);

    fork
      begin
        for (int k = 0; k < 2; k++) begin
          @(negedge core_clk);
          if (line_valid !== '0 || trib_ready !== '0)
            fail($sformatf("test ports: %0d edges after core_rst_n fell in test mode, line_valid %b trib_ready %b, expected 0 from the first",
                           k + 1, line_valid, trib_ready));
        end
      end
      begin
        ports_status_after(fall_at, value);
        if (value[2:1] !== 2'b01 || value[23:8] !== '0)
          fail($sformatf("test ports: STATUS %08h at the third hclk edge after the first core edge of the reset in test mode, expected core in reset and no level",
                         value));
        ahb.read(REG_MARKERS, value, resp);
        if (resp != AHB_ERROR)
          fail($sformatf("test ports: MARKER_ERRORS read during the core reset in test mode got %s", resp.name()));
      end
    join

    // Release at the first edge that sees the pin high
    while (cycle < fall_edge + CORE_RESET_MIN) @(negedge core_clk);
    preamble_all();
    drive_all(DRIVE_FULL);
    ports_place(1'b0, "test_mode core release", next_core, found);
    if (!found) return;
    note($sformatf("test ports: core_rst_n rises in test mode before core edge %0d, %.3f ns before the next hclk edge",
                   cycle + 1, ports_hclk_after(next_core) - next_core));
    #(0.1 * ports_core_period());
    core_rst_n = 1'b1;
    rise_at = next_core;
    ingress_reset_to = cycle + 1;
    request_release(committed);
    ports_status_after(rise_at, value);
    if (value[2:1] !== 2'b00)
      fail($sformatf("test ports: STATUS %08h at the third hclk edge after the first core edge that saw core_rst_n high in test mode, expected out of reset and not yet running",
                     value));
    wait_running("test_mode core release");
    wait_not_pending("test_mode core release");
    wait_started("test_mode core release");
  endtask

  // hresetn in test mode: a counter read cut in its data phase, then the
  // first access after the pin rises
  task automatic ports_hclk_bypass();
    logic [31:0] value;
    ahb_resp_e   resp;
    int          waits;
    longint      ended_edge = -1;
    longint      fall_edge = -1;
    longint      rise_edge = -1;
    longint      status_end = -1;

    @(negedge hclk);
    fork
      begin
        ahb.access(1'b0, REG_MARKERS + 12'h4, '0, 3'd2, 1'b1, value, resp, waits);
        ended_edge = hclk_cycle;
      end
      begin
        // The pin falls after the first data-phase edge
        repeat (2) @(negedge hclk);
        hresetn = 1'b0;
        fall_edge = hclk_cycle;
        hclk_reset_values();
        release_hclk_reset(HCLK_RESET_MIN);
        rise_edge = hclk_cycle;
        wait (ended_edge >= 0);
        ahb.access(1'b0, REG_STATUS, '0, 3'd2, 1'b1, value, resp, waits);
        status_end = hclk_cycle;
      end
    join

    note($sformatf("test ports: hresetn in test mode fell after hclk edge %0d and rose after %0d, the cut read ended at %0d, the next read at %0d",
                   fall_edge, rise_edge, ended_edge, status_end));
    if (ended_edge != fall_edge + 2)
      fail($sformatf("test ports: counter read cut by hresetn in test mode ended at hclk edge %0d, pin fell after edge %0d, expected the edge after the first that sees it",
                     ended_edge, fall_edge));
    if (status_end != rise_edge + PORTS_BYPASS_END)
      fail($sformatf("test ports: STATUS read captured at the first edge after hresetn rose in test mode ended %0d edges after the pin rose, expected %0d",
                     status_end - rise_edge, PORTS_BYPASS_END));
    if (resp != AHB_OKAY || value !== 32'h0000_FF04)
      fail($sformatf("test ports: first STATUS read after hresetn in test mode got %s %08h, expected OKAY 0000FF04",
                     resp.name(), value));
    ahb.read_expect(REG_ID, ID_VALUE, '1, "test ports: ID after hresetn in test mode");
    ahb.read_expect(REG_SWITCH, 32'h0, '1, "test ports: SWITCH after hresetn in test mode");
    ahb.read_expect(REG_MAP, 32'h000F_FFFF, '1, "test ports: MAP[0] after hresetn in test mode");
    check_committed("test ports: after hresetn in test mode");
  endtask

  // Scan and test port checks that hold on the netlists as well. Needs the
  // line started at full rate, no commit pending and no other access on the
  // bus. Returns with test_mode low, every slice at full rate, the line
  // restarted from the committed copy and the register file reset.
  task automatic check_test_ports();
    longint from = cycle;
    if (scan_en !== 1'b0) fail("test ports: scan_en high outside shift");
    ports_test_mode(1'b1);
    wait_cycles(16);
    ports_core_bypass();
    ports_hclk_bypass();
    ports_test_mode(1'b0);
    note($sformatf("test ports: checks took %0d core cycles", cycle - from));
  endtask

  // --------------------------------------------------------------------------
  // test_ports: the checks above after a bring-up, and scan_en in the RTL
  // --------------------------------------------------------------------------
  // In the RTL the chains are tied to 0 behind the AND with scan_en, so
  // scan_out stays 0 even with scan_en high. The bench raises scan_en only
  // while the core is in reset, because every clock gate then passes its
  // clock and the registers behind them load, which only a reset makes
  // harmless. Only the probe of the own runs drives scan_en.
  task automatic ports_scan_in_reset(input bit mode, input string what);
    assert_core_reset(0.3);
    wait_cycles(8);
    if (mode) ports_test_mode(1'b1);
    @(negedge hclk);
    ports_away_from_edges();
    probe_scan_en = 1'b1;
    #0.001;
    if (scan_en !== 1'b1) fail($sformatf("%s: scan_en did not follow the probe", what));
    repeat (16) begin
      @(negedge hclk);
      if (scan_out !== '0) fail($sformatf("%s: scan_out %h with scan_en high in the RTL", what, scan_out));
    end
    ports_away_from_edges();
    probe_scan_en = 1'b0;
    hold_core_reset(CORE_RESET_MIN);
    if (mode) ports_test_mode(1'b0);
    restart_core(what);
    check_committed(what);
    wait_frames(2, what);
  endtask

  task automatic test_test_ports();
    config_t c;
    int k;
    int resp;
    logic [31:0] value;

    // Line, registers and counters with random scan_in
    bring_up(DRIVE_FULL, 1'b1);
    if (!require_probe("test_ports")) return;
    if (!ports_scan_noise || scan_in === '0) fail("test_ports: scan_in is held still in this run");
    wait_frames(2, "test_ports start");
    c = random_config(120, 160);
    commit_config(c, 1'b1, "test_ports commit", k);
    if (k < 0) return;
    wait_checked_frame(20 * k + 1, "test_ports switch");
    stage(random_config(120, 160));
    for (int s = 0; s < SLICES; s++)
      ahb.read_expect(REG_MAP + 12'(4 * s), {12'h0, staging.map[s]}, '1, $sformatf("test_ports: MAP[%0d]", s));
    for (int s = 0; s < SLICES; s++) begin
      ahb.read_expect(REG_ECC_CORR + 12'(4 * s), 32'h0, '1, $sformatf("test_ports: ECC_CORRECTED[%0d]", s));
      ahb.read_expect(REG_ECC_UNCORR + 12'(4 * s), 32'h0, '1, $sformatf("test_ports: ECC_UNCORRECTABLE[%0d]", s));
      ahb.read_expect(REG_MARKERS + 12'(4 * s), 32'h0, '1, $sformatf("test_ports: MARKER_ERRORS[%0d]", s));
    end
    status(value);
    if (value !== 32'h0000_FF04) fail($sformatf("test_ports: STATUS %08h, expected 0000FF04", value));

    check_test_ports();
    wait_frames(2, "test_ports after the checks");

    // RTL only: scan_en high during a core reset, alone and with test_mode
    ports_scan_in_reset(1'b0, "test_ports: scan_en in core reset");
    ports_scan_in_reset(1'b1, "test_ports: scan_en and test_mode in core reset");
    reg_read(REG_STATUS, value, resp);
    if (resp != 0 || value !== 32'h0000_FF04) fail($sformatf("test_ports: STATUS %08h at the end", value));
  endtask
