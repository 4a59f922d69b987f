// ============================================================================
// ofb_tb.sv : self-checking top-level testbench of ofb_top
// ============================================================================

`timescale 1ns/1ps

module ofb_tb;

  import ofb_tb_pkg::*;
  import ofb_tb_model::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real  core_period = 0.666667;
  real  hclk_period = 2.0;
  logic core_clk    = 1'b0;
  logic hclk        = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  // hclk starts at an offset that is no multiple of the core period, and the
  // two periods are not in a ratio of small integers, so every phase occurs.
  initial begin
    #0.2731;
    forever begin
      #(hclk_period / 2.0) hclk = 1'b1;
      #(hclk_period / 2.0) hclk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle++;

  longint hclk_cycle = 0;
  always @(posedge hclk) hclk_cycle++;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                  core_rst_n = 1'b0;
  logic                  hresetn    = 1'b0;
  logic [SLICES-1:0]     trib_valid;
  logic [SLICES-1:0]     trib_ready;
  logic [SLICES*128-1:0] trib_data;
  logic [SLICES-1:0]     trib_sof;
  logic [SLICES-1:0]     trib_mfs;
  logic [LANES-1:0]      line_valid;
  logic [LANES*128-1:0]  line_data;
  logic                  line_sof;
  logic                  hsel;
  logic [11:0]           haddr;
  logic [1:0]            htrans;
  logic                  hwrite;
  logic [2:0]            hsize;
  logic [2:0]            hburst;
  logic [3:0]            hprot;
  logic [31:0]           hwdata;
  logic                  hready;
  logic [31:0]           hrdata;
  logic                  hreadyout;
  logic                  hresp;
  logic                  scan_en    = 1'b0;
  logic                  test_mode  = 1'b0;
  logic [4*SLICES+7:0]   scan_in    = '0;
  logic [4*SLICES+7:0]   scan_out;

  ofb_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .trib_valid (trib_valid),
    .trib_ready (trib_ready),
    .trib_data  (trib_data),
    .trib_sof   (trib_sof),
    .trib_mfs   (trib_mfs),
    .line_valid (line_valid),
    .line_data  (line_data),
    .line_sof   (line_sof),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Stimulus and monitors
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < SLICES; s++) begin : gen_trib
    ofb_tb_trib #(.SLICE(s)) u_trib (
      .core_clk   (core_clk),
      .trib_ready (trib_ready[s]),
      .trib_valid (trib_valid[s]),
      .trib_data  (trib_data[128*s +: 128]),
      .trib_sof   (trib_sof[s]),
      .trib_mfs   (trib_mfs[s])
    );
  end

  ofb_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  longint line_idle = 0;

  always @(negedge core_clk) begin
    observe(line_valid, line_data, line_sof, $realtime);
    line_idle = (line_valid == '0) ? line_idle + 1 : 0;
  end

  // scan_out is gated by scan_en, so it must stay low in functional mode
  always @(negedge core_clk)
    if (judging && cycle >= judge_from && scan_out !== '0) fail($sformatf("scan_out %h in functional mode", scan_out));

  // --------------------------------------------------------------------------
  // Synchronizer slack
  // --------------------------------------------------------------------------
  // The +meta runs use synchronizer models that may take an input change one
  // edge late. Checks that count synchronizer edges then allow exactly one
  // more edge of each synchronizer on the path.
  int sync_slack = $test$plusargs("meta") ? 1 : 0;

  // --------------------------------------------------------------------------
  // Ingress reset window
  // --------------------------------------------------------------------------
  // The slice's registered reset is low from edge fall+RESET_REACH_EDGES-1
  // until edge rise+RESET_REACH_EDGES-1, where fall and rise are the first
  // edges that see the pin low and high. trib_ready must be low throughout.
  longint ingress_reset_from = 0;
  longint ingress_reset_to   = -1;

  always @(negedge core_clk)
    if (cycle >= ingress_reset_from + sync_slack && (ingress_reset_to < 0 || cycle <= ingress_reset_to))
      for (int s = 0; s < SLICES; s++)
        if (trib_ready[s] !== 1'b0)
          fail($sformatf("slice %0d: trib_ready %b at edge %0d while its ingress is in reset",
                         s, trib_ready[s], cycle));

  // --------------------------------------------------------------------------
  // Watchdog and end of run
  // --------------------------------------------------------------------------
  longint watchdog_cycles = 400_000;
  string  test_name = "workload";
  int     seed = 1;

  always @(negedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, cycle));
      end_run();
    end
    if (finish_request) begin
      fail("too many failures, run stopped");
      end_run();
    end
  end

  realtime wall_start;

  function automatic void end_run();
    issue_report();
    $display("SUMMARY test %s: %0d core cycles, %0d line blocks checked, %0d dropped at resets, %0d AHB transfers",
             test_name, cycle, checked_blocks, dropped_blocks, ahb.transfers);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------
  config_t staging;
  config_t committed;
  int      last_switch = 0;
  int      naming_delay = -1;

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    ahb_resp_e answer;
    ahb.read(addr, data, answer);
    resp = int'(answer);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    ahb_resp_e answer;
    ahb.write(addr, data, answer);
    resp = int'(answer);
  endtask

  task automatic status(output logic [31:0] value);
    int resp;
    reg_read(REG_STATUS, value, resp);
    if (resp != 0) fail($sformatf("STATUS read got response %0d", resp));
  endtask

  task automatic stage(input config_t c);
    int resp;
    for (int s = 0; s < SLICES; s++) begin
      reg_write(REG_MAP + 12'(4 * s), {12'h000, c.map[s]}, resp);
      if (resp != 0) fail($sformatf("MAP[%0d] write got response %0d", s, resp));
    end
    reg_write(REG_OH_SM, {16'h0000, c.oh_sm}, resp);
    if (resp != 0) fail("OH_SM write refused");
    reg_write(REG_OH_OTU, c.oh_otu, resp);
    if (resp != 0) fail("OH_OTU write refused");
    staging = c;
  endtask

  task automatic check_committed(input string what);
    for (int s = 0; s < SLICES; s++)
      ahb.read_expect(REG_COMMITTED + 12'(4 * s), {12'h000, committed.map[s]}, 32'h000F_FFFF,
                      $sformatf("%s: COMMITTED_MAP[%0d]", what, s));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic hclk_reset_values();
    staging = default_config();
    committed = default_config();
    last_switch = 0;
  endtask

  // Both resets are low from time zero, or from the call later in a run,
  // for their minimum lengths. With commit set, software commits c while the
  // core is still in reset, and the core must take it as its reload.
  task automatic power_on_resets(input bit commit, input config_t c);
    int resp;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    ingress_reset_from = cycle + RESET_REACH_EDGES;
    ingress_reset_to = -1;
    hclk_reset_values();
    core_reset_asserted(cycle + 1);
    judge_from = cycle + RESET_REACH_EDGES;
    judging = 1;
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge core_clk);
      end
      begin
        repeat (HCLK_RESET_MIN) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        if (commit) begin
          stage(c);
          write_commit(resp);
          if (resp != 0) fail("COMMIT while the core is in reset refused");
          committed = c;
        end
      end
    join
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ingress_reset_to = cycle + RESET_REACH_EDGES - 1;
    request_release(committed);
    judging = 1;
  endtask

  // The pin falls at fraction fall_at of a cycle after a falling edge and
  // rises likewise, so the first edge that sees each level is known. It stays
  // low for exactly cycles rising edges.
  task automatic assert_core_reset(input real fall_at);
    longint base;
    @(negedge core_clk);
    base = cycle;
    #(fall_at * core_period);
    core_rst_n = 1'b0;
    ingress_reset_from = base + ((fall_at < 0.5) ? 1 : 2) + RESET_REACH_EDGES - 1;
    ingress_reset_to = -1;
    core_reset_asserted(ingress_reset_from - RESET_REACH_EDGES + 1 + sync_slack);
  endtask

  task automatic release_core_reset(input real rise_at);
    longint base;
    @(negedge core_clk);
    base = cycle;
    #(rise_at * core_period);
    core_rst_n = 1'b1;
    ingress_reset_to = base + ((rise_at < 0.5) ? 1 : 2) + RESET_REACH_EDGES - 2;
    request_release(committed);
  endtask

  // Keeps the pin low until cycles edges have seen it, when the release
  // that follows comes in the first half of a cycle. release_core_reset
  // waits for one more falling edge itself.
  task automatic hold_core_reset(input int cycles);
    longint first = ingress_reset_from - RESET_REACH_EDGES + 1;
    while (cycle < first + cycles - 2) @(negedge core_clk);
  endtask

  task automatic core_reset(input int cycles, input real fall_at, input real rise_at);
    assert_core_reset(fall_at);
    hold_core_reset(cycles);
    release_core_reset(rise_at);
  endtask

  // Drops the core pin at once, away from a core edge, so that the first
  // edge that sees it is known
  realtime core_rise_time = 0;
  always @(posedge core_clk) core_rise_time = $realtime;

  task automatic drop_core_pin();
    if ($realtime - core_rise_time < 0.05 || core_rise_time + core_period - $realtime < 0.05) #0.1;
    core_rst_n = 1'b0;
    ingress_reset_from = cycle + RESET_REACH_EDGES;
    ingress_reset_to = -1;
    core_reset_asserted(cycle + 1 + sync_slack);
  endtask

  task automatic assert_hclk_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    hclk_reset_values();
  endtask

  // Ends at the falling edge where hresetn rises, so that the caller can put
  // an address phase into the first cycle after it.
  task automatic release_hclk_reset(input int cycles);
    repeat (cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Bring-up and waiting
  // --------------------------------------------------------------------------
  // Pending falls with the release of the reload transfer, a few hclk
  // cycles after running is seen. With +meta that release passes two hclk
  // synchronizers and one core synchronizer that running does not, so a
  // check of pending right after running waits three hclk cycles more.
  task automatic await_release_slack();
    repeat (3 * sync_slack) @(negedge hclk);
  endtask

  task automatic wait_running(input string what);
    logic [31:0] value = '0;
    int tries = 0;
    do begin
      status(value);
      tries++;
      if (tries > 400) begin
        fail($sformatf("%s: STATUS %08h, core never reported running", what, value));
        return;
      end
    end while (value[2] !== 1'b1 || value[1] !== 1'b0);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  // Waits until the line has shown target frame starts in this epoch
  task automatic wait_frames(input int target, input string what);
    longint limit = cycle + longint'(target - observed_frames() + 2) * 3000 + 40 * FRAME_BLOCKS;
    while (observed_frames() < target) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("%s: line showed %0d frames, waited for %0d", what, observed_frames(), target));
        return;
      end
    end
  endtask

  task automatic wait_started(input string what);
    wait_frames(1, what);
    wait_cycles(4);
    if (!started) fail($sformatf("%s: line start could not be resolved", what));
  endtask

  function automatic void place_streams(longint n0);
    for (int s = 0; s < SLICES; s++) next_block[s] = n0;
  endfunction

  // Resets, reload and a start of the line from a marker preamble or from
  // real frames, with the defaults or with a configuration committed during
  // the core reset.
  task automatic bring_up_with(input drive_mode_e mode, input bit preamble, input bit commit,
                               input config_t c);
    logic [31:0] value;
    init_drivers();
    model_reset();
    place_streams(3 * MULTIFRAME_BLOCKS);
    power_on_resets(commit, c);
    ahb.read_expect(REG_ID, ID_VALUE, '1, "ID after reset");
    wait_running("bring-up");
    await_release_slack();
    status(value);
    if (value[0] !== 1'b0) fail($sformatf("bring-up: STATUS %08h, commit still pending after the reload", value));
    if (preamble) preamble_all();
    drive_all(mode);
    wait_started("bring-up");
  endtask

  task automatic bring_up(input drive_mode_e mode, input bit preamble);
    bring_up_with(mode, preamble, 1'b0, default_config());
  endtask

  task automatic check_started_status(input string what);
    logic [31:0] value;
    string starts = "";
    for (int s = 0; s < SLICES; s++)
      starts = {starts, $sformatf(" %0d:%0d/%0d", s, start_n[s] / FRAME_BLOCKS, start_error_expect[s])};
    note($sformatf("%s: start frame and expected START_ERROR per slice%s, reference %0d",
                   what, starts, reference_slice));
    wait_cycles(200);
    status(value);
    if (value[15:8] !== 8'hFF) fail($sformatf("%s: STATUS started bits %02h, expected FF", what, value[15:8]));
    for (int s = 0; s < SLICES; s++)
      if (start_error_expect[s] >= 0 && value[16 + s] !== start_error_expect[s][0])
        fail($sformatf("%s: START_ERROR[%0d] = %b, expected %0d (slice starts at edge %0d)",
                       what, s, value[16 + s], start_error_expect[s], start_edge[s]));
  endtask

  // --------------------------------------------------------------------------
  // Map commit
  // --------------------------------------------------------------------------
  // Waits until the leading ingress is near the end of its multiframe, so
  // that the switch is named two multiframes ahead of the line and not three.
  task automatic await_ingress_boundary(input int blocks_before);
    longint limit = cycle + 2 * MULTIFRAME_BLOCKS * 2;
    forever begin
      longint lead = 0;
      for (int s = 0; s < SLICES; s++)
        if (next_position(s) > lead) lead = next_position(s);
      if (lead % MULTIFRAME_BLOCKS >= MULTIFRAME_BLOCKS - blocks_before) return;
      @(negedge core_clk);
      if (cycle > limit) begin
        fail("ingress never approached a multiframe boundary");
        return;
      end
    end
  endtask

  task automatic write_commit(output int resp);
    reg_write(REG_COMMIT, 32'h1, resp);
  endtask

  // After an accepted COMMIT: pending clears once every unit has swapped,
  // then SWITCH names the multiframe. The model learns it only then, and
  // holds its check at the next multiframe boundary until it does.
  task automatic finish_commit(input int lowest, input string what, output int k);
    logic [31:0] value = '0;
    int resp;
    int highest;
    longint limit;
    wait_cycles(300);
    highest = highest_ingress_multiframe();
    limit = cycle + 6 * MULTIFRAME_BLOCKS;
    do begin
      status(value);
      if (cycle > limit) begin
        fail($sformatf("%s: commit still pending after %0d cycles", what, 6 * MULTIFRAME_BLOCKS));
        k = -1;
        return;
      end
      if (value[0]) wait_cycles(500);
    end while (value[0] === 1'b1);
    reg_read(REG_SWITCH, value, resp);
    k = int'(value[5:0]);
    if (resp != 0) fail($sformatf("%s: SWITCH read refused", what));
    if (lowest >= 0 && !(k >= lowest + 2 && k <= highest + 2))
      fail($sformatf("%s: switch named for multiframe %0d, ingress was in %0d..%0d",
                     what, k, lowest, highest));
    name_switch(k);
    last_switch = k;
    check_committed(what);
  endtask

  task automatic commit_config(input config_t next, input bit near_boundary, input string what,
                               output int k);
    int resp;
    int lowest;
    stage(next);
    if (near_boundary) await_ingress_boundary(600);
    lowest = highest_ingress_multiframe();
    write_commit(resp);
    if (resp != 0) begin
      fail($sformatf("%s: COMMIT refused", what));
      k = -1;
      return;
    end
    committed = next;
    request_switch(next);
    finish_commit(lowest, what, k);
  endtask

  // Waits until the line has checked frame index target, after a switch
  task automatic wait_checked_frame(input int target, input string what);
    wait_frames(target + 1, what);
    wait_cycles(64);
  endtask

  // --------------------------------------------------------------------------
  // Configurations
  // --------------------------------------------------------------------------
  function automatic config_t random_config(int lowest, int highest);
    config_t c;
    int order [160];
    int count = prng_range(lowest, highest);
    for (int i = 0; i < 160; i++) order[i] = i;
    for (int i = 159; i > 0; i--) begin
      int j = prng_range(0, i);
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int s = 0; s < SLICES; s++) c.map[s] = '0;
    for (int i = 0; i < count; i++) c.map[order[i] / 20][order[i] % 20] = 1'b1;
    c.oh_sm = 16'(prng_next());
    c.oh_otu = 32'(prng_next());
    return c;
  endfunction

  function automatic config_t uniform_config(logic [19:0] map, logic [15:0] sm, logic [31:0] otu);
    config_t c;
    for (int s = 0; s < SLICES; s++) c.map[s] = map;
    c.oh_sm = sm;
    c.oh_otu = otu;
    return c;
  endfunction

  // --------------------------------------------------------------------------
  // Line rate figures
  // --------------------------------------------------------------------------
  function automatic real window_gbps(int first, int last);
    return real'(sof_blocks[last] - sof_blocks[first]) * 128.0 / (sof_time[last] - sof_time[first]);
  endfunction

  function automatic real cycles_per_frame(int first, int last);
    return real'(sof_edge[last] - sof_edge[first]) / real'(last - first);
  endfunction

  function automatic real model_cycles_per_frame(int first, int last);
    if (frame_words.size() <= last) return -1.0;
    return real'(frame_words[last] - frame_words[first]) / real'(last - first);
  endfunction

  // Frame period of the line for frames first..last, against the frame
  // period at the OTUC rate
  task automatic check_frame_rate(input int first, input int last, input string what);
    real measured;
    real words;
    wait_checked_frame(last, what);
    if (observed_frames() <= last) return;
    measured = cycles_per_frame(first, last);
    words = model_cycles_per_frame(first, last);
    $display("RATE %s: %.1f cycles per frame (walk %.1f cycles per frame, %0d slots)",
             what, measured, words, map_slots(cfg_line.map));
    if (measured > FRAME_PERIOD_CYCLES)
      fail($sformatf("%s: %.1f cycles per frame, more than the frame period of %.1f",
                     what, measured, FRAME_PERIOD_CYCLES));
    if (words > 0 && measured > words + 2.0)
      fail($sformatf("%s: %.1f cycles per frame against %.1f cycles of the walk",
                     what, measured, words));
  endtask

  // --------------------------------------------------------------------------
  // Return latency
  // --------------------------------------------------------------------------
  // Holds slice s until the line waits for it, then sends one block that
  // starts a row and counts edges from its transfer to its lane on the line.
  task automatic measure_latency(input int s, output int latency);
    longint position;
    longint accept_edge;
    longint limit;
    latency = -1;
    drive_hold[s] = 1;
    hold_release[s] = 0;
    wait_cycles(4);
    if (next_position(s) % 2 == 1) hold_release[s] = 1;
    limit = cycle + 4 * FRAME_BLOCKS;
    while (line_idle < 64 || trib_valid[s] === 1'b1) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("latency: line never waited for held slice %0d (idle %0d cycles, valid %b, position %0d, %0d checked)",
                       s, line_idle, trib_valid[s], next_position(s), stored[s]));
        drive_hold[s] = 0;
        return;
      end
    end
    position = next_position(s);
    probe_slice = s;
    probe_index = start_index[s] + position;
    probe_edge = -1;
    hold_release[s] = 1;
    limit = cycle + 400;
    while (probe_edge < 0 && cycle < limit) @(negedge core_clk);
    if (probe_edge < 0) begin
      fail($sformatf("latency: block %0d of slice %0d not on the line 400 cycles after it was sent",
                     position, s));
    end else begin
      accept_edge = accepted[s][probe_index - accepted_base[s]].edge_;
      latency = int'(probe_edge - accept_edge) - WRITE_STAGES;
    end
    probe_slice = -1;
    drive_hold[s] = 0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: full rate, all 160 slots, line rate and return latency
  // --------------------------------------------------------------------------
  task automatic test_workload();
    real gbps;
    int latency [SLICES];
    int worst = 0;
    int best = 1000;
    int first;

    bring_up(DRIVE_FULL, 1'b0);
    first = 2;
    wait_checked_frame(first + 4, "workload window");
    if (observed_frames() <= first + 4) return;
    gbps = window_gbps(first, first + 4);
    $display("FIGURE line_gbps %.4f", gbps);
    $display("FIGURE slices %0d", SLICES);
    $display("RATE workload: %.1f cycles per frame, %.4f Gb/s per slice",
             cycles_per_frame(first, first + 4), gbps / SLICES);
    if (gbps / SLICES < OTUC_GBPS)
      fail($sformatf("line carries %.4f Gb/s per slice, below %.4f", gbps / SLICES, OTUC_GBPS));

    for (int s = 0; s < SLICES; s++) begin
      measure_latency(s, latency[s]);
      $display("LATENCY slice %0d: %0d cycles", s, latency[s]);
      if (latency[s] < 0) latency[s] = 1000;
      if (latency[s] > worst) worst = latency[s];
      if (latency[s] < best) best = latency[s];
      wait_cycles(600);
    end
    $display("FIGURE return_latency_cycles %0d", worst);
    $display("FIGURE return_latency_spread_cycles %0d", worst - best);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("return latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
    if (worst != best)
      fail($sformatf("return latency differs between slices: %0d to %0d cycles", best, worst));
    wait_cycles(2000);
  endtask

  // --------------------------------------------------------------------------
  // maps: random legal maps, the worst map and the hardest packing
  // --------------------------------------------------------------------------
  // The model's search gives the full map as the worst one (1530 cycles a
  // frame) and 0xFBDB6 in every slice as the hardest packing at M = 120.
  task automatic test_maps();
    config_t c;
    int k;
    bring_up(DRIVE_FULL, 1'b1);
    check_frame_rate(1, 3, "worst map (full)");

    for (int i = 0; i < 2; i++) begin
      c = random_config(120, 160);
      commit_config(c, 1'b1, $sformatf("random map %0d", i), k);
      if (k < 0) return;
      check_frame_rate(20 * k + 1, 20 * k + 3, $sformatf("random map %0d", i));
    end

    c = uniform_config(20'hFBDB6, 16'hC35A, 32'h1234_5678);
    commit_config(c, 1'b1, "hardest packing", k);
    if (k < 0) return;
    check_frame_rate(20 * k + 1, 20 * k + 6, "hardest packing");
  endtask

  // --------------------------------------------------------------------------
  // switch: R1, R3 and C1
  // --------------------------------------------------------------------------
  // Every slice waits at its multiframe boundary; the COMMIT goes in, the
  // other slices cross, and slices 4 and 5 follow 20 and 64 cycles later.
  // The agent names the switch about 16 cycles after the accept, so that it
  // arrives while those two still lag by a multiframe.
  task automatic commit_at_boundary_pause(input config_t c, output int k);
    int resp;
    int lowest;
    longint limit;
    bit all;
    stage(c);
    for (int s = 0; s < SLICES; s++) mfs_gate[s] = 1;
    limit = cycle + 3 * MULTIFRAME_BLOCKS;
    do begin
      @(negedge core_clk);
      all = 1;
      for (int s = 0; s < SLICES; s++)
        if (!(natural_mfs(next_block[s]) && trib_valid[s] === 1'b0)) all = 0;
    end while (!all && cycle < limit);
    if (!all) fail("R1: slices never reached their multiframe boundary");
    lowest = highest_ingress_multiframe();
    write_commit(resp);
    if (resp != 0) fail("R1: COMMIT at the boundary refused");
    committed = c;
    request_switch(c);
    for (int s = 0; s < SLICES; s++) if (s != 4 && s != 5) mfs_gate[s] = 0;

    // Back-to-back commits while pending are refused, also after a staging
    // write, and change nothing
    fork
      begin
        wait_cycles(20);
        mfs_gate[4] = 0;
        wait_cycles(44);
        mfs_gate[5] = 0;
      end
      begin
        write_commit(resp);
        if (resp != 1) fail($sformatf("R3: COMMIT while pending got response %0d, expected ERROR", resp));
        reg_write(REG_MAP + 12'(4 * 3), 32'h0005_A5A5, resp);
        if (resp != 0) fail("R3: staging write while pending refused");
        ahb.read_expect(REG_MAP + 12'(4 * 3), 32'h0005_A5A5, 32'h000F_FFFF, "R3: staging during pending");
        write_commit(resp);
        if (resp != 1) fail($sformatf("R3: third COMMIT got response %0d, expected ERROR", resp));
        check_committed("R3: after refused commits");
      end
    join
    staging.map[3] = 20'h5A5A5;
    finish_commit(lowest, "R1 boundary pause", k);
  endtask

  task automatic test_switch();
    config_t a;
    config_t c;
    int resp;
    int k;
    int lowest;

    bring_up(DRIVE_FULL, 1'b1);
    wait_frames(2, "switch start");

    // Slices 1 and 6 lose every slot while slices 4 and 5 pause at the boundary
    a = default_config();
    a.map[1] = '0;
    a.map[6] = '0;
    a.oh_sm = 16'h1234;
    a.oh_otu = 32'hA5C3_0F01;
    commit_at_boundary_pause(a, k);
    if (k < 0) return;
    wait_checked_frame(20 * k + 2, "R1 boundary pause switch");

    // Lagging slice 1, without a slot, is newly equipped while empty slice 6
    // leads the line by more than a multiframe.
    drive_hold[1] = 1;
    wait_cycles(22 * FRAME_BLOCKS);
    if (ingress_multiframe(6) <= line_multiframe())
      fail($sformatf("R1: empty slice 6 leads by no multiframe (ingress %0d, line %0d)",
                     ingress_multiframe(6), line_multiframe()));
    note($sformatf("R1: empty slice 6 in multiframe %0d, line in %0d", ingress_multiframe(6),
                   line_multiframe()));
    c = random_config(150, 160);
    c.map[1] = FULL_MAP;
    c.map[6] = FULL_MAP;
    stage(c);
    await_ingress_boundary(900);
    lowest = highest_ingress_multiframe();
    write_commit(resp);
    if (resp != 0) fail("R1: COMMIT refused");
    committed = c;
    request_switch(c);
    wait_cycles(400);
    reg_write(REG_INJECT, 32'h0300_0000, resp);
    if (resp != 0) fail("INJECT during a switch refused");
    drive_hold[1] = 0;
    finish_commit(lowest, "R1 leading slice", k);
    if (k < 0) return;
    wait_checked_frame(20 * k + 2, "R1 leading slice switch");
  endtask

  // --------------------------------------------------------------------------
  // start: R2 and R8
  // --------------------------------------------------------------------------
  // Streams are placed during the reset, so the phase that each ingress sees
  // at cfg_run is exact. Lag is in frames behind slice 0.
  task automatic restart_with_phase(input longint phase, input real lag [SLICES], input string what);
    core_reset(CORE_RESET_MIN, 0.21, 0.37);
    for (int s = 0; s < SLICES; s++)
      next_block[s] = 40 * MULTIFRAME_BLOCKS + phase - longint'(lag[s] * FRAME_BLOCKS);
    wait_running(what);
    wait_started(what);
  endtask

  task automatic check_aligned(input string what);
    for (int s = 1; s < SLICES; s++)
      if (start_n[s] / MULTIFRAME_BLOCKS != start_n[0] / MULTIFRAME_BLOCKS)
        fail($sformatf("%s: slice %0d started on multiframe %0d, slice 0 on %0d", what, s,
                       start_n[s] / MULTIFRAME_BLOCKS, start_n[0] / MULTIFRAME_BLOCKS));
  endtask

  task automatic test_start();
    real lag [SLICES];
    config_t c;
    int k;
    int errors;

    // Release with every stream at its multiframe marker
    init_drivers();
    model_reset();
    place_streams(5 * MULTIFRAME_BLOCKS);
    power_on_resets(1'b0, default_config());
    wait_running("R2 phase 0");
    drive_all(DRIVE_FULL);
    wait_started("R2 phase 0");
    check_aligned("R2 phase 0");
    check_started_status("R2 phase 0");
    wait_frames(2, "R2 phase 0 line");

    // Slice 5 loses every slot, so that it restarts empty
    c = default_config();
    c.map[5] = '0;
    c.oh_sm = 16'hBEEF;
    commit_config(c, 1'b1, "R8 map", k);
    if (k < 0) return;
    wait_checked_frame(20 * k + 1, "R8 switch");

    // Slice 7 lags by 9.5 frames, the accepted skew, one block before the
    // multiframe boundary
    foreach (lag[s]) lag[s] = 0.0;
    lag[7] = 9.5;
    restart_with_phase(MULTIFRAME_BLOCKS - 1, lag, "R2 skew 9.5 frames, R8");
    check_aligned("R2 skew 9.5 frames");
    check_started_status("R2 skew 9.5 frames");
    wait_frames(3, "R2 skew line");

    // Release in the middle of a multiframe, slice 2 leading by 4.25 frames
    foreach (lag[s]) lag[s] = 0.0;
    lag[2] = -4.25;
    restart_with_phase(15 * FRAME_BLOCKS + 321, lag, "R2 phase 15");
    check_aligned("R2 phase 15");
    check_started_status("R2 phase 15");
    wait_frames(2, "R2 phase 15 line");

    // Slices 4 and 6 lead by 7 frames and show their markers in one cycle,
    // so slice 4 is the reference. The other slices stall for 5 frames while
    // it counts its arming frames; their markers then come 12 frames after
    // the reference's, after the arming, but before an arming that counted a
    // stalled slice.
    foreach (lag[s]) lag[s] = 0.0;
    lag[4] = -7.0;
    lag[6] = -7.0;
    core_reset(CORE_RESET_MIN, 0.21, 0.37);
    for (int s = 0; s < SLICES; s++)
      next_block[s] = 60 * MULTIFRAME_BLOCKS + 12 * FRAME_BLOCKS - longint'(lag[s] * FRAME_BLOCKS);
    begin
      longint limit = cycle + 30 * FRAME_BLOCKS;
      while (accepted_end(4) == accepted_base[4] || !accepted[4][accepted[4].size() - 1].mfs)
        if (cycle > limit) break;
        else @(negedge core_clk);
    end
    for (int s = 0; s < SLICES; s++) if (s != 4 && s != 6) drive_mode[s] = DRIVE_OFF;
    wait_cycles(5 * FRAME_BLOCKS);
    drive_all(DRIVE_FULL);
    wait_started("R2 reference choice");
    if (reference_slice != 4) fail($sformatf("bench: reference slice %0d, placed 4", reference_slice));
    check_started_status("R2 reference choice");
    wait_frames(2, "R2 reference choice line");

    // Three groups 6 and 7 frames either side: one slice starts ten or more
    // frames after the first
    foreach (lag[s]) lag[s] = 0.0;
    lag[3] = 6.0;
    lag[6] = -7.0;
    restart_with_phase(8 * FRAME_BLOCKS + 17, lag, "R2 beyond the skew");
    errors = 0;
    for (int s = 0; s < SLICES; s++) if (start_error_expect[s] == 1) errors++;
    if (errors == 0) fail("R2: bench placed no slice beyond the accepted skew");
    check_started_status("R2 beyond the skew");
    wait_frames(2, "R2 beyond line");

    // Reference slices 1 and 3. Every other slice lags the reference by its
    // own fraction of a frame, so the tenth frame start of any other slice
    // comes at least 144 blocks before the reference's. The probe slice 7
    // shows its marker in that gap, so a wrong reference arms the slices
    // before that marker and the probe starts a multiframe early.
    reference_case(1);
    reference_case(3);
  endtask

  task automatic reference_case(input int r);
    real lag [SLICES];
    string what = $sformatf("R2 reference slice %0d", r);
    int step = 1;
    for (int s = 0; s < SLICES - 1; s++)
      if (s != r) begin
        lag[s] = 0.1 * step;
        step++;
      end
    lag[r] = 0.0;
    lag[SLICES - 1] = 10.0 - 0.15;
    restart_with_phase(MULTIFRAME_BLOCKS - 200, lag, what);
    if (reference_slice != r) fail($sformatf("bench: reference slice %0d, placed %0d", reference_slice, r));
    check_aligned(what);
    check_started_status(what);
    wait_frames(2, $sformatf("%s line", what));
  endtask

  // --------------------------------------------------------------------------
  // core_reset: R5 and C2
  // --------------------------------------------------------------------------
  // After each reset: an access to a core register in the first hclk cycle
  // (ERROR while the core is in reset, else OKAY and zero) and a local one.
  task automatic access_after_core_reset(input string what);
    logic [31:0] data;
    ahb_resp_e resp;
    int waits;
    @(negedge hclk);
    ahb.access(1'b0, REG_ECC_CORR, '0, 3'd2, 1'b1, data, resp, waits);
    if (resp == AHB_ABORTED) fail($sformatf("%s: first access after core reset lost", what));
    else if (resp == AHB_OKAY && data[15:0] !== 16'h0)
      fail($sformatf("%s: ECC_CORRECTED[0] %08h right after core reset", what, data));
    ahb.read_expect(REG_MAP, {12'h0, staging.map[0]}, 32'h000F_FFFF, $sformatf("%s: MAP[0]", what));
  endtask

  task automatic reset_in_core(input real fall_at, input real rise_at, input string what);
    logic [31:0] value;
    ahb_resp_e resp;
    assert_core_reset(fall_at);
    fork
      begin
        hold_core_reset(CORE_RESET_MIN);
      end
      begin
        wait_cycles(24);
        status(value);
        if (value[1] !== 1'b1) fail($sformatf("%s: STATUS %08h during core reset", what, value));
        ahb.read(REG_MARKERS, value, resp);
        if (resp != AHB_ERROR)
          fail($sformatf("%s: MARKER_ERRORS read during core reset got %s", what, resp.name()));
      end
    join
    release_core_reset(rise_at);
    access_after_core_reset(what);
  endtask

  task automatic test_core_reset();
    config_t uncommitted;

    bring_up(DRIVE_FULL, 1'b1);
    wait_frames(3, "core_reset start");

    // Staging words that are never committed
    uncommitted = random_config(120, 140);
    stage(uncommitted);

    // Mid-line with the buffers full: slices in transfer, stalled and idle
    drive_mode[2] = DRIVE_OFF;
    drive_mode[5] = DRIVE_RANDOM;
    random_pct[5] = 50;
    reset_in_core(0.05, 0.13, "R5 mid-line");

    // Before the start, streams in transfer, idle, on a frame marker and
    // random, with the pin edge at several points of the cycle
    drive_all(DRIVE_FULL);
    wait_running("R5 reload 1");
    wait_cycles(300);
    reset_in_core(0.20, 0.45, "R5 streaming");
    wait_running("R5 reload 2");
    for (int s = 0; s < SLICES; s++) drive_mode[s] = (s % 2) ? DRIVE_OFF : DRIVE_FULL;
    wait_cycles(123);
    reset_in_core(0.35, 0.05, "R5 half idle");
    wait_running("R5 reload 3");
    drive_all(DRIVE_FULL);
    for (int s = 0; s < SLICES; s++) next_block[s] = 50 * MULTIFRAME_BLOCKS - 2;
    wait_cycles(60);
    begin
      // Fall just before the marked block is taken
      longint limit = cycle + 400;
      while (!natural_mfs(next_block[0]) && cycle < limit) @(negedge core_clk);
    end
    reset_in_core(0.45, 0.30, "R5 on a multiframe marker");
    wait_running("R5 reload 4");
    drive_all(DRIVE_RANDOM);
    for (int s = 0; s < SLICES; s++) random_pct[s] = 30 + 8 * s;
    wait_cycles(777);
    reset_in_core(0.10, 0.40, "R5 random");

    // The line restarts from the committed copy, never from staging
    wait_running("C2 restart");
    drive_all(DRIVE_OFF);
    core_reset(CORE_RESET_MIN, 0.3, 0.3);
    preamble_all();
    drive_all(DRIVE_FULL);
    wait_running("C2 restart");
    wait_started("C2 restart");
    wait_frames(3, "C2 line");
    for (int s = 0; s < SLICES; s++)
      ahb.read_expect(REG_MAP + 12'(4 * s), {12'h0, uncommitted.map[s]}, 32'h000F_FFFF,
                      $sformatf("C2: staging MAP[%0d] kept", s));
    check_committed("C2");
  endtask

  // --------------------------------------------------------------------------
  // ahb_reset: R4 and C3
  // --------------------------------------------------------------------------
  // A first access right after hresetn rises, with hready high from the bus,
  // must complete with the right data. With switch_idle the core names no
  // switch meanwhile, so SWITCH must read its reset value.
  task automatic access_after_hclk_reset(input string what, input bit switch_idle);
    logic [31:0] data;
    ahb_resp_e resp;
    int waits;
    ahb.access(1'b0, REG_ID, '0, 3'd2, 1'b1, data, resp, waits);
    if (resp != AHB_OKAY || data !== ID_VALUE)
      fail($sformatf("C3 %s: first read of ID after hresetn got %s %08h", what, resp.name(), data));
    ahb.access(1'b1, REG_MAP + 12'h8, 32'h000A_5A5A, 3'd2, 1'b0, data, resp, waits);
    if (resp != AHB_OKAY) fail($sformatf("C3 %s: MAP[2] write got %s", what, resp.name()));
    ahb.read_expect(REG_MAP + 12'h8, 32'h000A_5A5A, 32'hFFFF_FFFF, $sformatf("C3 %s: MAP[2]", what));
    ahb.read_expect(REG_COMMITTED, 32'h000F_FFFF, 32'hFFFF_FFFF, $sformatf("C3 %s: COMMITTED_MAP[0]", what));
    if (switch_idle) ahb.read_expect(REG_SWITCH, 32'h0, 32'hFFFF_FFFF, $sformatf("C3 %s: SWITCH", what));
    staging.map[2] = 20'hA5A5A;
  endtask

  // A configuration that differs from both others in slot 0 of slices 0
  // and 7 and in its overhead words, so that the line shows which it took
  function automatic config_t distinct_config(config_t a, config_t b);
    config_t c = random_config(130, 160);
    c.map[0][0] = ~(a.map[0][0] & b.map[0][0]);
    c.map[7][0] = ~(a.map[7][0] | b.map[7][0]);
    c.oh_sm = a.oh_sm ^ b.oh_sm ^ 16'h0101;
    if (c.oh_sm == a.oh_sm || c.oh_sm == b.oh_sm) c.oh_sm = ~(a.oh_sm | b.oh_sm);
    return c;
  endfunction

  // Core reset with a commit during it, so that the line restarts with c.
  // A commit still pending is first taken by a plain reset's reload.
  task automatic restart_with(input config_t c, input string what);
    int resp;
    logic [31:0] value;
    status(value);
    if (value[0] === 1'b1) begin
      core_reset(CORE_RESET_MIN, 0.15, 0.35);
      wait_running(what);
      await_release_slack();
      status(value);
      if (value[0] !== 1'b0) fail($sformatf("%s: STATUS %08h, pending after the reload", what, value));
    end
    assert_core_reset(0.3);
    fork
      hold_core_reset(CORE_RESET_MIN);
      begin
        stage(c);
        write_commit(resp);
        if (resp != 0) fail($sformatf("%s: COMMIT during core reset refused", what));
        committed = c;
      end
    join
    preamble_all();
    release_core_reset(0.2);
    wait_running(what);
    wait_started(what);
  endtask

  // An access whose synchronized hresetn is first seen offset hclk edges
  // after the edge that captured its address phase. Returns the edge that
  // ended the access and the pin's fall and rise, counted in hclk edges.
  // With with_core set, core_rst_n falls with hresetn and the line restarts
  // from the preamble.
  task automatic cut_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input int offset, input bit with_core, input string what,
                            output logic [31:0] rdata, output ahb_resp_e resp,
                            output longint ended_cycle, output longint fall_cycle,
                            output longint rise_cycle);
    int lead = (offset < 2) ? 2 - offset : 0;
    int fall = lead + offset - 2;
    @(negedge hclk);
    fork
      begin
        int waits;
        repeat (lead) @(negedge hclk);
        ahb.access(write, addr, wdata, 3'd2, 1'b1, rdata, resp, waits);
        ended_cycle = hclk_cycle;
      end
      begin
        repeat (fall) @(negedge hclk);
        hresetn = 1'b0;
        fall_cycle = hclk_cycle;
        hclk_reset_values();
        if (with_core) drop_core_pin();
        fork
          begin
            release_hclk_reset(HCLK_RESET_MIN);
            rise_cycle = hclk_cycle;
            if (!ahb.busy()) access_after_hclk_reset(what, 1'b0);
          end
          if (with_core) begin
            hold_core_reset(CORE_RESET_MIN);
            preamble_all();
            drive_all(DRIVE_FULL);
            release_core_reset(0.25);
          end
        join
      end
    join
  endtask

  // With +meta the reset's first edge can come one edge late, which moves a
  // cut access's end and the core's view of it by one edge. A cut core
  // access is then judged at the lag that its end and its count fit, and a
  // case that fits both lags is left out of the coverage counts.
  int cut_lag = 0;
  int cut_fits = 1;

  // The reset's first edge is the third after the pin falls, and a cut
  // access ends one edge later
  function automatic bit was_cut(longint ended_cycle, longint fall_cycle);
    return ended_cycle > fall_cycle + 3 + cut_lag;
  endfunction

  // One marker error on slice t, so that its counter holds a count to lose
  task automatic add_marker_error(input int t);
    longint n = next_block[t] + 8;
    longint limit = cycle + 4 * FRAME_BLOCKS;
    if (natural_sof(n)) n++;
    marker_override[t][n] = 2'b10;
    while (next_block[t] <= n && cycle < limit) @(negedge core_clk);
    if (next_block[t] <= n) fail($sformatf("slice %0d never took the block with the wrong marker", t));
    wait_cycles(24);
  endtask

  // The access channel is idle once the acknowledge of the last core access
  // has fallen and crossed back, well within eight hclk cycles
  task automatic await_channel_idle();
    repeat (8) @(negedge hclk);
  endtask

  // A request rises at the second data-phase edge when the channel is idle,
  // and once risen it lasts an hclk cycle, which the core always takes.
  // A cut access is therefore made exactly when the reset's first edge is
  // the third data-phase edge or later.
  function automatic bit core_took(int offset);
    return offset + cut_lag >= 3;
  endfunction

  function automatic void fit_cut_lag(longint ended_cycle, longint fall_cycle, int offset, int count,
                                      int count_made, int count_missed, bit ended_well);
    cut_lag = 0;
    cut_fits = 0;
    for (int lag = sync_slack; lag >= 0; lag--) begin
      bit cut = ended_cycle > fall_cycle + 3 + lag;
      bit made = !cut || offset + lag >= 3;
      if (cut && sync_slack > 0 && ended_cycle != fall_cycle + 4 + lag) continue;
      if (!cut && !ended_well) continue;
      if (count != (made ? count_made : count_missed)) continue;
      cut_lag = lag;
      cut_fits++;
    end
  endfunction

  task automatic cut_core_accesses();
    int cut = 0;
    int reached = 0;
    int counts_lost = 0;
    for (int offset = 1; offset < 11; offset++) begin
      string what = $sformatf("cut core access, offset %0d", offset);
      int t = offset % SLICES;
      logic [31:0] data;
      ahb_resp_e resp;
      longint ended_cycle;
      longint fall_cycle;
      longint rise_cycle;
      int resp_code;
      int count;
      bit ended_well;

      ahb.read_expect(REG_ECC_CORR + 12'(4 * t), 0, 32'hFFFF, $sformatf("%s: ECC_CORRECTED[%0d] before", what, t));
      await_channel_idle();
      cut_access(1'b1, REG_INJECT, inject_word(t, (37 * offset) % 128, 0, 1'b0), offset, 1'b0, what,
                 data, resp, ended_cycle, fall_cycle, rise_cycle);
      if (ended_cycle > rise_cycle) fail($sformatf("%s: INJECT completed after hresetn rose", what));
      wait_slice_checked(t, next_position(t) + 2 * FRAME_BLOCKS);
      reg_read(REG_ECC_CORR + 12'(4 * t), data, resp_code);
      count = int'(data[15:0]);
      fit_cut_lag(ended_cycle, fall_cycle, offset, count, 1, 0, 1'b1);
      if (was_cut(ended_cycle, fall_cycle)) begin
        cut++;
        if (count == 1 && cut_fits < 2) reached++;
        if (count != int'(core_took(offset)))
          fail($sformatf("%s: INJECT cut by hresetn flipped %0d rows of slice %0d, expected %0d",
                         what, count, t, int'(core_took(offset))));
      end else if (count != 1) begin
        fail($sformatf("%s: INJECT that ended before hresetn flipped %0d rows of slice %0d", what, count, t));
      end
      cut_lag = 0;

      // The read either ends before the reset with the count, or is cut and
      // leaves the count whole unless the core took it
      add_marker_error(t);
      await_channel_idle();
      cut_access(1'b0, REG_MARKERS + 12'(4 * t), '0, offset, 1'b0, what, data, resp, ended_cycle, fall_cycle, rise_cycle);
      if (ended_cycle > rise_cycle) fail($sformatf("%s: MARKER_ERRORS read completed after hresetn rose", what));
      if (!was_cut(ended_cycle, fall_cycle) && (resp != AHB_OKAY || data[15:0] !== 16'd1))
        fail($sformatf("%s: MARKER_ERRORS[%0d] read before the reset got %s %08h, expected OKAY 1",
                       what, t, resp.name(), data));
      ended_well = resp == AHB_OKAY && data[15:0] === 16'd1;
      reg_read(REG_MARKERS + 12'(4 * t), data, resp_code);
      count = int'(data[15:0]);
      fit_cut_lag(ended_cycle, fall_cycle, offset, count, 0, 1, ended_well);
      if (was_cut(ended_cycle, fall_cycle) && core_took(offset) && cut_fits < 2) counts_lost++;
      if (!was_cut(ended_cycle, fall_cycle) || core_took(offset)) begin
        if (count != 0) fail($sformatf("%s: MARKER_ERRORS[%0d] holds %0d after a read the core made, expected 0",
                                       what, t, count));
      end else if (count != 1) begin
        fail($sformatf("%s: MARKER_ERRORS[%0d] holds %0d after a read that never reached the core, expected 1",
                       what, t, count));
      end
      cut_lag = 0;
    end
    note($sformatf("cut core accesses: %0d INJECT writes cut, %0d of them after reaching the core, %0d cut counter reads cleared",
                   cut, reached, counts_lost));
    if (reached == 0) fail("no cut INJECT had reached the core; the sweep missed the crossing");
    if (counts_lost == 0) fail("no cut counter read had reached the core; the sweep missed the crossing");
  endtask

  // A COMMIT whose address phase is captured lag edges after hresetn rises,
  // while the synchronized reset is still active. It waits with hreadyout
  // low, ends with OKAY at the sixth edge after the pin rose and commits the
  // staging words, which hold their reset values.
  localparam int COMMIT_IN_RESET_END = 6;

  task automatic commit_in_reset(input int lag, input bit to_switch, input string what);
    logic [31:0] value;
    ahb_resp_e answer;
    int waits;
    int k;
    longint rise_cycle;
    longint ended_cycle;
    assert_hclk_reset();
    release_hclk_reset(HCLK_RESET_MIN);
    rise_cycle = hclk_cycle;
    repeat (lag - 1) @(negedge hclk);
    ahb.access(1'b1, REG_COMMIT, 32'h1, 3'd2, 1'b1, value, answer, waits);
    ended_cycle = hclk_cycle;
    if (answer != AHB_OKAY) fail($sformatf("%s: COMMIT got %s", what, answer.name()));
    if (ended_cycle < rise_cycle + COMMIT_IN_RESET_END || ended_cycle > rise_cycle + COMMIT_IN_RESET_END + sync_slack)
      fail($sformatf("%s: COMMIT ended %0d hclk edges after hresetn rose, expected %0d",
                     what, ended_cycle - rise_cycle, COMMIT_IN_RESET_END));
    status(value);
    if (value[0] !== 1'b1) fail($sformatf("%s: STATUS %08h, commit not pending", what, value));
    committed = default_config();
    check_committed(what);
    if (!to_switch) begin
      longint limit = cycle + 3000;
      do begin
        reg_read(REG_SWITCH, value, k);
        if (cycle > limit) begin
          fail($sformatf("%s: SWITCH still reads 0 %0d cycles after the commit", what, 3000));
          break;
        end
      end while (value[5:0] == 6'd0);
      return;
    end
    request_switch(committed);
    finish_commit(-1, what, k);
    if (k < 0) return;
    wait_checked_frame(20 * k + 1, what);
    if (switched_at_mf != k) fail($sformatf("%s: line switched at multiframe %0d, SWITCH names %0d", what, switched_at_mf, k));
  endtask

  task automatic test_ahb_reset();
    config_t next;
    config_t old;
    config_t candidates [$];
    logic [31:0] value;
    int resp;
    int k;
    int verified = 0;
    int took = 0;
    int lost = 0;
    bit pending;
    config_t waiting;
    longint ended_cycle;
    longint fall_cycle;
    longint rise_cycle;
    ahb_resp_e answer;

    bring_up_with(DRIVE_FULL, 1'b1, 1'b1, random_config(130, 160));
    wait_frames(2, "ahb_reset start");

    // hresetn alone, an access captured during it, and one in the first
    // cycle after it
    assert_hclk_reset();
    fork
      begin
        logic [31:0] data;
        ahb_resp_e answer;
        int waits;
        repeat (5) @(negedge hclk);
        ahb.access(1'b0, REG_MAP + 12'h4, '0, 3'd2, 1'b1, data, answer, waits);
        if (answer != AHB_OKAY || data[19:0] !== FULL_MAP)
          fail($sformatf("access during hresetn got %s %08h", answer.name(), data));
      end
      release_hclk_reset(HCLK_RESET_MIN);
    join
    access_after_hclk_reset("idle", 1'b1);

    // STATUS captured while the synchronized reset is still active is
    // decided once the synchronizers from the core have refilled
    assert_hclk_reset();
    release_hclk_reset(HCLK_RESET_MIN);
    begin
      logic [31:0] data;
      ahb_resp_e answer;
      int waits;
      ahb.access(1'b0, REG_STATUS, '0, 3'd2, 1'b1, data, answer, waits);
      if (answer != AHB_OKAY || data !== 32'h0000_FF04)
        fail($sformatf("STATUS in the first cycle after hresetn got %s %08h, expected OKAY 0000FF04",
                       answer.name(), data));
    end

    // COMMIT captured while the synchronized reset is still active. The
    // first is cut short by a core reset once SWITCH names it, the second
    // is followed to its switch.
    commit_in_reset(2, 1'b0, "COMMIT in the second cycle after hresetn");
    restart_with(distinct_config(default_config(), default_config()), "restart after a COMMIT in reset");
    commit_in_reset(1, 1'b1, "COMMIT in the first cycle after hresetn");

    // hresetn in each hclk cycle of a commit. The offset counts hclk edges
    // from the one that captures the address phase to the first one that
    // sees the synchronized reset. Offset 1 meets the first data-phase edge,
    // 2 the accept edge and later ones the transfer.
    for (int offset = 1; offset < 12; offset++) begin
      string what = $sformatf("R4 offset %0d", offset);
      old = cfg_line;
      next = distinct_config(old, default_config());
      stage(next);
      if (verified == 0 || offset == 11) await_ingress_boundary(3000);
      cut_access(1'b1, REG_COMMIT, 32'h1, offset, 1'b0, what, value, answer, ended_cycle, fall_cycle, rise_cycle);
      if (offset + sync_slack > 3) begin
        candidates = '{next};
        either_switch(candidates, line_multiframe() + 4);
      end
      wait_cycles(600);

      // Cut in its data phase
      if (offset == 1) begin
        if (ended_cycle != fall_cycle + 4)
          fail($sformatf("%s: COMMIT cut in its data phase ended at hclk edge %0d, the reset's first edge was %0d",
                         what, ended_cycle, fall_cycle + 3));
      end else if (answer != AHB_OKAY) begin
        fail($sformatf("%s: COMMIT got %s", what, answer.name()));
      end
      if (ended_cycle > rise_cycle)
        fail($sformatf("%s: COMMIT completed after hresetn rose", what));

      status(value);
      pending = value[0];
      reg_read(REG_SWITCH, value, resp);
      k = int'(value[5:0]);
      if (pending) fail($sformatf("%s: STATUS pending after hresetn", what));
      if (offset + sync_slack <= 3 && k != 0)
        fail($sformatf("%s: SWITCH names multiframe %0d for a commit whose request the reset stopped", what, k));
      if (offset >= 4 && k == 0)
        fail($sformatf("%s: commit lost, although its request was up for an hclk cycle before the reset", what));
      if (k == 0) begin
        lost++;
        note($sformatf("%s: commit lost", what));
        cancel_switch();
        check_committed(what);
      end else if (verified < 1 || offset == 11) begin
        took++;
        verified++;
        note($sformatf("%s: core named a switch for multiframe %0d", what, k));
        if (offset == 11) begin
          // A commit accepted now waits until the core finishes this switch
          waiting = distinct_config(next, default_config());
          stage(waiting);
          write_commit(resp);
          if (resp != 0) fail($sformatf("R4: COMMIT after hresetn during a switch got response %0d", resp));
          committed = waiting;
        end
        wait_checked_frame(20 * k + 1, $sformatf("%s switch", what));
        if (switched_at_mf != k || either_taken != 0)
          fail($sformatf("%s: line switched at multiframe %0d to configuration %0d, SWITCH names %0d for the committed words",
                         what, switched_at_mf, either_taken, k));
        if (offset == 11) begin
          request_switch(waiting);
          finish_commit(-1, "R4 commit waiting for a switch", k);
          if (k >= 0) wait_checked_frame(20 * k + 1, "R4 waiting commit switch");
        end
      end else begin
        took++;
        note($sformatf("%s: core named a switch for multiframe %0d, cut short by a core reset", what, k));
        restart_with(distinct_config(old, default_config()), "R4 restart");
      end
    end
    note($sformatf("R4: %0d commits taken and %0d lost over the transfer", took, lost));
    if (took == 0) fail("R4: no hresetn position let the core take the commit; the sweep missed the transfer");

    // INJECT writes and counter reads cut by hresetn in each hclk cycle of
    // their crossing. A cut access ends at the reset's first edge and is
    // never made again, so the flip shows at most once.
    cut_core_accesses();

    // core_rst_n in each core cycle of a commit, from its address phase on:
    // the reload brings the committed copy whatever the cycle
    for (int step = 0; step < 7; step++) begin
      int delay = step * step;
      next = distinct_config(cfg_line, cfg_line);
      stage(next);
      fork
        begin
          write_commit(resp);
          if (resp != 0) fail($sformatf("R4 core delay %0d: COMMIT got response %0d", delay, resp));
          committed = next;
        end
        begin
          @(negedge hclk);
          wait_cycles(delay);
          assert_core_reset(0.1 + 0.1 * (delay % 4));
          hold_core_reset(CORE_RESET_MIN);
        end
      join
      preamble_all();
      release_core_reset(0.25);
      access_after_core_reset($sformatf("R4 core delay %0d", delay));
      wait_running($sformatf("R4 core delay %0d", delay));
      await_release_slack();
      status(value);
      if (value[0] !== 1'b0)
        fail($sformatf("R4 core delay %0d: STATUS %08h pending after the reload", delay, value));
      check_committed($sformatf("R4 core delay %0d", delay));
      wait_started($sformatf("R4 core delay %0d", delay));
      wait_frames(2, $sformatf("R4 core delay %0d line", delay));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset sweep over the clock crossings
  // --------------------------------------------------------------------------
  // Each reset is held for exactly its minimum length and starts in turn in
  // every cycle of one crossing. Where the outcome turns on a synchronizer,
  // the cases on either side of the boundary must be apart in time, with an
  // overlap of less than one hclk cycle.
  typedef struct {
    real at;
    int  outcome;
  } sample_t;

  // slack widens the overlap by what the +meta runs' late synchronizers on
  // the two paths can shift the outcome, 0 otherwise. With early_optional
  // the early outcome may be missing, for a sweep whose only early case
  // lies within that shift of the sweep's start.
  function automatic void check_boundary(sample_t samples [$], int early, int late, string what,
                                         real slack = 0.0, bit early_optional = 0);
    real last_early = -1.0e9;
    real first_late = 1.0e9;
    int  early_count = 0;
    int  late_count = 0;
    foreach (samples[i])
      if (samples[i].outcome == early) begin
        early_count++;
        if (samples[i].at > last_early) last_early = samples[i].at;
      end else if (samples[i].outcome == late) begin
        late_count++;
        if (samples[i].at < first_late) first_late = samples[i].at;
      end
    note($sformatf("%s: %0d cases before the boundary, the last at %.3f ns, %0d after it, the first at %.3f ns",
                   what, early_count, last_early, late_count, first_late));
    if ((early_count == 0 && !early_optional) || late_count == 0)
      fail($sformatf("%s: the sweep reached one outcome only and missed the crossing", what));
    else if (last_early - first_late >= hclk_period + slack)
      fail($sformatf("%s: outcomes overlap by %.3f ns, more than one hclk cycle%s", what, last_early - first_late,
                     (slack > 0.0) ? $sformatf(" and %.3f ns of synchronizer slack", slack) : ""));
  endfunction

  // Restart after a core reset that the caller holds: preamble, release, an
  // access in the first hclk cycle, the reload and the start
  task automatic restart_core(input string what);
    preamble_all();
    drive_all(DRIVE_FULL);
    release_core_reset(0.25);
    access_after_core_reset(what);
    wait_running(what);
    wait_not_pending(what);
    wait_started(what);
  endtask

  // Pending falls with the release of the transfer that the core took as
  // its reload, a few hclk cycles after running is seen
  task automatic wait_not_pending(input string what);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      status(value);
      if (value[0] === 1'b0) return;
    end
    fail($sformatf("%s: STATUS %08h, commit still pending after the reload", what, value));
  endtask

  // Waits until the line has shown which copy the reload carried
  task automatic await_choice(input string what, output int choice);
    longint limit = cycle + 8 * FRAME_BLOCKS;
    choice = restart_choice();
    while (choice < 0 && cycle < limit) begin
      @(negedge core_clk);
      choice = restart_choice();
    end
    if (choice < 0) fail($sformatf("%s: line never showed which configuration the reload carried", what));
  endtask

  // Counter read of slice t against core_rst_n alone, delay core cycles
  // after the address phase. The read ends with OKAY and the count when the
  // core's acknowledge is seen first, else with ERROR, and the core reset
  // clears the count either way.
  task automatic sweep_access_core();
    sample_t samples [$];
    int t = 3;
    for (int delay = 0; delay < 27; delay++) begin
      string what = $sformatf("sweep: counter read, core_rst_n %0d cycles after its address phase", delay);
      logic [31:0] data;
      ahb_resp_e resp;
      int waits;
      int resp_code;
      realtime captured;
      sample_t x;
      add_marker_error(t);
      await_channel_idle();
      fork
        ahb.access(1'b0, REG_MARKERS + 12'(4 * t), '0, 3'd2, 1'b0, data, resp, waits);
        begin
          @(negedge hclk);
          captured = $realtime + hclk_period / 2.0;
          wait_cycles(delay);
          drop_core_pin();
          x.at = $realtime - captured;
          hold_core_reset(CORE_RESET_MIN);
        end
      join
      if (resp == AHB_OKAY) begin
        x.outcome = 1;
        if (data[15:0] !== 16'd1) fail($sformatf("%s: OKAY with %08h, expected a count of 1", what, data));
      end else if (resp == AHB_ERROR) begin
        x.outcome = 0;
      end else begin
        x.outcome = -1;
        fail($sformatf("%s: read never completed", what));
      end
      samples.push_back(x);
      restart_core(what);
      reg_read(REG_MARKERS + 12'(4 * t), data, resp_code);
      if (resp_code != 0 || data !== 32'h0)
        fail($sformatf("%s: MARKER_ERRORS[%0d] reads %08h after the core reset, expected 0", what, t, data));
    end
    // The request's and the reset's core synchronizers
    check_boundary(samples, 0, 1, "sweep: counter read against core_rst_n", sync_slack * 2.0 * core_period);
  endtask

  // Counter read with both resets from offset hclk edges after its address
  // phase. hresetn is seen first, so the read is dropped unless it ended
  // before, and the core reset clears the count.
  task automatic sweep_access_both();
    int t = 5;
    for (int offset = 1; offset < 10; offset++) begin
      string what = $sformatf("sweep: counter read, both resets at offset %0d", offset);
      logic [31:0] data;
      ahb_resp_e resp;
      int resp_code;
      longint ended_cycle;
      longint fall_cycle;
      longint rise_cycle;
      add_marker_error(t);
      await_channel_idle();
      cut_access(1'b0, REG_MARKERS + 12'(4 * t), '0, offset, 1'b1, what, data, resp, ended_cycle, fall_cycle, rise_cycle);
      if (was_cut(ended_cycle, fall_cycle)) begin
        if (ended_cycle < fall_cycle + 4 || ended_cycle > fall_cycle + 4 + sync_slack)
          fail($sformatf("%s: cut read ended at hclk edge %0d, the reset's first edge was %0d",
                         what, ended_cycle, fall_cycle + 3));
      end else if (resp != AHB_OKAY || data[15:0] !== 16'd1) begin
        fail($sformatf("%s: read ended before the reset with %s %08h, expected OKAY 1", what, resp.name(), data));
      end
      wait_running(what);
      wait_not_pending(what);
      wait_started(what);
      reg_read(REG_MARKERS + 12'(4 * t), data, resp_code);
      if (resp_code != 0 || data !== 32'h0)
        fail($sformatf("%s: MARKER_ERRORS[%0d] reads %08h after both resets, expected 0", what, t, data));
      check_committed(what);
    end
  endtask

  // COMMIT against core_rst_n alone, delay core cycles after its address
  // phase, through the accept, the request, the broadcast, the naming and
  // the release. Whatever the cycle, the reload applies the commit.
  task automatic sweep_commit_core();
    for (int delay = 0; delay < 46; delay++) begin
      string what = $sformatf("sweep: COMMIT, core_rst_n %0d cycles after its address phase", delay);
      config_t next = distinct_config(cfg_line, committed);
      int resp;
      stage(next);
      fork
        begin
          write_commit(resp);
          if (resp != 0) fail($sformatf("%s: COMMIT got response %0d", what, resp));
          committed = next;
        end
        begin
          @(negedge hclk);
          wait_cycles(delay);
          drop_core_pin();
          hold_core_reset(CORE_RESET_MIN);
        end
      join
      restart_core(what);
      check_committed(what);
    end
  endtask

  // COMMIT with both resets from offset hclk edges after its address phase:
  // nothing is committed and the core reloads the defaults
  task automatic sweep_commit_both();
    for (int offset = 1; offset < 13; offset++) begin
      string what = $sformatf("sweep: COMMIT, both resets at offset %0d", offset);
      config_t next = distinct_config(cfg_line, default_config());
      logic [31:0] value;
      ahb_resp_e answer;
      longint ended_cycle;
      longint fall_cycle;
      longint rise_cycle;
      stage(next);
      cut_access(1'b1, REG_COMMIT, 32'h1, offset, 1'b1, what, value, answer, ended_cycle, fall_cycle, rise_cycle);
      if (offset == 1 && ended_cycle != fall_cycle + 4)
        fail($sformatf("%s: COMMIT cut in its data phase ended at hclk edge %0d, the reset's first edge was %0d",
                       what, ended_cycle, fall_cycle + 3));
      if (offset > 1 && (answer != AHB_OKAY || was_cut(ended_cycle, fall_cycle)))
        fail($sformatf("%s: COMMIT got %s at hclk edge %0d, expected OKAY by edge %0d",
                       what, answer.name(), ended_cycle, fall_cycle + 3));
      wait_running(what);
      wait_not_pending(what);
      ahb.read_expect(REG_SWITCH, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: SWITCH", what));
      check_committed(what);
      wait_started(what);
    end
  endtask

  // A core reset with a COMMIT during it, so that the copy c reaches the
  // core as the reload, and the core running again. The tributaries stay
  // idle, because a preamble cut short by the next reset would not arm the
  // slices.
  task automatic core_reset_with_commit(input config_t c, input string what);
    int resp;
    drive_all(DRIVE_OFF);
    assert_core_reset(0.3);
    fork
      hold_core_reset(CORE_RESET_MIN);
      begin
        stage(c);
        write_commit(resp);
        if (resp != 0) fail($sformatf("%s: COMMIT during core reset refused", what));
        committed = c;
      end
    join
    release_core_reset(0.25);
    wait_running(what);
    wait_not_pending(what);
  endtask

  // A core reset alone, whose release starts the reload of the committed
  // copy. Returns at the release.
  task automatic core_reset_for_reload(output realtime released);
    assert_core_reset(0.3);
    hold_core_reset(CORE_RESET_MIN);
    release_core_reset(0.25);
    released = $realtime;
  endtask

  // Reload transfer against hresetn alone, from offset hclk cycles after
  // core_rst_n rises. A reload whose request rose before the reset carries
  // the committed words. One cut before that is made again after the reset
  // with the defaults. The committed copy is loaded before the core reset,
  // because a commit during it would start its transfer at once.
  task automatic sweep_reload_hclk();
    sample_t samples [$];
    for (int offset = 0; offset < 10; offset++) begin
      string what = $sformatf("sweep: reload, hresetn %0d hclk cycles after core_rst_n rose", offset);
      config_t c = distinct_config(cfg_line, default_config());
      realtime released;
      sample_t x;
      int choice;
      core_reset_with_commit(c, what);
      core_reset_for_reload(released);
      request_release_either(c, default_config());
      @(negedge hclk);
      repeat (offset) @(negedge hclk);
      hresetn = 1'b0;
      hclk_reset_values();
      x.at = $realtime - released;
      release_hclk_reset(HCLK_RESET_MIN);
      access_after_hclk_reset(what, 1'b1);
      preamble_all();
      drive_all(DRIVE_FULL);
      wait_running(what);
      wait_not_pending(what);
      check_committed(what);
      wait_started(what);
      await_choice(what, choice);
      cancel_switch();
      x.outcome = choice;
      samples.push_back(x);
    end
    // The hclk reset synchronizer, and the core reset and core status ones.
    // Offset 0 is the only early case, less than one hclk cycle after the
    // release, so a late hresetn can make it late too.
    check_boundary(samples, 1, 0, "sweep: reload against hresetn",
                   sync_slack * (2.0 * hclk_period + core_period), sync_slack > 0);
  endtask

  // Reload transfer against a second core_rst_n, delay core cycles after
  // the first rises: the committed words are reloaded
  task automatic sweep_reload_core();
    config_t c = distinct_config(cfg_line, default_config());
    core_reset_with_commit(c, "sweep: reload against core_rst_n");
    for (int delay = 0; delay < 36; delay++) begin
      string what = $sformatf("sweep: reload, core_rst_n again %0d cycles after it rose", delay);
      realtime released;
      drive_all(DRIVE_OFF);
      core_reset_for_reload(released);
      wait_cycles(delay);
      drop_core_pin();
      hold_core_reset(CORE_RESET_MIN);
      restart_core(what);
      check_committed(what);
    end
  endtask

  // Reload transfer against both resets, from offset hclk cycles after
  // core_rst_n rises: the core reloads the defaults
  task automatic sweep_reload_both();
    for (int offset = 0; offset < 10; offset++) begin
      string what = $sformatf("sweep: reload, both resets %0d hclk cycles after core_rst_n rose", offset);
      config_t c = distinct_config(cfg_line, default_config());
      realtime released;
      core_reset_with_commit(c, what);
      core_reset_for_reload(released);
      @(negedge hclk);
      repeat (offset) @(negedge hclk);
      hresetn = 1'b0;
      hclk_reset_values();
      drop_core_pin();
      fork
        begin
          release_hclk_reset(HCLK_RESET_MIN);
          access_after_hclk_reset(what, 1'b1);
        end
        hold_core_reset(CORE_RESET_MIN);
      join
      restart_core(what);
      check_committed(what);
      ahb.read_expect(REG_SWITCH, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: SWITCH", what));
    end
  endtask

  // COMMIT against the reload transfer that follows a core reset, its
  // address phase from four hclk cycles before core_rst_n rises to three
  // after. hresetn first clears SWITCH and the committed copy. A commit
  // accepted before the reload transfer starts is the reload, with no
  // switch. One accepted after it follows the reload of the defaults with a
  // transfer of its own, and SWITCH names its multiframe.
  task automatic sweep_commit_reload();
    sample_t samples [$];
    bit followed = 0;
    for (int lead = 4; lead > -4; lead--) begin
      string what = $sformatf("sweep: COMMIT %0d hclk cycles before core_rst_n rose", lead);
      config_t next = distinct_config(cfg_line, default_config());
      logic [31:0] value;
      ahb_resp_e answer;
      realtime released;
      realtime commit_at;
      sample_t x;
      int waits;
      int choice;
      int k;
      assert_hclk_reset();
      release_hclk_reset(HCLK_RESET_MIN);
      stage(next);
      drive_all(DRIVE_OFF);
      assert_core_reset(0.3);
      fork
        begin
          hold_core_reset(CORE_RESET_MIN);
          preamble_all();
          drive_all(DRIVE_FULL);
          release_core_reset(0.25);
          released = $realtime;
          request_release_either(default_config(), next);
        end
        begin
          longint first = ingress_reset_from - RESET_REACH_EDGES + 1;
          while (cycle < first + CORE_RESET_MIN - 2 - 3 * lead) @(negedge core_clk);
          @(negedge hclk);
          commit_at = $realtime;
          ahb.access(1'b1, REG_COMMIT, 32'h1, 3'd2, 1'b1, value, answer, waits);
          if (answer != AHB_OKAY) fail($sformatf("%s: COMMIT got %s", what, answer.name()));
        end
      join
      x.at = commit_at - released;
      committed = next;
      wait_running(what);
      wait_started(what);
      await_choice(what, choice);
      x.outcome = choice;
      samples.push_back(x);
      if (choice == 1) begin
        cancel_switch();
        wait_not_pending(what);
        ahb.read_expect(REG_SWITCH, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: SWITCH after a commit taken as the reload", what));
      end else if (choice == 0) begin
        longint limit = cycle + 3000;
        do begin
          reg_read(REG_SWITCH, value, k);
          if (cycle > limit) break;
        end while (value[5:0] == 6'd0);
        k = int'(value[5:0]);
        if (k == 0) fail($sformatf("%s: no switch named for a commit that followed the reload", what));
        else if (!followed) begin
          followed = 1;
          finish_commit(-1, what, k);
          if (k >= 0) wait_checked_frame(20 * k + 1, $sformatf("%s switch", what));
        end
      end
      check_committed(what);
    end
    // The core reset and core status synchronizers
    check_boundary(samples, 1, 0, "sweep: COMMIT against the reload transfer",
                   sync_slack * (hclk_period + core_period));
    if (!followed) fail("sweep: no commit followed a reload to its switch");

    // A commit left pending ends with a core reset, which reloads it
    assert_core_reset(0.3);
    hold_core_reset(CORE_RESET_MIN);
    restart_core("sweep: end");
    check_committed("sweep: end");
  endtask

  task automatic reset_sweep();
    drive_all(DRIVE_FULL);
    sweep_access_core();
    sweep_access_both();
    sweep_commit_core();
    sweep_commit_both();
    sweep_reload_hclk();
    sweep_reload_core();
    sweep_reload_both();
    sweep_commit_reload();
  endtask

  // --------------------------------------------------------------------------
  // both_resets: together at minimum length from a random state
  // --------------------------------------------------------------------------
  // Power-on resets of minimum length from whatever state the design wakes
  // in, then both resets together in the middle of random traffic and of a
  // commit, at several points of its transfer. With both together the core
  // reloads the defaults (specification, section 9.3).
  task automatic test_both_resets();
    config_t c;
    logic [31:0] value;
    int resp;
    int k;

    bring_up(DRIVE_FULL, 1'b0);
    wait_frames(2, "both_resets first line");

    for (int round = 0; round < 6; round++) begin
      string what = $sformatf("both_resets round %0d", round);
      drive_all(DRIVE_RANDOM);
      for (int s = 0; s < SLICES; s++) random_pct[s] = prng_range(40, 100);
      c = random_config(120, 160);
      stage(c);
      fork
        begin
          write_commit(resp);
          if (resp != 0) fail($sformatf("%s: COMMIT got response %0d", what, resp));
        end
        begin
          @(negedge hclk);
          repeat (round * 2) @(negedge hclk);

          // Each reset is held for its own minimum. The first access after
          // hresetn goes in even rounds, the one after core_rst_n in odd ones.
          fork
            begin
              assert_core_reset(0.1 + 0.13 * round);
              hold_core_reset(CORE_RESET_MIN);
              preamble_all();
              drive_all(DRIVE_FULL);
              release_core_reset(0.2);
              if (round % 2 == 1) access_after_core_reset(what);
            end
            begin
              assert_hclk_reset();
              release_hclk_reset(HCLK_RESET_MIN);
              if (round % 2 == 0 && !ahb.busy()) access_after_hclk_reset(what, 1'b1);
            end
          join
        end
      join
      wait_running(what);
      await_release_slack();
      status(value);
      if (value[0] !== 1'b0) fail($sformatf("%s: STATUS %08h pending after reset", what, value));
      check_committed(what);
      wait_started(what);
      wait_frames(2, what);
    end

    reset_sweep();

    // The design works normally afterwards
    drive_all(DRIVE_FULL);
    c = random_config(120, 160);
    commit_config(c, 1'b1, "both_resets commit", k);
    if (k < 0) return;
    wait_checked_frame(20 * k + 2, "both_resets switch");
  endtask

  // --------------------------------------------------------------------------
  // ecc: injection, counters and a read in the cycle of an error
  // --------------------------------------------------------------------------
  function automatic logic [31:0] inject_word(int s, int first, int second, bit two);
    return {1'b1, two, 2'b00, 1'b0, 3'(s), 6'h0, 9'(second), 9'(first)};
  endfunction

  task automatic ecc_expect(input int s, input int corrected, input int uncorrectable, input string what);
    ahb.read_expect(REG_ECC_CORR + 12'(4 * s), 32'(corrected), 32'h0000_FFFF,
                    $sformatf("%s: ECC_CORRECTED[%0d]", what, s));
    ahb.read_expect(REG_ECC_UNCORR + 12'(4 * s), 32'(uncorrectable), 32'h0000_FFFF,
                    $sformatf("%s: ECC_UNCORRECTABLE[%0d]", what, s));
  endtask

  // Waits until the line has shown slice s's blocks up to a stream position
  task automatic wait_slice_checked(input int s, input longint position);
    longint limit = cycle + 8 * FRAME_BLOCKS;
    while (last_position[s] < position && cycle < limit) @(negedge core_clk);
    if (last_position[s] < position)
      fail($sformatf("slice %0d: line stalled at position %0d, waited for %0d", s, last_position[s], position));
  endtask

  // One injection case: word, blocks it corrupts on the line, expected counts
  task automatic ecc_case(input int s, input int first, input int second, input bit two,
                          input int corrected, input int uncorrectable, input string what);
    int resp;
    longint position;
    logic [127:0] pattern;
    int parity;
    reg_write(REG_INJECT, inject_word(s, first, second, two), resp);
    if (resp != 0) fail($sformatf("%s: INJECT refused", what));
    position = next_position(s);
    if (uncorrectable > 0) begin
      pattern = '0;
      parity = (first >= 128 && first < 256) ? 1 : 0;
      if (first < 256) pattern[first % 128] = 1'b1;
      if (two && second < 256 && (second >= 128) == (first >= 128)) pattern[second % 128] = 1'b1;
      if (pattern != '0) allow_corruption(s, parity, pattern, cycle - 64);
    end
    wait_slice_checked(s, position + 2 * FRAME_BLOCKS);
    ecc_expect(s, corrected, uncorrectable, what);
  endtask

  task automatic inject_held(input int s, input logic [31:0] first, input logic [31:0] second,
                             input int corrected, input int uncorrectable, input string what);
    int resp;
    longint position;
    drive_hold[s] = 1;
    wait_cycles(64);
    reg_write(REG_INJECT, first, resp);
    if (resp != 0) fail($sformatf("%s: first INJECT refused", what));
    reg_write(REG_INJECT, second, resp);
    if (resp != 0) fail($sformatf("%s: second INJECT refused", what));
    position = next_position(s);
    drive_hold[s] = 0;
    wait_slice_checked(s, position + 2 * FRAME_BLOCKS);
    ecc_expect(s, corrected, uncorrectable, what);
  endtask

  task automatic test_ecc();
    int resp;
    int hits;
    longint total [SLICES];
    longint injected [SLICES];
    logic [31:0] value;

    // Columns with three equipped slices next to each other make the walk
    // read two blocks of one slice in a word, so returns carry two blocks.
    config_t c = default_config();
    for (int s = 0; s < 5; s++) c.map[s] = 20'h3CF3C;
    bring_up_with(DRIVE_FULL, 1'b1, 1'b1, c);
    wait_frames(2, "ecc start");
    for (int s = 0; s < SLICES; s++) ecc_expect(s, 0, 0, "ecc clean");

    ecc_case(0, 5, 0, 1'b0, 1, 0, "single data bit, even block");
    ecc_case(1, 200, 0, 1'b0, 1, 0, "single data bit, odd block");
    ecc_case(2, 256 + 3, 0, 1'b0, 1, 0, "single check bit of word 0, block A");
    ecc_case(3, 256 + 29, 0, 1'b0, 1, 0, "single check bit of word 1, block B");
    ecc_case(4, 10, 20, 1'b1, 0, 1, "double error in word 0, block A");
    ecc_case(5, 128 + 70, 128 + 127, 1'b1, 0, 1, "double error in word 1, block B");
    ecc_case(6, 3, 256 + 0, 1'b1, 0, 1, "data and check bit of one word");
    ecc_case(7, 256 + 16, 256 + 17, 1'b1, 0, 1, "two check bits of one word");
    ecc_case(0, 60, 130, 1'b1, 2, 0, "single errors in both blocks");
    ecc_case(1, 63, 64, 1'b1, 1, 0, "one single error in each word of a block");
    hits = 0;
    for (int s = 0; s < SLICES; s++) hits += allowance_hits[s];
    if (hits != 3) fail($sformatf("ecc: %0d uncorrected blocks seen on the line, expected 3", hits));

    // With slice 6 held, no row is written: a word disarmed, or replaced by
    // a later one, must leave only the later one's effect.
    inject_held(6, inject_word(6, 10, 20, 1'b1), {1'b0, 31'(inject_word(6, 10, 20, 1'b1))}, 0, 0,
                "INJECT disarmed before any row");
    inject_held(6, inject_word(6, 40, 41, 1'b1), inject_word(6, 256 + 7, 0, 1'b0), 1, 0,
                "INJECT replaced by a later word");

    // Every codeword bit of every slice takes a single flip, as the first or
    // the second bit of a word whose two bits lie in different 64-bit words.
    // The first bits form a checkerboard of group and line, so both fields
    // reach every group and every line. Each slice also takes double errors.
    // Counters are read at random meanwhile and the reads must add up.
    ecc_sweep();
  endtask

  function automatic bit in_even_block(int bit_index);
    return bit_index < 128 || (bit_index >= 256 && bit_index < 272);
  endfunction

  task automatic ecc_sweep();
    int resp;
    logic [31:0] value;
    int firsts [$];
    int seconds [$];
    int pair_first [$];
    int pair_second [$];
    longint corrected [SLICES];
    longint uncorrectable [SLICES];
    longint read_corrected [SLICES];
    longint read_uncorrectable [SLICES];
    int hits_before [SLICES];
    int rounds;

    for (int b = 0; b < 288; b++)
      if ((b / 32 + b % 32) % 2 == 0) firsts.push_back(b);
      else seconds.push_back(b);
    // Each pair spans both blocks, so that a flip lost from either field
    // shows in the corrected count
    while (firsts.size() > 0) begin
      int f = firsts.pop_front();
      int pick = -1;
      foreach (seconds[i])
        if (pick < 0 && in_even_block(seconds[i]) != in_even_block(f)) pick = i;
      if (pick < 0) begin
        fail("bench: no partner bit for the ECC sweep");
        return;
      end
      pair_first.push_back(f);
      pair_second.push_back(seconds[pick]);
      seconds.delete(pick);
    end

    for (int s = 0; s < SLICES; s++) begin
      corrected[s] = 0;
      uncorrectable[s] = 0;
      read_corrected[s] = 0;
      read_uncorrectable[s] = 0;
      hits_before[s] = allowance_hits[s];
      ecc_expect(s, 0, 0, "ecc sweep clean");
    end

    rounds = pair_first.size();
    for (int r = 0; r < rounds + 4; r++) begin
      for (int s = 0; s < SLICES; s++) begin
        int i = (r + 17 * s) % rounds;
        if (r < rounds) begin
          int f = pair_first[i];
          int x = pair_second[i];
          reg_write(REG_INJECT, inject_word(s, f, x, 1'b1), resp);
          corrected[s] += 2;
        end else begin
          int f = prng_range(0, 255);
          int x = (f / 64) * 64 + (f % 64 + 1 + prng_range(0, 62)) % 64;
          logic [127:0] pattern = '0;
          pattern[f % 128] = 1'b1;
          pattern[x % 128] = 1'b1;
          reg_write(REG_INJECT, inject_word(s, f, x, 1'b1), resp);
          allow_corruption(s, f / 128, pattern, cycle - 64);
          uncorrectable[s]++;
        end
        if (resp != 0) fail("ecc sweep: INJECT refused");
      end
      if (prng_range(0, 3) == 0) begin
        int t = prng_range(0, SLICES - 1);
        reg_read(REG_ECC_CORR + 12'(4 * t), value, resp);
        read_corrected[t] += value[15:0];
        reg_read(REG_ECC_UNCORR + 12'(4 * t), value, resp);
        read_uncorrectable[t] += value[15:0];
      end
    end

    for (int s = 0; s < SLICES; s++) wait_slice_checked(s, next_position(s) + 2 * FRAME_BLOCKS);
    for (int s = 0; s < SLICES; s++) begin
      reg_read(REG_ECC_CORR + 12'(4 * s), value, resp);
      if (value[31:16] !== 16'h0) fail($sformatf("ECC_CORRECTED[%0d] %08h: undefined bits set", s, value));
      read_corrected[s] += value[15:0];
      reg_read(REG_ECC_UNCORR + 12'(4 * s), value, resp);
      read_uncorrectable[s] += value[15:0];
      if (read_corrected[s] != corrected[s] || read_uncorrectable[s] != uncorrectable[s])
        fail($sformatf("ecc sweep: slice %0d counted %0d corrected and %0d uncorrectable blocks, expected %0d and %0d",
                       s, read_corrected[s], read_uncorrectable[s], corrected[s], uncorrectable[s]));
      if (allowance_hits[s] - hits_before[s] != uncorrectable[s])
        fail($sformatf("ecc sweep: slice %0d showed %0d uncorrected blocks on the line, expected %0d",
                       s, allowance_hits[s] - hits_before[s], uncorrectable[s]));
    end
  endtask

  // --------------------------------------------------------------------------
  // pairs: reads of two blocks, issue timing and the correctors
  // --------------------------------------------------------------------------
  // Slices 0 to 3 leave slots 10 to 14 empty and slices 4 to 7 slots 0 to
  // 4, so the columns of those slots hold four blocks. The walk then reads
  // every slice two blocks at a time in some words, with M = 120.
  localparam logic [19:0] PAIRS_LOW_MAP  = 20'hF83FF;
  localparam logic [19:0] PAIRS_HIGH_MAP = 20'hFFFE0;
  localparam int PAIR_BURSTS  = 3;
  localparam int SWEEP_ROUNDS = 400;

  task automatic test_pairs();
    config_t c = default_config();
    for (int s = 0; s < SLICES; s++) c.map[s] = (s < SLICES / 2) ? PAIRS_LOW_MAP : PAIRS_HIGH_MAP;
    c.oh_sm = 16'h2F2F;
    bring_up_with(DRIVE_FULL, 1'b1, 1'b1, c);
    wait_frames(2, "pairs start");
    lookahead_start();
    for (int s = 0; s < SLICES; s++) burst_probe(s);
    note($sformatf("pairs: %0d words with burst blocks timed, %0d of them at a credit of exactly three",
                   burst_words, burst_tight));
    corrector_sweep();
  endtask

  // Waits until slice s is held with nothing offered and the line has
  // waited for it long enough for every earlier read to be on the line
  task automatic await_held(input int s, input string what);
    longint limit = cycle + 4 * FRAME_BLOCKS;
    while (!(hold_release[s] == 0 && trib_valid[s] === 1'b0 && line_idle >= 32 &&
             cycle >= last_accept_edge[s] + WRITE_STAGES + RETURN_STAGES + 32)) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("%s: line never waited for held slice %0d (idle %0d cycles)", what, s, line_idle));
        return;
      end
    end
  endtask

  // Bursts into a held slice, each of a read of two blocks and a read of
  // one in the next word, with the three blocks taken in consecutive cycles
  task automatic burst_probe(input int s);
    string what = $sformatf("burst into slice %0d", s);
    int tight_before = burst_tight;
    drive_hold[s] = 1;
    hold_release[s] = 0;
    await_held(s, what);
    for (int b = 0; b < PAIR_BURSTS; b++) begin
      longint now = start_index[s] + next_position(s);
      int found = -1;
      lookahead_extend(s, now + 2 * COLUMNS, now);
      for (int i = 1; i + 2 < ahead[s].size() && found < 0; i++)
        if (ahead[s][i].second && ahead[s][i].word == ahead[s][i - 1].word &&
            ahead[s][i + 1].word == ahead[s][i].word + 1 && ahead[s][i + 2].word != ahead[s][i + 1].word &&
            ahead[s][i].stream == ahead[s][i - 1].stream + 1 && ahead[s][i + 1].stream == ahead[s][i].stream + 1)
          found = i - 1;
      if (found < 0) begin
        fail($sformatf("%s: no read of two blocks followed by a read of one ahead", what));
        break;
      end
      if (ahead[s][found].stream > now) begin
        hold_release[s] = int'(ahead[s][found].stream - now);
        await_held(s, what);
      end
      set_burst(s, ahead[s][found].stream, ahead[s][found].stream + 2);
      hold_release[s] = 3;
      await_held(s, what);
    end
    wait_cycles(16);
    set_burst(-1, 0, -1);
    if (burst_tight == tight_before) fail($sformatf("%s: no word met a credit of exactly three", what));
    drive_hold[s] = 0;
  endtask

  // --------------------------------------------------------------------------
  // Every column of the four correctors of every slice
  // --------------------------------------------------------------------------
  // Corrector 0 and 1 take the low and high word of the first block of a
  // return, 2 and 3 those of the second. Each round holds every slice just
  // before an even stored block, arms one or two single flips in that row,
  // and chooses bits and rows from the walk, so that a block read as the
  // second of a return takes a flip in a column not yet reached there.
  bit planned [SLICES][4][72];

  function automatic int open_column(int s, int corrector);
    for (int k = 0; k < 72; k++) if (!planned[s][corrector][k]) return k;
    return -1;
  endfunction

  function automatic int bit_of(int word, int column);
    return (column < 64) ? 64 * word + column : 128 + 8 * word + (column - 64);
  endfunction

  // INJECT index of bit p of the even (0) or odd (1) block of a row
  function automatic int inject_index(int p, int odd);
    if (p < 128) return 128 * odd + p;
    return 256 + 16 * odd + (p - 128);
  endfunction

  function automatic bit seconds_open(int s);
    return open_column(s, 2) >= 0 || open_column(s, 3) >= 0;
  endfunction

  function automatic bit slice_open(int s);
    for (int c = 0; c < 4; c++) if (open_column(s, c) >= 0) return 1;
    return 0;
  endfunction

  // Plans the next row of slice s after stored block after_index. Returns
  // the number of blocks flipped, 0 if the slice needs no more.
  function automatic int plan_row(int s, longint after_index, output longint row_index,
                                  output longint row_stream, output logic [31:0] word);
    longint now = start_index[s] + next_position(s);
    int flips [$];
    int blocks [$];
    int chosen = -1;
    int count = 0;
    row_index = -1;
    row_stream = -1;
    word = '0;
    if (!slice_open(s)) return 0;
    lookahead_extend(s, now + 2 * COLUMNS, now);

    // Up to two flips in different words of the first fitting row, in
    // blocks read second while those columns are open
    for (int i = 0; i + 1 < ahead[s].size() && chosen < 0; i++) begin
      if (ahead[s][i].index % 2 != 0 || ahead[s][i].index <= after_index + 1 || ahead[s][i].stream < now) continue;
      if (ahead[s][i + 1].stream - ahead[s][i].stream > 2) continue;
      if (seconds_open(s) && !ahead[s][i].second && !ahead[s][i + 1].second) continue;
      for (int pass = 1; pass >= 0; pass--)
        for (int odd = 0; odd < 2; odd++)
          for (int w = 0; w < 2; w++) begin
            int corrector = 2 * int'(ahead[s][i + odd].second) + w;
            int column;
            if (int'(ahead[s][i + odd].second) != pass || flips.size() == 2) continue;
            column = open_column(s, corrector);
            if (column < 0) continue;
            planned[s][corrector][column] = 1'b1;
            flips.push_back(inject_index(bit_of(w, column), odd));
            blocks.push_back(odd);
          end
      if (flips.size() > 0) chosen = i;
    end
    if (chosen < 0) begin
      fail($sformatf("bench: no row of slice %0d ahead for the corrector sweep", s));
      return 0;
    end

    for (int odd = 0; odd < 2; odd++) begin
      int first_bit = -1;
      int second_bit = -1;
      foreach (flips[j])
        if (blocks[j] == odd) begin
          int p = (flips[j] >= 256) ? 128 + flips[j] - 256 - 16 * odd : flips[j] - 128 * odd;
          if (first_bit < 0) first_bit = p;
          else second_bit = p;
        end
      if (first_bit >= 0) begin
        watch_flip(s, ahead[s][chosen + odd].index, ahead[s][chosen + odd].second, first_bit, second_bit);
        count++;
      end
    end
    word = inject_word(s, flips[0], (flips.size() > 1) ? flips[1] : 0, flips.size() > 1);
    row_index = ahead[s][chosen].index;
    row_stream = ahead[s][chosen].stream;
    return count;
  endfunction

  task automatic await_stopped(input string what);
    longint limit = cycle + 4 * FRAME_BLOCKS;
    bit moving;
    do begin
      @(negedge core_clk);
      moving = 0;
      for (int s = 0; s < SLICES; s++)
        if (hold_release[s] != 0 || trib_valid[s] !== 1'b0) moving = 1;
      if (cycle > limit) begin
        fail($sformatf("%s: slices never reached their hold", what));
        return;
      end
    end while (moving);
  endtask

  task automatic corrector_sweep();
    longint last_row [SLICES];
    longint expected_corrected [SLICES];
    logic [31:0] words [SLICES];
    logic [31:0] value;
    int resp;
    int rounds = 0;
    int missing;

    for (int s = 0; s < SLICES; s++) begin
      ecc_expect(s, 0, 0, "corrector sweep clean");
      last_row[s] = -2;
      expected_corrected[s] = 0;
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 72; k++) planned[s][c][k] = 1'b0;
      drive_hold[s] = 1;
      hold_release[s] = 0;
    end
    await_stopped("corrector sweep");

    forever begin
      bit any = 0;
      for (int s = 0; s < SLICES; s++) begin
        longint row_index;
        longint row_stream;
        int blocks = plan_row(s, last_row[s], row_index, row_stream, words[s]);
        if (blocks == 0) continue;
        any = 1;
        expected_corrected[s] += blocks;
        last_row[s] = row_index;
        hold_release[s] = int'(row_stream - (start_index[s] + next_position(s)));
      end
      if (!any) break;
      await_stopped("corrector sweep");
      wait_cycles(16);
      for (int s = 0; s < SLICES; s++)
        if (words[s] != '0) begin
          reg_write(REG_INJECT, words[s], resp);
          if (resp != 0) fail($sformatf("corrector sweep: INJECT to slice %0d refused", s));
          words[s] = '0;
        end
      rounds++;
      if (rounds > SWEEP_ROUNDS) begin
        fail($sformatf("corrector sweep: columns still open after %0d rounds", rounds));
        break;
      end
    end

    for (int s = 0; s < SLICES; s++) drive_hold[s] = 0;
    for (int s = 0; s < SLICES; s++) wait_slice_checked(s, next_position(s) + 2 * FRAME_BLOCKS);
    missing = 0;
    for (int s = 0; s < SLICES; s++) begin
      ecc_expect(s, int'(expected_corrected[s]), 0, "corrector sweep");
      if (role_watch[s].size() != 0)
        fail($sformatf("corrector sweep: %0d flipped blocks of slice %0d never checked", role_watch[s].size(), s));
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 72; k++)
          if (!corrector_hit[s][c][k]) begin
            missing++;
            if (missing <= 8) fail($sformatf("corrector sweep: slice %0d corrector %0d column %0d took no single flip", s, c, k));
          end
    end
    note($sformatf("corrector sweep: %0d rounds, %0d columns not reached", rounds, missing));
  endtask

  // --------------------------------------------------------------------------
  // markers: marker errors and a stalled input
  // --------------------------------------------------------------------------
  task automatic test_markers();
    longint base;
    longint total [SLICES];
    logic [31:0] value;
    int resp;

    // Slice 2 carries no slot, so it takes a block in every cycle and a
    // marker on each of them gives an error in every cycle.
    config_t c = default_config();
    c.map[2] = '0;
    bring_up_with(DRIVE_FULL, 1'b1, 1'b1, c);
    wait_frames(2, "markers start");
    for (int s = 0; s < SLICES; s++) total[s] = 0;

    // Wrong markers, each on one block
    for (int s = 0; s < SLICES; s++) begin
      base = ((next_block[s] / FRAME_BLOCKS) + 2) * FRAME_BLOCKS;
      case (s % 4)
        0: marker_override[s][base] = 2'b00;
        1: marker_override[s][base + 100] = 2'b10;
        2: marker_override[s][base + 7] = 2'b11;
        3: marker_override[s][base] = 2'b11;
      endcase
      if (s >= 4) marker_override[s][base + FRAME_BLOCKS + 238] = 2'b10;

      // trib_mfs alone wrong: on a frame start inside a multiframe, and
      // missing on a multiframe start
      marker_override[s][base + 3 * FRAME_BLOCKS] = 2'b11;
      marker_override[s][((next_block[s] / MULTIFRAME_BLOCKS) + 1) * MULTIFRAME_BLOCKS] = 2'b10;
    end

    // A stalled input in the middle of a row
    wait_cycles(3 * FRAME_BLOCKS);
    drive_mode[3] = DRIVE_OFF;
    wait_cycles(3000);
    if (line_idle < 1000) fail("markers: line did not wait for stalled slice 3");
    drive_mode[3] = DRIVE_FULL;
    drive_mode[6] = DRIVE_RANDOM;
    random_pct[6] = 35;
    wait_cycles(2 * FRAME_BLOCKS);
    drive_mode[6] = DRIVE_FULL;
    wait_cycles(3 * FRAME_BLOCKS);

    for (int s = 0; s < SLICES; s++) begin
      reg_read(REG_MARKERS + 12'(4 * s), value, resp);
      if (resp != 0) fail("markers: counter read refused");
      total[s] += value[15:0];
    end

    // A marker on every block of slice 2 gives an error in every cycle while
    // its counter is read and cleared over and over
    sof_every_block[2] = 1;
    for (int r = 0; r < 40; r++) begin
      reg_read(REG_MARKERS + 12'h8, value, resp);
      total[2] += value[15:0];
    end
    sof_every_block[2] = 0;
    wait_cycles(200);
    for (int s = 0; s < SLICES; s++) begin
      reg_read(REG_MARKERS + 12'(4 * s), value, resp);
      total[s] += value[15:0];
      if (total[s] != marker_errors_expected(s))
        fail($sformatf("markers: slice %0d counted %0d marker errors, expected %0d",
                       s, total[s], marker_errors_expected(s)));
      else note($sformatf("markers: slice %0d counted %0d", s, total[s]));
    end

    // The count stops at 0xFFFF
    sof_every_block[2] = 1;
    begin
      longint goal = accepted_total[2] + 66000;
      longint limit = cycle + 140000;
      while (accepted_total[2] < goal && cycle < limit) @(negedge core_clk);
    end
    reg_read(REG_MARKERS + 12'h8, value, resp);
    if (resp != 0 || value !== 32'h0000_FFFF)
      fail($sformatf("markers: MARKER_ERRORS[2] read %08h after more than 65535 errors, expected 0000FFFF", value));
    sof_every_block[2] = 0;
    wait_cycles(200);
    reg_read(REG_MARKERS + 12'h8, value, resp);
    reg_read(REG_MARKERS + 12'h8, value, resp);
    if (value !== 32'h0) fail($sformatf("markers: MARKER_ERRORS[2] read %08h with no new errors", value));
    wait_frames(observed_frames() + 2, "markers line");
  endtask

  // --------------------------------------------------------------------------
  // sparse: C4, M = 120 with two empty slices follows aligned inputs
  // --------------------------------------------------------------------------
  // Aligned inputs at the OTUC rate, 956 blocks in 1743.8 cycles; the line
  // can run at 1149 cycles a frame with this map, so it must stay close
  // behind them. The bound leaves 21 cycles over the 19 of the write and
  // return path for word packing across columns and write queue waits.
  localparam int LAG_LIMIT = 40;

  task automatic test_sparse();
    config_t c;
    c = default_config();
    c.map[6] = '0;
    c.map[7] = '0;
    c.oh_otu = 32'hC4C4_0120;
    init_drivers();
    model_reset();
    place_streams(3 * MULTIFRAME_BLOCKS);
    power_on_resets(1'b1, c);
    wait_running("C4 bring-up");
    preamble_all();
    pace_all(4780, 8719);
    wait_started("C4 bring-up");
    wait_checked_frame(1, "C4 first frame");
    lag_enable = 1;
    lag_max = 0;
    lag_blocks = 0;
    wait_checked_frame(6, "C4 window");
    lag_enable = 0;
    $display("LAG C4: largest port to line delay %0d cycles over %0d blocks", lag_max, lag_blocks);
    if (lag_blocks == 0) fail("C4: no blocks measured");
    if (lag_max > LAG_LIMIT)
      fail($sformatf("C4: line lags its aligned inputs by up to %0d cycles, limit %0d", lag_max, LAG_LIMIT));
  endtask

  // --------------------------------------------------------------------------
  // ahb: responses and access rules of every register
  // --------------------------------------------------------------------------
  task automatic expect_error_write(input logic [11:0] addr, input string what);
    ahb.write_expect(addr, 32'hFFFF_FFFF, AHB_ERROR, what);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] previous;
    ahb_resp_e resp;
    int waits;
    bit write_list [$];
    logic [11:0] addr_list [$];
    logic [31:0] data_list [$];
    logic [31:0] read_list [$];
    logic [11:0] unmapped [$] = '{12'h01C, 12'h020, 12'h03C, 12'h0E0, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] readonly [$];

    bring_up(DRIVE_FULL, 1'b1);

    // Reset values and local wait states
    ahb.access(1'b0, REG_ID, '0, 3'd2, 1'b0, data, resp, waits);
    if (resp != AHB_OKAY || data !== ID_VALUE) fail($sformatf("ID read %s %08h", resp.name(), data));
    if (waits != 1) fail($sformatf("ID read took %0d wait states, local registers take one", waits));
    ahb.access(1'b1, REG_OH_SM, 32'h0000_A55A, 3'd2, 1'b0, data, resp, waits);
    if (waits != 1) fail($sformatf("OH_SM write took %0d wait states", waits));
    ahb.read_expect(REG_SWITCH, 0, 32'h3F, "SWITCH reset value");
    ahb.read_expect(REG_OH_OTU, 0, '1, "OH_OTU reset value");
    for (int s = 0; s < SLICES; s++) begin
      ahb.read_expect(REG_MAP + 12'(4 * s), 32'h000F_FFFF, 32'h000F_FFFF, "MAP reset value");
      ahb.read_expect(REG_COMMITTED + 12'(4 * s), 32'h000F_FFFF, 32'h000F_FFFF, "COMMITTED_MAP reset value");
      ahb.read_expect(REG_ECC_CORR + 12'(4 * s), 0, 32'hFFFF, "ECC_CORRECTED reset value");
      ahb.read_expect(REG_ECC_UNCORR + 12'(4 * s), 0, 32'hFFFF, "ECC_UNCORRECTABLE reset value");
      ahb.read_expect(REG_MARKERS + 12'(4 * s), 0, 32'hFFFF, "MARKER_ERRORS reset value");
    end
    check_started_status("ahb");

    // Staging registers read back what was written
    ahb.write_expect(REG_OH_SM, 32'h0000_C3A5, AHB_OKAY, "OH_SM");
    ahb.read_expect(REG_OH_SM, 32'h0000_C3A5, 32'h0000_FFFF, "OH_SM");
    ahb.write_expect(REG_OH_OTU, 32'h9ABC_DEF0, AHB_OKAY, "OH_OTU");
    ahb.read_expect(REG_OH_OTU, 32'h9ABC_DEF0, '1, "OH_OTU");
    for (int s = 0; s < SLICES; s++) begin
      ahb.write_expect(REG_MAP + 12'(4 * s), 32'h000F_0000 | 32'(s * 4097), AHB_OKAY, "MAP");
      ahb.read_expect(REG_MAP + 12'(4 * s), 32'h000F_0000 | 32'(s * 4097), 32'h000F_FFFF, "MAP");
    end

    // Read-only registers refuse writes and keep their value
    readonly = '{REG_ID, REG_STATUS, REG_SWITCH};
    for (int s = 0; s < SLICES; s++) begin
      readonly.push_back(REG_COMMITTED + 12'(4 * s));
      readonly.push_back(REG_ECC_CORR + 12'(4 * s));
      readonly.push_back(REG_ECC_UNCORR + 12'(4 * s));
      readonly.push_back(REG_MARKERS + 12'(4 * s));
    end
    foreach (readonly[i]) expect_error_write(readonly[i], $sformatf("write to read-only 0x%03h", readonly[i]));
    ahb.read_expect(REG_ID, ID_VALUE, '1, "ID after write");
    for (int s = 0; s < SLICES; s++)
      ahb.read_expect(REG_COMMITTED + 12'(4 * s), 32'h000F_FFFF, 32'h000F_FFFF, "COMMITTED_MAP after write");

    // Only 32-bit accesses
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb.read(REG_MAP, previous, resp);
      ahb.access(1'b1, REG_MAP, 32'h0000_1111, 3'(size), 1'b0, data, resp, waits);
      if (resp != AHB_ERROR) fail($sformatf("MAP write with hsize %0d got %s", size, resp.name()));
      ahb.read_expect(REG_MAP, previous, '1, $sformatf("MAP after hsize %0d write", size));
      ahb.access(1'b0, REG_ID, '0, 3'(size), 1'b0, data, resp, waits);
      if (resp != AHB_ERROR) fail($sformatf("ID read with hsize %0d got %s", size, resp.name()));
      ahb.access(1'b1, REG_COMMIT, 32'h1, 3'(size), 1'b0, data, resp, waits);
      if (resp != AHB_ERROR) fail($sformatf("COMMIT with hsize %0d got %s", size, resp.name()));
    end
    status(data);
    if (data[0] !== 1'b0) fail("COMMIT with a wrong hsize started a commit");

    // Unmapped addresses read zero
    foreach (unmapped[i]) ahb.read_expect(unmapped[i], 0, '1, $sformatf("unmapped 0x%03h", unmapped[i]));

    // Transfers that are not for this slave, and IDLE transfers
    ahb.read(REG_MAP + 12'h4, previous, resp);
    ahb.unselected_write(REG_MAP + 12'h4, 32'h0000_0000);
    ahb.idle_selected(REG_MAP + 12'h4, 2'b00);
    ahb.idle_selected(REG_MAP + 12'h4, 2'b01);
    ahb.read_expect(REG_MAP + 12'h4, previous, '1, "MAP[1] after unselected, IDLE and BUSY transfers");

    // A SEQ transfer is an access
    ahb.next_trans = 2'b11;
    ahb.write_expect(REG_MAP + 12'h4, 32'h0001_2345, AHB_OKAY, "SEQ write of MAP[1]");
    ahb.read_expect(REG_MAP + 12'h4, 32'h0001_2345, '1, "SEQ read of MAP[1]");
    ahb.next_trans = 2'b10;
    staging.map[1] = 20'h12345;

    // Undefined bits read 0 and ignore writes; COMMIT and INJECT read 0;
    // unmapped addresses take writes with OKAY and still read 0
    ahb.write_expect(REG_MAP + 12'h1C, 32'hFFFF_FFFF, AHB_OKAY, "MAP[7] all ones");
    ahb.read_expect(REG_MAP + 12'h1C, 32'h000F_FFFF, '1, "MAP[7] undefined bits");
    ahb.write_expect(REG_OH_SM, 32'hFFFF_FFFF, AHB_OKAY, "OH_SM all ones");
    ahb.read_expect(REG_OH_SM, 32'h0000_FFFF, '1, "OH_SM undefined bits");
    ahb.read_expect(REG_COMMIT, 0, '1, "COMMIT read");
    ahb.read_expect(REG_INJECT, 0, '1, "INJECT read");
    ahb.read_expect(REG_SWITCH, 0, 32'hFFFF_FFC0, "SWITCH undefined bits");
    status(data);
    if (data[31:24] !== 8'h0) fail($sformatf("STATUS %08h: undefined bits set", data));
    foreach (unmapped[i]) begin
      ahb.write_expect(unmapped[i], 32'hDEAD_BEEF, AHB_OKAY, $sformatf("write to unmapped 0x%03h", unmapped[i]));
      ahb.read_expect(unmapped[i], 0, '1, $sformatf("unmapped 0x%03h after a write", unmapped[i]));
    end
    ahb.read_expect(REG_MAP + 12'h1C, 32'h000F_FFFF, '1, "MAP[7] after unmapped writes");
    staging.map[7] = FULL_MAP;
    staging.oh_sm = 16'hFFFF;

    // COMMIT with bit 0 low does nothing
    ahb.write_expect(REG_COMMIT, 32'hFFFF_FFFE, AHB_OKAY, "COMMIT with bit 0 low");
    status(data);
    if (data[0] !== 1'b0) fail("COMMIT with bit 0 low started a commit");
    ahb.read_expect(REG_COMMITTED, 32'h000F_FFFF, 32'h000F_FFFF, "COMMITTED_MAP after COMMIT bit 0 low");

    // Pipelined transfers, address phases over data phases
    for (int s = 0; s < SLICES; s++) begin
      write_list.push_back(1'b1);
      addr_list.push_back(REG_MAP + 12'(4 * s));
      data_list.push_back(32'(prng_next()) & 32'h000F_FFFF);
    end
    for (int s = 0; s < SLICES; s++) begin
      write_list.push_back(1'b0);
      addr_list.push_back(REG_MAP + 12'(4 * s));
      data_list.push_back(0);
    end
    write_list.push_back(1'b0);
    addr_list.push_back(REG_ID);
    data_list.push_back(0);
    ahb.pipelined(write_list, addr_list, data_list, 1'b0, read_list);
    for (int s = 0; s < SLICES; s++)
      if ((read_list[SLICES + s] & 32'h000F_FFFF) !== data_list[s])
        fail($sformatf("pipelined MAP[%0d] read %08h, wrote %08h", s, read_list[SLICES + s], data_list[s]));
    for (int s = 0; s < SLICES; s++) data_list[s] = 32'(prng_next()) & 32'h000F_FFFF;
    ahb.pipelined(write_list, addr_list, data_list, 1'b1, read_list);
    for (int s = 0; s < SLICES; s++)
      if ((read_list[SLICES + s] & 32'h000F_FFFF) !== data_list[s])
        fail($sformatf("pipelined MAP[%0d] read %08h, wrote %08h", s, read_list[SLICES + s], data_list[s]));
    if (read_list[2 * SLICES] !== ID_VALUE) fail($sformatf("pipelined ID read %08h", read_list[2 * SLICES]));
    for (int s = 0; s < SLICES; s++) staging.map[s] = data_list[s][19:0];

    // Core registers take more than one wait state, and refuse while the
    // core is in reset
    ahb.access(1'b0, REG_MARKERS, '0, 3'd2, 1'b0, data, resp, waits);
    if (resp != AHB_OKAY || waits < 1) fail($sformatf("MARKER_ERRORS read %s after %0d waits", resp.name(), waits));
    ahb.write_expect(REG_INJECT, 32'h0000_0000, AHB_OKAY, "INJECT unarmed while running");

    // A counter read still in the access channel when the core enters reset
    // ends with ERROR, or with OKAY if the core answered first
    fork
      begin
        ahb.access(1'b0, REG_ECC_CORR + 12'h8, '0, 3'd2, 1'b0, data, resp, waits);
        if (resp == AHB_ABORTED) fail("counter read met by a core reset never completed");
        else note($sformatf("counter read met by a core reset: %s", resp.name()));
      end
      begin
        @(negedge hclk);
        @(negedge hclk);
        assert_core_reset(0.25);
      end
    join
    wait_cycles(40);
    status(data);
    if (data[1] !== 1'b1 || data[2] !== 1'b0) fail($sformatf("STATUS %08h during core reset", data));
    ahb.write_expect(REG_INJECT, 32'h8000_0005, AHB_ERROR, "INJECT during core reset");
    for (int s = 0; s < SLICES; s++) begin
      ahb.read(REG_ECC_CORR + 12'(4 * s), data, resp);
      if (resp != AHB_ERROR) fail($sformatf("ECC_CORRECTED[%0d] during core reset got %s", s, resp.name()));
      ahb.read(REG_ECC_UNCORR + 12'(4 * s), data, resp);
      if (resp != AHB_ERROR) fail($sformatf("ECC_UNCORRECTABLE[%0d] during core reset got %s", s, resp.name()));
      ahb.read(REG_MARKERS + 12'(4 * s), data, resp);
      if (resp != AHB_ERROR) fail($sformatf("MARKER_ERRORS[%0d] during core reset got %s", s, resp.name()));
    end
    ahb.read_expect(REG_MAP, {12'h0, staging.map[0]}, 32'h000F_FFFF, "MAP during core reset");
    ahb.read_expect(REG_ID, ID_VALUE, '1, "ID during core reset");
    repeat (CORE_RESET_MIN) @(posedge core_clk);
    release_core_reset(0.1);
    access_after_core_reset("ahb");
    wait_running("ahb reload");
    status(data);
    if (data[15:8] !== 8'h00) fail($sformatf("STATUS %08h shows started slices previous the restart", data));
    drive_all(DRIVE_FULL);
    preamble_all();
    wait_started("ahb restart");
    wait_frames(2, "ahb line");
  endtask

  // --------------------------------------------------------------------------
  // Runs of the project's own, outside the sign-off list
  // --------------------------------------------------------------------------
  // Some of them place a reset or an access against internal levels, which
  // only the probe of the own runs provides. The probe sets its flag at time
  // zero, so a run asks for it only once it has started.
  function automatic bit require_probe(string what);
    if (!probe_present) fail($sformatf("%s: needs the internal probe, which this build does not hold", what));
    return probe_present;
  endfunction

  `include "ofb_tb_switch_reset.svh"
  `include "ofb_tb_access.svh"
  `include "ofb_tb_ports.svh"

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    prng_seed(seed);
    init_drivers();
    model_reset();
    wall_start = $realtime;
    case (test_name)
      "workload":    begin watchdog_cycles = 160_000; test_workload(); end
      "maps":        begin watchdog_cycles = 300_000; test_maps(); end
      "switch":      begin watchdog_cycles = 320_000; test_switch(); end
      "start":       begin watchdog_cycles = 400_000; test_start(); end
      "core_reset":  begin watchdog_cycles = 120_000; test_core_reset(); if (!sync_slack) check_test_ports(); end
      "ahb_reset":   begin watchdog_cycles = 400_000; test_ahb_reset(); end
      "both_resets": begin watchdog_cycles = 1_200_000; test_both_resets(); end
      "ecc":         begin watchdog_cycles = 200_000; test_ecc(); end
      "markers":     begin watchdog_cycles = 200_000; test_markers(); end
      "sparse":      begin watchdog_cycles = 200_000; test_sparse(); end
      "ahb":         begin watchdog_cycles = 120_000; test_ahb(); if (!sync_slack) test_access_after_hreset(); end
      "pairs":       begin watchdog_cycles = 300_000; test_pairs(); end
      "switch_reset":       begin watchdog_cycles = 20_000_000; test_switch_reset(); end
      "inject_broadcast":   begin watchdog_cycles = 4_000_000; test_inject_broadcast(); end
      "access_after_hreset": begin watchdog_cycles = 2_000_000; test_access_after_hreset(); end
      "status_cross":       begin watchdog_cycles = 2_000_000; test_status_cross(); end
      "test_ports":         begin watchdog_cycles = 400_000; test_test_ports(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(32);
    if (unchecked_blocks() > 64)
      fail($sformatf("%0d line blocks still unchecked at the end", unchecked_blocks()));
    if (checked_blocks == 0) fail("no line block was checked");
    end_run();
  end

endmodule
