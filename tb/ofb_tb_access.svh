// ============================================================================
// ofb_tb_access.svh : INJECT against a broadcast, access after hresetn
// ============================================================================

  // --------------------------------------------------------------------------
  // Slave response at the port
  // --------------------------------------------------------------------------
  // hreadyout and hresp change only at rising edges, so the sample at the
  // falling edge that follows rising edge n holds the slave's answer for the
  // cycle that ends at edge n + 1.
  bit          slave_watch = 0;
  logic        slave_ready [longint];
  logic        slave_error [longint];
  logic [31:0] slave_rdata [longint];


  function automatic void slave_clear();
    slave_ready.delete();
    slave_error.delete();
    slave_rdata.delete();
  endfunction

  // Edge that closes the data phase of an access captured at edge capture,
  // -1 if the port has not closed it by edge limit
  function automatic longint slave_end(longint capture, longint limit);
    for (longint n = capture; n < limit; n++)
      if (slave_ready.exists(n) && slave_ready[n] === 1'b1) return n + 1;
    return -1;
  endfunction

  // hreadyout high and hresp low in every cycle from edge first to edge last
  function automatic bit slave_idle(longint first, longint last);
    for (longint n = first; n < last; n++)
      if (!slave_ready.exists(n) || slave_ready[n] !== 1'b1 || slave_error[n] !== 1'b0) return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Placement of an INJECT request against a broadcast
  // --------------------------------------------------------------------------
  // Probe values written at a falling edge are read at the next rising edge
  // of the same clock, away from the probe's own update.
  typedef enum int {
    PLACE_NONE, PLACE_BEFORE, PLACE_ACROSS_FIRST, PLACE_INSIDE,
    PLACE_ACROSS_LAST, PLACE_ACROSS_BOTH, PLACE_AFTER
  } place_e;

  bit      place_watch = 0;
  longint  watch_hclk_edges = 0;
  longint  watch_core_edges = 0;
  realtime watch_hclk_time = 0;
  logic    watch_request = 1'b0;
  realtime request_rise_time;
  realtime request_fall_time;
  longint  request_rise_edge;
  longint  broadcast_cycles [$];
  longint  inject_cycles [$];
  realtime core_edge_time [longint];

  // The watchers run only in the runs of this file, so that the sign-off
  // runs carry no process of theirs
  task automatic access_watchers();
    watch_hclk_edges = hclk_cycle;
    watch_core_edges = cycle;
    fork
      forever begin
        @(negedge hclk);
        if (slave_watch) begin
          slave_ready[hclk_cycle] = hreadyout;
          slave_error[hclk_cycle] = hresp;
          slave_rdata[hclk_cycle] = hrdata;
        end
      end
      forever begin
        @(posedge hclk);
        watch_hclk_edges++;
        if (place_watch) begin
          if (probe_access_request === 1'b1 && watch_request !== 1'b1 && request_rise_edge < 0) begin
            request_rise_edge = watch_hclk_edges - 1;
            request_rise_time = watch_hclk_time;
          end else if (probe_access_request !== 1'b1 && watch_request === 1'b1 && request_rise_edge >= 0 &&
                       request_fall_time < 0) begin
            request_fall_time = watch_hclk_time;
          end
        end
        watch_request = probe_access_request;
        watch_hclk_time = $realtime;
      end
      forever begin
        @(posedge core_clk);
        watch_core_edges++;
        if (place_watch) begin
          core_edge_time[watch_core_edges] = $realtime;
          if (probe_broadcast === 1'b1 && probe_config_addr !== 4'd3) broadcast_cycles.push_back(probe_core_cycle);
          if (probe_broadcast === 1'b1 && probe_config_addr === 4'd3) inject_cycles.push_back(probe_core_cycle);
        end
      end
    join_none
  endtask

  function automatic void place_watch_start();
    request_rise_time = -1.0;
    request_fall_time = -1.0;
    request_rise_edge = -1;
    broadcast_cycles.delete();
    inject_cycles.delete();
    core_edge_time.delete();
    watch_request = probe_access_request;
    place_watch = 1;
  endfunction

  // First core edge after time t, which is the first to sample a level that
  // an hclk edge set at t
  function automatic longint core_edge_after(realtime t);
    foreach (core_edge_time[c]) if (core_edge_time[c] > t) return c;
    return -1;
  endfunction

  function automatic bit in_broadcast(longint w);
    foreach (broadcast_cycles[i]) if (broadcast_cycles[i] == w) return 1;
    return 0;
  endfunction

  function automatic string place_name(place_e p);
    case (p)
      PLACE_BEFORE:       return "before";
      PLACE_ACROSS_FIRST: return "across the first cycle";
      PLACE_INSIDE:       return "inside";
      PLACE_ACROSS_LAST:  return "across the last cycle";
      PLACE_ACROSS_BOTH:  return "across both ends";
      PLACE_AFTER:        return "after";
      default:            return "none";
    endcase
  endfunction

  // Result of one placement, read once the request has fallen and the
  // broadcast has passed
  typedef struct {
    place_e  place;
    bit      made;
    realtime rise;
    realtime fall;
    realtime first;
    realtime last;
    longint  seen_from;
    longint  seen_to;
    longint  inject_cycle;
  } placement_t;

  // The first synchronizer flop holds the request high from the first core
  // edge after its rise to the first after its fall. The agent can write
  // the INJECT two edges after each of those samples, from seen_from to
  // seen_to, and makes it at the first of them with no broadcast write.
  function automatic bit place_result(string what, output placement_t p);
    longint rise_edge;
    longint fall_edge;
    p.place = PLACE_NONE;
    p.made = 0;
    p.inject_cycle = inject_cycles.size() > 0 ? inject_cycles[0] : -1;
    if (request_rise_time < 0 || request_fall_time < 0) begin
      fail($sformatf("%s: bench saw no whole INJECT request at the access channel", what));
      return 0;
    end
    if (broadcast_cycles.size() != SLICES + 2 ||
        broadcast_cycles[SLICES + 1] - broadcast_cycles[0] != SLICES + 1) begin
      fail($sformatf("%s: bench saw %0d broadcast cycles, not one broadcast of %0d", what,
                     broadcast_cycles.size(), SLICES + 2));
      return 0;
    end
    rise_edge = core_edge_after(request_rise_time);
    fall_edge = core_edge_after(request_fall_time);
    if (rise_edge < 0 || fall_edge < 0 || !core_edge_time.exists(broadcast_cycles[SLICES + 1] + 1)) begin
      fail($sformatf("%s: bench watch ended before the request and the broadcast", what));
      return 0;
    end
    p.rise = request_rise_time;
    p.fall = request_fall_time;
    p.first = core_edge_time[broadcast_cycles[0]];
    p.last = core_edge_time[broadcast_cycles[SLICES + 1] + 1];
    p.seen_from = rise_edge + 2;
    p.seen_to = fall_edge + 1;
    for (longint w = p.seen_from; w <= p.seen_to; w++)
      if (!in_broadcast(w)) begin
        p.made = 1;
        break;
      end
    if (p.fall <= p.first) p.place = PLACE_BEFORE;
    else if (p.rise >= p.last) p.place = PLACE_AFTER;
    else if (p.rise < p.first && p.fall > p.last) p.place = PLACE_ACROSS_BOTH;
    else if (p.rise < p.first) p.place = PLACE_ACROSS_FIRST;
    else if (p.fall > p.last) p.place = PLACE_ACROSS_LAST;
    else p.place = PLACE_INSIDE;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // inject_broadcast: INJECT against a commit or reload broadcast
  // --------------------------------------------------------------------------
  localparam int INJECT_SLICE = 2;
  localparam int HELD_SLICE   = 5;

  int place_hits [2][7];
  int inject_made_hits [2][2];
  int inject_made_before = 0;
  int inject_refused = 0;

  // Sparse maps keep a switch within two multiframes of input. Slot 0 of
  // slices 0 and 7 tells the new configuration from both a and b.
  function automatic config_t broadcast_config(config_t a, config_t b);
    config_t c = random_config(40, 80);
    c.map[INJECT_SLICE] |= 20'h0F00F;
    c.map[HELD_SLICE] |= 20'hF00F0;
    c.map[0][0] = ~(a.map[0][0] & b.map[0][0]);
    c.map[7][0] = ~(a.map[7][0] | b.map[7][0]);
    c.oh_sm = a.oh_sm ^ b.oh_sm ^ 16'h0101;
    return c;
  endfunction

  // SWITCH reads 0 after hresetn, then the number that the core names,
  // which for a new commit differs from old
  task automatic await_named_switch(input int old, input string what, output int k);
    logic [31:0] value;
    int resp;
    longint limit = cycle + 3000;
    do begin
      reg_read(REG_SWITCH, value, resp);
      if (cycle > limit) break;
    end while (value[5:0] == 6'd0 || int'(value[5:0]) == old);
    k = int'(value[5:0]);
    if (k == 0 || k == old) begin
      fail($sformatf("%s: SWITCH reads %0d, no switch named for the commit that the core broadcast", what, k));
      k = -1;
    end
  endtask

  // The INJECT captured at edge inject_edge, with hresetn first seen at
  // reset_edge when it is cut: its response at the port, its placement
  // against the broadcast, and the flip that it left in INJECT_SLICE
  task automatic judge_inject(input string what, input longint inject_edge, input longint reset_edge,
                              input longint rise_cycle, input longint position, input bit after_core_reset);
    placement_t p;
    longint ended = slave_end(inject_edge, (rise_cycle > 0) ? rise_cycle : hclk_cycle);
    bit cut = reset_edge > 0 && (ended < 0 || ended > reset_edge);
    int expect_made;

    if (ended < 0) begin
      fail($sformatf("%s: INJECT data phase never closed", what));
      return;
    end else if (cut) begin
      if (ended != reset_edge + 1 || !slave_idle(reset_edge, rise_cycle))
        fail($sformatf("%s: INJECT cut by hresetn closed at edge %0d, the reset's first edge was %0d",
                       what, ended, reset_edge));
    end else if (slave_error[ended - 1] !== 1'b0) begin
      // Refused while the register file still sees the core in reset
      if (!after_core_reset || request_rise_edge >= 0) fail($sformatf("%s: INJECT got ERROR", what));
      inject_refused++;
      note($sformatf("%s: INJECT refused with ERROR while the core was seen in reset", what));
      if (position >= 0) begin
        wait_slice_checked(INJECT_SLICE, position + 2 * FRAME_BLOCKS);
        ecc_expect(INJECT_SLICE, 0, 0, $sformatf("%s (refused)", what));
      end
      return;
    end

    if (!place_result(what, p)) return;
    expect_made = cut ? int'(p.made) : 1;
    place_hits[cut][int'(p.place)]++;
    inject_made_hits[cut][expect_made]++;
    if (p.inject_cycle >= 0 && p.inject_cycle < broadcast_cycles[0]) inject_made_before++;
    $display("PLACE %s: %s, request %.3f to %.3f ns, broadcast %.3f to %.3f ns, core edges %0d to %0d against broadcast %0d to %0d, INJECT write %0d, %s, %s",
             what, cut ? "cut" : "not cut", p.rise, p.fall, p.first, p.last, p.seen_from, p.seen_to,
             broadcast_cycles[0], broadcast_cycles[SLICES + 1], p.inject_cycle, place_name(p.place),
             expect_made ? "made" : "not made");
    if (!cut && !p.made)
      fail($sformatf("%s: bench placement rule gives no INJECT for a request that was not cut", what));
    wait_slice_checked(INJECT_SLICE, position + 2 * FRAME_BLOCKS);
    ecc_expect(INJECT_SLICE, expect_made, 0, $sformatf("%s (%s, %s)", what, place_name(p.place),
                                                       expect_made ? "made" : "not made"));
  endtask

  // hresetn first seen offset edges after the INJECT's capture, then an
  // access in the first cycle after the pin rises
  task automatic cut_inject(input string what, input longint reset_edge, output longint rise_cycle);
    while (hclk_cycle < reset_edge - 3) @(negedge hclk);
    hresetn = 1'b0;
    hclk_reset_values();
    release_hclk_reset(HCLK_RESET_MIN);
    rise_cycle = hclk_cycle;
    access_after_hclk_reset(what, 1'b0);
  endtask

  task automatic place_watch_stop();
    wait_cycles(64);
    place_watch = 0;
    slave_watch = 0;
  endtask

  // COMMIT captured at edge A and INJECT at edge A + gap. gap 2 puts the
  // INJECT's address phase into the COMMIT's last data-phase cycle. With
  // offset above 0, hresetn is first seen offset edges after the INJECT's
  // capture. The core broadcasts the commit in every case.
  task automatic prompt_case(input int gap, input int offset, input int index);
    string what = $sformatf("prompt commit, INJECT gap %0d, offset %0d", gap, offset);
    config_t next = broadcast_config(cfg_line, cfg_line);
    logic [31:0] word = inject_word(INJECT_SLICE, (37 * index + 11) % 128, 0, 1'b0);
    longint base;
    longint commit_edge;
    longint inject_edge;
    longint reset_edge = -1;
    longint rise_cycle = -1;
    int k;

    stage(next);
    ecc_expect(INJECT_SLICE, 0, 0, $sformatf("%s: before", what));
    await_channel_idle();
    slave_clear();
    slave_watch = 1;
    place_watch_start();
    @(negedge hclk);
    base = hclk_cycle;
    commit_edge = (gap == 2) ? base + 2 : base + 1;
    inject_edge = commit_edge + gap;
    if (offset > 0) reset_edge = inject_edge + offset;
    fork
      begin
        logic [31:0] data;
        ahb_resp_e resp;
        int waits;
        if (gap == 2) begin
          bit writes [$] = '{1'b1, 1'b1};
          logic [11:0] addrs [$] = '{REG_COMMIT, REG_INJECT};
          logic [31:0] words [$] = '{32'h1, word};
          logic [31:0] reads [$];
          ahb.pipelined(writes, addrs, words, 1'b0, reads);
        end else begin
          ahb.access(1'b1, REG_COMMIT, 32'h1, 3'd2, 1'b1, data, resp, waits);
          if (resp != AHB_OKAY) fail($sformatf("%s: COMMIT got %s", what, resp.name()));
          repeat (gap - 3) @(negedge hclk);
          ahb.access(1'b1, REG_INJECT, word, 3'd2, 1'b1, data, resp, waits);
        end
      end
      if (offset > 0) cut_inject(what, reset_edge, rise_cycle);
    join
    place_watch_stop();
    judge_inject(what, inject_edge, reset_edge, rise_cycle, next_position(INJECT_SLICE), 1'b0);

    request_switch(next);
    if (offset == 0) begin
      committed = next;
      finish_commit(-1, what, k);
    end else begin
      await_named_switch(last_switch, what, k);
      if (k >= 0) begin
        name_switch(k);
        last_switch = k;
      end
      check_committed(what);
    end
    if (k < 0) return;
    wait_checked_frame(20 * k + 1, $sformatf("%s switch", what));
  endtask

  // Holds HELD_SLICE before the first block of multiframe k, where the switch
  // is named, until every other unit has swapped. The switch cannot end, so
  // a commit accepted after an hresetn waits in the channel until the bench
  // releases the slice.
  task automatic hold_switch(input int k, input string what);
    longint limit = cycle + 3 * MULTIFRAME_BLOCKS;
    bit others = 0;
    while (ingress_multiframe(HELD_SLICE) < k - 1 && cycle < limit) @(negedge core_clk);
    if (ingress_multiframe(HELD_SLICE) != k - 1) begin
      fail($sformatf("%s: bench found slice %0d in multiframe %0d, not before switch multiframe %0d",
                     what, HELD_SLICE, ingress_multiframe(HELD_SLICE), k));
      return;
    end
    mfs_gate[HELD_SLICE] = 1;
    while (!others && cycle < limit) begin
      @(posedge core_clk);
      others = probe_sequencer_swapped === 1'b1 && probe_slice_swapped[HELD_SLICE] === 1'b0;
      for (int s = 0; s < SLICES; s++)
        if (s != HELD_SLICE && probe_slice_swapped[s] !== 1'b1) others = 0;
    end
    if (!others) fail($sformatf("%s: bench never saw every unit but slice %0d swapped", what, HELD_SLICE));
  endtask

  // With the switch of multiframe held_k held: hresetn clears pending, a new
  // COMMIT waits in the channel, and the INJECT is issued shift core cycles
  // before the bench releases the held slice, whose swap ends the switch
  // and starts the broadcast. Returns the new configuration and the
  // multiframe of its switch.
  task automatic waiting_case(input int shift, input int offset, input int index, input int held_k,
                              input config_t held, output config_t next, output int k);
    string what = $sformatf("waiting commit, release %0d cycles after INJECT, offset %0d", shift, offset);
    logic [31:0] word = inject_word(INJECT_SLICE, (53 * index + 7) % 128, 0, 1'b0);
    longint inject_edge;
    longint reset_edge = -1;
    longint rise_cycle = -1;
    int resp;

    next = broadcast_config(cfg_line, held);
    hold_switch(held_k, what);
    assert_hclk_reset();
    release_hclk_reset(HCLK_RESET_MIN);
    access_after_hclk_reset(what, 1'b0);
    stage(next);
    write_commit(resp);
    if (resp != 0) fail($sformatf("%s: COMMIT after hresetn during the switch got response %0d", what, resp));
    ecc_expect(INJECT_SLICE, 0, 0, $sformatf("%s: before", what));
    await_channel_idle();
    slave_clear();
    slave_watch = 1;
    place_watch_start();
    @(negedge hclk);
    inject_edge = hclk_cycle + 1;
    if (offset > 0) reset_edge = inject_edge + offset;
    fork
      begin
        logic [31:0] data;
        ahb_resp_e answer;
        int waits;
        ahb.access(1'b1, REG_INJECT, word, 3'd2, 1'b1, data, answer, waits);
      end
      begin
        repeat (shift) @(posedge core_clk);
        mfs_gate[HELD_SLICE] = 0;
      end
      if (offset > 0) cut_inject(what, reset_edge, rise_cycle);
    join
    place_watch_stop();
    judge_inject(what, inject_edge, reset_edge, rise_cycle, next_position(INJECT_SLICE), 1'b0);

    // The line takes the held switch, then the core names the new one
    wait_checked_frame(20 * held_k + 1, $sformatf("%s held switch", what));
    request_switch(next);
    committed = (offset == 0) ? next : default_config();
    await_named_switch(held_k, what, k);
    if (k >= 0) begin
      name_switch(k);
      last_switch = k;
    end
    check_committed(what);
  endtask

  // INJECT against the reload broadcast after a core reset, captured at
  // the hclk edge place after the pin rises (1 is the first). From place 4
  // on, an ID read takes the first cycle. The reload carries the committed
  // copy, also when hresetn cuts the INJECT, because the reload's request
  // rose at least an hclk cycle before the INJECT's.
  task automatic reload_case(input int place, input int offset, input int index);
    string what = $sformatf("reload, INJECT at edge %0d after the rise, offset %0d", place, offset);
    logic [31:0] word = inject_word(INJECT_SLICE, (71 * index + 5) % 128, 0, 1'b0);
    longint first;
    longint inject_edge;
    longint reset_edge = -1;
    longint rise_cycle = -1;
    logic [31:0] data;
    ahb_resp_e answer;
    int waits;

    drive_all(DRIVE_OFF);
    assert_core_reset(0.3);
    hold_core_reset(CORE_RESET_MIN);
    preamble_all();
    drive_all(DRIVE_FULL);
    slave_clear();
    slave_watch = 1;
    place_watch_start();
    release_core_reset(0.25);
    @(negedge hclk);
    first = hclk_cycle;
    if (place >= 4) begin
      ahb.access(1'b0, REG_ID, '0, 3'd2, 1'b1, data, answer, waits);
      if (answer != AHB_OKAY || data !== ID_VALUE)
        fail($sformatf("%s: first access after core reset got %s %08h", what, answer.name(), data));
    end
    while (hclk_cycle < first + place - 1) @(negedge hclk);
    inject_edge = hclk_cycle + 1;
    if (offset > 0) reset_edge = inject_edge + offset;
    fork
      ahb.access(1'b1, REG_INJECT, word, 3'd2, 1'b1, data, answer, waits);
      if (offset > 0) cut_inject(what, reset_edge, rise_cycle);
    join
    place_watch_stop();
    wait_running(what);
    wait_started(what);
    judge_inject(what, inject_edge, reset_edge, rise_cycle, next_position(INJECT_SLICE), 1'b1);
    check_committed(what);
  endtask

  // Fails when the sweep missed a placement that it must reach
  function automatic void require_place(bit cut, place_e place, string what);
    if (place_hits[cut][int'(place)] == 0)
      fail($sformatf("inject_broadcast: no %s request %s the broadcast; the sweep missed it (%s)",
                     cut ? "cut" : "uncut", place_name(place), what));
  endfunction

  task automatic test_inject_broadcast();
    string mode = "prompt";
    int index = 0;
    int gaps [$];
    int shifts [$];
    int offsets [$];
    config_t held;
    int k;
    int resp;
    void'($value$plusargs("broadcast=%s", mode));
    bring_up_with(DRIVE_FULL, 1'b1, 1'b1, broadcast_config(default_config(), default_config()));
    if (!require_probe("inject_broadcast")) return;
    wait_frames(2, "inject_broadcast start");

    access_watchers();

    if (mode == "prompt") begin
      gaps    = '{2, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 5, 5};
      offsets = '{0, 3, 4, 5, 6, 0, 3, 4, 5, 3, 4, 0, 3};
      foreach (gaps[i]) begin
        prompt_case(gaps[i], offsets[i], index);
        index++;
      end
      require_place(1'b0, PLACE_ACROSS_BOTH, "gap 2");
      require_place(1'b0, PLACE_ACROSS_LAST, "gap 3 and 5");
      require_place(1'b1, PLACE_ACROSS_FIRST, "gap 2");
      require_place(1'b1, PLACE_INSIDE, "gap 3 and 4");
      require_place(1'b1, PLACE_ACROSS_LAST, "gap 3 to 5");
    end else if (mode == "waiting") begin
      held = broadcast_config(cfg_line, cfg_line);
      stage(held);
      write_commit(resp);
      if (resp != 0) fail("inject_broadcast: first COMMIT refused");
      committed = held;
      request_switch(held);
      await_named_switch(last_switch, "inject_broadcast first commit", k);
      if (k < 0) return;
      name_switch(k);
      last_switch = k;
      shifts  = '{0, 2, 3, 4, 5, 6, 8, 2, 3, 5, 6, 7};
      offsets = '{0, 0, 0, 0, 0, 0, 0, 4, 4, 4, 5, 5};
      foreach (shifts[i]) begin
        waiting_case(shifts[i], offsets[i], index, k, held, held, k);
        if (k < 0) return;
        index++;
      end
      wait_checked_frame(20 * k + 1, "inject_broadcast last switch");
      require_place(1'b0, PLACE_ACROSS_FIRST, "made before the broadcast");
      require_place(1'b1, PLACE_ACROSS_FIRST, "cut across the first cycle");
      if (inject_made_before == 0) fail("inject_broadcast: no INJECT was made before the broadcast; the sweep missed it");
    end else if (mode == "reload") begin
      gaps    = '{1, 2, 3, 4, 6, 1, 2, 3, 4, 2, 3, 4, 2, 3};
      offsets = '{0, 0, 0, 0, 0, 3, 3, 3, 3, 4, 4, 4, 5, 5};
      foreach (gaps[i]) begin
        reload_case(gaps[i], offsets[i], index);
        index++;
      end
      require_place(1'b0, PLACE_ACROSS_LAST, "reload");
      require_place(1'b1, PLACE_INSIDE, "reload");
    end else begin
      fail($sformatf("inject_broadcast: unknown mode %s", mode));
    end

    for (int cut = 0; cut < 2; cut++)
      for (int place = 0; place < 7; place++)
        if (place_hits[cut][place] > 0)
          note($sformatf("inject_broadcast: %0d %s requests %s", place_hits[cut][place],
                         cut ? "cut" : "uncut", place_name(place_e'(place))));
    note($sformatf("inject_broadcast: %0d cut INJECTs made, %0d not made, %0d made before the broadcast",
                   inject_made_hits[1][1], inject_made_hits[1][0], inject_made_before));
    if (inject_made_hits[1][0] == 0 || inject_made_hits[1][1] == 0)
      fail("inject_broadcast: cut INJECTs were not both made and lost; the sweep missed the boundary");
  endtask

  // --------------------------------------------------------------------------
  // access_after_hreset: an access in the first cycle after hresetn
  // --------------------------------------------------------------------------
  typedef enum int {CUT_INJECT, CUT_COUNTER, CUT_MAP_WRITE, CUT_MAP_READ, CUT_COMMIT} cut_kind_e;

  typedef enum int {
    FIRST_MAP_WRITE, FIRST_MAP_READ, FIRST_STATUS, FIRST_COMMITTED, FIRST_SWITCH,
    FIRST_COUNTER, FIRST_INJECT
  } first_kind_e;

  int expected_flips [SLICES];
  int first_core_waits [int];

  function automatic bit first_in_core(first_kind_e kind);
    return kind == FIRST_COUNTER || kind == FIRST_INJECT;
  endfunction

  // One access cut by hresetn offset edges after its capture, whatever its
  // kind, and an access of kind first captured at the first edge after the
  // pin rises, while the synchronized reset is still active
  task automatic after_reset_case(input cut_kind_e cut_kind, input int offset, input first_kind_e first,
                                  input int index);
    string what = $sformatf("%s cut at offset %0d, then %s", cut_kind.name(), offset, first.name());
    int t = index % SLICES;
    int u = (index + 4) % SLICES;
    bit          cut_write = 1'b1;
    logic [11:0] cut_addr;
    logic [31:0] cut_data = '0;
    bit          first_write = 1'b0;
    logic [11:0] first_addr;
    logic [31:0] first_data = '0;
    logic [31:0] first_expect = '0;
    int lead = (offset < 2) ? 2 - offset : 0;
    longint capture;
    longint reset_edge;
    longint rise_cycle;
    longint ended;
    longint first_end;
    bit completed;
    int count_left = 0;
    logic [31:0] data;
    ahb_resp_e answer;

    case (cut_kind)
      CUT_INJECT: begin
        cut_addr = REG_INJECT;
        cut_data = inject_word(t, (29 * index + 3) % 128, 0, 1'b0);
      end
      CUT_COUNTER: begin
        add_marker_error(t);
        cut_write = 1'b0;
        cut_addr = REG_MARKERS + 12'(4 * t);
      end
      CUT_MAP_WRITE: begin
        cut_addr = REG_MAP + 12'(4 * t);
        cut_data = 32'h0005_A5A5 ^ 32'(index);
      end
      CUT_MAP_READ: begin
        cut_write = 1'b0;
        cut_addr = REG_MAP + 12'(4 * t);
      end
      default: begin
        cut_addr = REG_COMMIT;
        cut_data = 32'h1;
      end
    endcase

    case (first)
      FIRST_MAP_WRITE: begin
        first_write = 1'b1;
        first_addr = REG_MAP + 12'(4 * u);
        first_data = 32'h000C_3000 | 32'(index);
      end
      FIRST_MAP_READ: begin
        first_addr = REG_MAP + 12'(4 * t);
        first_expect = {12'h000, FULL_MAP};
      end
      FIRST_STATUS: begin
        first_addr = REG_STATUS;
        first_expect = 32'h0000_FF04;
      end
      FIRST_COMMITTED: begin
        first_addr = REG_COMMITTED + 12'(4 * t);
        first_expect = {12'h000, FULL_MAP};
      end
      FIRST_SWITCH: first_addr = REG_SWITCH;
      FIRST_COUNTER: begin
        if (cut_kind != CUT_COUNTER) add_marker_error(t);
        first_addr = REG_MARKERS + 12'(4 * t);
      end
      default: begin
        first_write = 1'b1;
        first_addr = REG_INJECT;
        first_data = inject_word(u, (41 * index + 9) % 128, 0, 1'b0);
      end
    endcase

    await_channel_idle();
    slave_clear();
    slave_watch = 1;
    @(negedge hclk);
    capture = hclk_cycle + lead + 1;
    reset_edge = capture + offset;
    fork
      begin
        logic [31:0] cut_rdata;
        ahb_resp_e cut_answer;
        int waits;
        repeat (lead) @(negedge hclk);
        ahb.access(cut_write, cut_addr, cut_data, 3'd2, 1'b1, cut_rdata, cut_answer, waits);
      end
      begin
        int waits;
        while (hclk_cycle < reset_edge - 3) @(negedge hclk);
        hresetn = 1'b0;
        hclk_reset_values();
        release_hclk_reset(HCLK_RESET_MIN);
        rise_cycle = hclk_cycle;
        ahb.access(first_write, first_addr, first_data, 3'd2, 1'b1, data, answer, waits);
      end
    join
    @(negedge hclk);
    slave_watch = 0;

    // The cut access either closed with OKAY before the reset's first edge,
    // or at that edge, or the port dropped it there. From then until the
    // first access is captured, the port is idle.
    ended = slave_end(capture, reset_edge);
    completed = ended > 0;
    if (completed && slave_error[ended - 1] !== 1'b0)
      fail($sformatf("%s: cut access closed with ERROR at edge %0d", what, ended));
    if (!slave_idle(reset_edge, rise_cycle + 1))
      fail($sformatf("%s: hreadyout low or hresp high between the reset's first edge %0d and the first access at %0d",
                     what, reset_edge, rise_cycle + 1));
    case (cut_kind)
      CUT_INJECT: expected_flips[t] += (completed || core_took(offset)) ? 1 : 0;
      CUT_COUNTER: begin
        if (completed && slave_rdata[ended - 1][15:0] !== 16'd1)
          fail($sformatf("%s: counter read closed before the reset with %08h, expected a count of 1",
                         what, slave_rdata[ended - 1]));
        count_left = (completed || core_took(offset)) ? 0 : 1;
      end
      default: ;
    endcase

    // The first access is captured at the first edge after the rise and
    // completes once the synchronizers have refilled: a local one at the
    // sixth edge, a core one after the access channel's round trip.
    first_end = slave_end(rise_cycle + 1, hclk_cycle + 1);
    if (slave_ready[rise_cycle] !== 1'b1 || slave_ready[rise_cycle + 1] !== 1'b0)
      fail($sformatf("%s: first access not captured at the first edge after hresetn rose", what));
    if (answer != AHB_OKAY || first_end < 0 || slave_error[first_end - 1] !== 1'b0)
      fail($sformatf("%s: first access after hresetn got %s", what, answer.name()));
    else if (!first_in_core(first) && first_end != rise_cycle + COMMIT_IN_RESET_END)
      fail($sformatf("%s: first access completed %0d edges after hresetn rose, expected %0d",
                     what, first_end - rise_cycle, COMMIT_IN_RESET_END));
    else if (first_in_core(first) && first_end <= rise_cycle + COMMIT_IN_RESET_END)
      fail($sformatf("%s: first core access completed %0d edges after hresetn rose, before its crossing",
                     what, first_end - rise_cycle));
    if (first_in_core(first) && first_end > 0) first_core_waits[int'(first_end - rise_cycle)]++;

    case (first)
      FIRST_MAP_WRITE: begin
        staging.map[u] = first_data[19:0];
        ahb.read_expect(first_addr, first_data, '1, $sformatf("%s: MAP[%0d] written in the first cycle", what, u));
      end
      FIRST_COUNTER: begin
        if (data[15:0] !== 16'(cut_kind == CUT_COUNTER ? count_left : 1))
          fail($sformatf("%s: MARKER_ERRORS[%0d] read %08h in the first cycle, expected %0d", what, t, data,
                         cut_kind == CUT_COUNTER ? count_left : 1));
        count_left = 0;
      end
      FIRST_INJECT: expected_flips[u]++;
      FIRST_SWITCH: if (data !== 32'h0) fail($sformatf("%s: SWITCH read %08h in the first cycle, expected 0", what, data));
      default: if (data !== first_expect)
        fail($sformatf("%s: 0x%03h read %08h in the first cycle, expected %08h", what, first_addr, data, first_expect));
    endcase

    // What the cut access left
    case (cut_kind)
      CUT_COUNTER: ahb.read_expect(REG_MARKERS + 12'(4 * t), 32'(count_left), 32'hFFFF,
                                   $sformatf("%s: MARKER_ERRORS[%0d] after the cut read", what, t));
      CUT_MAP_WRITE: ahb.read_expect(cut_addr, {12'h000, FULL_MAP}, '1, $sformatf("%s: MAP[%0d] after the reset", what, t));
      CUT_COMMIT: begin
        wait_cycles(120);
        ahb.read_expect(REG_SWITCH, 32'h0, '1, $sformatf("%s: SWITCH for a commit that the reset stopped", what));
        ahb.read_expect(REG_STATUS, 32'h0000_FF04, '1, $sformatf("%s: STATUS", what));
        check_committed(what);
      end
      default: ;
    endcase
  endtask

  task automatic test_access_after_hreset();
    cut_kind_e cuts [$];
    int offsets [$];
    first_kind_e firsts [$];
    first_kind_e rotation [7] = '{FIRST_INJECT, FIRST_STATUS, FIRST_MAP_WRITE, FIRST_COUNTER,
                                  FIRST_SWITCH, FIRST_COMMITTED, FIRST_MAP_READ};
    string waits = "";
    longint positions [SLICES];

    access_watchers();

    // Each data-phase edge of every kind of access, up to the edge after a
    // core access has completed
    for (int offset = 1; offset <= 9; offset++) begin
      cuts.push_back(CUT_INJECT);
      offsets.push_back(offset);
      firsts.push_back(rotation[(offset - 1) % 7]);
    end
    for (int offset = 1; offset <= 9; offset++) begin
      cuts.push_back(CUT_COUNTER);
      offsets.push_back(offset);
      firsts.push_back((offset % 2 == 1) ? FIRST_COUNTER : rotation[(offset + 2) % 7]);
    end
    for (int offset = 1; offset <= 3; offset++) begin
      cuts.push_back(CUT_MAP_WRITE);
      offsets.push_back(offset);
      firsts.push_back((offset < 3) ? FIRST_MAP_READ : FIRST_INJECT);
      cuts.push_back(CUT_MAP_READ);
      offsets.push_back(offset);
      firsts.push_back(rotation[(offset + 1) % 7]);
      cuts.push_back(CUT_COMMIT);
      offsets.push_back(offset);
      firsts.push_back((offset == 1) ? FIRST_SWITCH : (offset == 2) ? FIRST_COMMITTED : FIRST_STATUS);
    end

    // A sparse map lets each slice store at the input rate
    bring_up_with(DRIVE_FULL, 1'b1, 1'b1, uniform_config(20'h0F0F0, 16'h5A3C, 32'h0123_4567));
    ahb.drop_at_reset = 1;
    foreach (expected_flips[s]) expected_flips[s] = 0;
    foreach (cuts[i]) after_reset_case(cuts[i], offsets[i], firsts[i], i);

    // Every INJECT that the core made expected_flips exactly one row of its slice.
    // With this map the walk outruns the inputs, so the line shows a row
    // well within two frames of input after its write.
    foreach (positions[s]) positions[s] = next_position(s) + 2 * FRAME_BLOCKS;
    for (int s = 0; s < SLICES; s++) wait_slice_checked(s, positions[s]);
    for (int s = 0; s < SLICES; s++) ecc_expect(s, expected_flips[s], 0, $sformatf("access_after_hreset expected_flips of slice %0d", s));
    foreach (first_core_waits[n]) waits = {waits, $sformatf(" %0d:%0d", n, first_core_waits[n])};
    note($sformatf("access_after_hreset: %0d cases, core accesses in the first cycle completed at edge:count%s",
                   cuts.size(), waits));
  endtask
