// ============================================================================
// ofb_tb_model.sv : reference model of the line and its checker
// ============================================================================

`timescale 1ns/1ps

package ofb_tb_model;

  import ofb_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef struct {
    logic [127:0] data;
    int           lane;
    bit           sof;
    longint       edge_;
    int           epoch;
  } line_block_t;

  // second marks the block at P+1 of a read of two blocks
  typedef struct {
    int slice;
    int frame;
    int row;
    int col;
    bit word_start;
    bit second;
  } block_ref_t;

  typedef struct {
    int                frame;
    int                row;
    int                col;
    logic [SLICES-1:0] remain;
  } walk_t;

  typedef enum int {SWITCH_NONE, SWITCH_UNKNOWN, SWITCH_KNOWN, SWITCH_EITHER} switch_e;

  // A read of one slice that the walk will make, numbered by the slice's
  // stored blocks and by its input stream
  typedef struct {
    longint index;
    longint stream;
    longint word;
    bit     second;
  } future_ref_t;

  typedef struct {
    int           slice;
    int           parity;
    logic [127:0] pattern;
    longint       after_edge;
    int           left;
  } allowance_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  int          epoch          = 0;
  bit          judging        = 0;
  longint      judge_from     = 0;
  bit          line_quiet     = 0;
  longint      quiet_after    = 0;
  line_block_t observed [$];
  block_ref_t  expected [$];

  bit          started        = 0;
  bit          broken         = 0;
  walk_t       walk;
  int          config_frame   = -1;
  longint      start_index    [SLICES];
  longint      start_edge     [SLICES];
  longint      start_n        [SLICES];
  int          start_error_expect [SLICES];
  int          reference_slice = -1;

  config_t     cfg_line;
  config_t     cfg_next;
  switch_e     switch_state   = SWITCH_NONE;
  int          switch_mf      = 0;
  int          either_deadline = 0;
  config_t     either_configs [$];
  int          either_taken   = -1;
  int          switch_count   = 0;
  int          switched_at_mf = -1;
  int          unconfirmed_mf = -1;

  logic [7:0]  bip [SLICES][4];
  longint      stored [SLICES];
  longint      last_position [SLICES];
  longint      checked_blocks = 0;
  longint      last_checked_edge = 0;
  longint      dropped_blocks = 0;
  int          packing_fails  = 0;
  int          data_fails     = 0;

  // Observed line, per epoch
  longint      observed_blocks = 0;
  longint      sof_edge   [$];
  realtime     sof_time   [$];
  longint      sof_blocks [$];

  // Walk cycles per frame, empty words included
  longint      model_words = 0;
  longint      frame_words [$];

  // Port to line lag
  bit          lag_enable = 0;
  longint      lag_max    = 0;
  longint      lag_blocks = 0;

  // Return latency probe
  int          probe_slice = -1;
  longint      probe_index = 0;
  longint      probe_edge  = -1;

  // Uncorrectable errors that the line may show
  allowance_t  allowances [$];
  int          allowance_hits [SLICES];

  // Next reads of each slice, walked ahead of the line
  future_ref_t ahead [SLICES][$];
  walk_t       ahead_walk;
  longint      ahead_word     = 0;
  longint      ahead_stored   [SLICES];

  // Flipped blocks by stored index, and the corrector columns they reached
  bit          role_watch     [SLICES][longint];
  int          flip_first     [SLICES][longint];
  int          flip_second    [SLICES][longint];
  bit          corrector_hit  [SLICES][4][72];

  // Words with burst blocks of one slice
  int          burst_slice    = -1;
  longint      burst_low      = 0;
  longint      burst_high     = -1;
  longint      word_edge      = -1;
  longint      prior_word_edge = -1;
  int          word_burst_slice = -1;
  int          word_burst_blocks = 0;
  longint      word_burst_accept = -1;
  longint      judged_edge    = -1;
  int          judged_blocks  = 0;
  bit          judged_by_credit = 0;
  int          burst_words    = 0;
  int          burst_tight    = 0;

  // Issue edge of every word
  typedef struct {
    longint     edge_;
    logic [1:0] banks;
  } bank_use_t;

  localparam longint LONG_AGO      = -64'sd1_000_000_000_000;
  localparam int     ISSUE_REPORTS = 5;

  longint      run_edge       = 0;
  longint      walk_cycle     = LONG_AGO;
  int          walk_steps     = 0;
  longint      issue_words    = 0;
  longint      issue_edges    [4];
  longint      word_line_edge = 0;
  bit          word_open      = 0;
  bit          word_exact     = 1;
  longint      word_credit    = LONG_AGO;
  int          word_credit_slice = -1;
  int          word_slices    = 0;
  int          word_slice     [LANES];
  longint      word_first     [LANES];
  int          word_count     [LANES];
  longint      row_first      [SLICES];
  longint      row_full       [SLICES];
  bit          queue_lost     [SLICES];
  bank_use_t   bank_uses      [SLICES][$];
  longint      issue_exact    = 0;
  longint      issue_bounded  = 0;
  int          issue_late     = 0;

  // --------------------------------------------------------------------------
  // Frame walk
  // --------------------------------------------------------------------------
  function automatic void step_column(inout int frame, inout int row, inout int col);
    col++;
    if (col == COLUMNS) begin
      col = 0;
      row++;
      if (row == ROWS) begin
        row = 0;
        frame++;
      end
    end
  endfunction

  function automatic int slot_of(int frame, int row, int col);
    return ((frame % MULTIFRAME) * FRAME_PAYLOAD + row * (COLUMNS - 1) + col - 1) % SLOTS;
  endfunction

  function automatic logic [SLICES-1:0] column_mask(int frame, int row, int col, config_t cfg);
    logic [SLICES-1:0] mask;
    int slot;
    if (col == 0) return '1;
    slot = slot_of(frame, row, col);
    for (int s = 0; s < SLICES; s++) mask[s] = cfg.map[s][slot];
    return mask;
  endfunction

  function automatic void push_ref(ref block_ref_t word [LANES], ref int count,
                                   input int s, input int frame, input int row, input int col,
                                   input bit second);
    word[count].slice      = s;
    word[count].frame      = frame;
    word[count].row        = row;
    word[count].col        = col;
    word[count].word_start = (count == 0);
    word[count].second     = second;
    count++;
  endfunction

  // One issue word by the walk rule; returns its block count (0: not pushed)
  function automatic int walk_word(ref walk_t w, input config_t cfg, ref block_ref_t word [LANES]);
    logic [SLICES-1:0] a = w.remain;
    logic [SLICES-1:0] b;
    int count = 0;
    int nf, nr, nc;

    if ($countones(a) >= LANES) begin
      for (int s = 0; s < SLICES; s++)
        if (a[s] && count < LANES) begin
          push_ref(word, count, s, w.frame, w.row, w.col, 1'b0);
          a[s] = 1'b0;
        end
      w.remain = a;
      return count;
    end

    for (int s = 0; s < SLICES; s++)
      if (a[s]) push_ref(word, count, s, w.frame, w.row, w.col, 1'b0);

    nf = w.frame;
    nr = w.row;
    nc = w.col;
    step_column(nf, nr, nc);
    b = column_mask(nf, nr, nc, cfg);

    if (nr == 0 && nc == 0) begin
      w.frame = nf;
      w.row = 0;
      w.col = 0;
      w.remain = b;
      return count;
    end

    for (int s = 0; s < SLICES; s++)
      if (b[s] && count < LANES) begin
        push_ref(word, count, s, nf, nr, nc, a[s]);
        b[s] = 1'b0;
      end

    if (b != '0) begin
      w.frame = nf;
      w.row = nr;
      w.col = nc;
      w.remain = b;
    end else begin
      step_column(nf, nr, nc);
      w.frame = nf;
      w.row = nr;
      w.col = nc;
      w.remain = column_mask(nf, nr, nc, cfg);
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Expected block contents
  // --------------------------------------------------------------------------
  function automatic logic [127:0] rewrite(int s, int frame, int row, logic [127:0] d, config_t cfg);
    logic [19:0] m = cfg.map[s];
    case (row)
      0: begin
        d[47:0]   = 48'h28_28_28_F6_F6_F6;
        d[55:48]  = frame[7:0];
        d[63:56]  = cfg.oh_sm[7:0];
        d[71:64]  = (frame >= 2) ? bip[s][(frame - 2) % 4] : 8'h00;
        d[79:72]  = cfg.oh_sm[15:8];
        d[111:80] = cfg.oh_otu;
      end
      1: begin
        d[119:112] = m[7:0];
        d[127:120] = m[15:8];
      end
      2: d[119:112] = {4'b0000, m[19:16]};
      default: ;
    endcase
    return d;
  endfunction

  function automatic bit expected_block(int s, int frame, int row, int col, config_t cfg,
                                        output logic [127:0] data, output longint accept_edge,
                                        output longint index);
    longint position;
    accepted_t entry;
    index = start_index[s] + longint'(frame) * FRAME_BLOCKS + row * COLUMNS + col;
    position = index - accepted_base[s];
    data = '0;
    accept_edge = -1;
    if (position < 0 || position >= accepted[s].size()) return 0;
    entry = accepted[s][position];
    accept_edge = entry.edge_;
    data = block_content(s, entry.n);
    if (col == 0) data = rewrite(s, frame, row, data, cfg);
    return 1;
  endfunction

  function automatic logic [7:0] parity_bytes(logic [127:0] d, bit overhead);
    logic [7:0] p = d[119:112] ^ d[127:120];
    if (!overhead)
      for (int k = 0; k < 14; k++) p ^= d[8*k +: 8];
    return p;
  endfunction

  function automatic string differing_bytes(logic [127:0] a, logic [127:0] b);
    string text = "";
    for (int k = 0; k < 16; k++)
      if (a[8*k +: 8] !== b[8*k +: 8])
        text = {text, $sformatf(" b%0d:%02h/%02h", k, a[8*k +: 8], b[8*k +: 8])};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Start of an epoch
  // --------------------------------------------------------------------------
  function automatic longint find_marker(int s, longint from_position, bit want_mfs);
    for (longint p = from_position; p < accepted[s].size(); p++)
      if (want_mfs ? accepted[s][p].mfs : accepted[s][p].sof) return p;
    return -1;
  endfunction

  function automatic longint edge_of_tenth_sof(int r, longint from_position);
    int count = 0;
    for (longint p = from_position + 1; p < accepted[r].size(); p++)
      if (accepted[r][p].sof) begin
        count++;
        if (count == 10) return accepted[r][p].edge_;
      end
    return -1;
  endfunction

  // Each ingress starts at its first marked multiframe after arming. The
  // bench predicts the arming edge to within ARM_DELAY_MAX and reads the
  // first row 0 overhead block of every slice (bytes 14-15 carry n) to settle
  // a marker that falls inside that window.
  function automatic bit resolve_start();
    longint first_mfs = -1;
    longint arm_low = -1;
    longint arm_high = -1;
    int refs [$];
    longint p;

    if (observed.size() < SLICES) return 0;

    if (observed[0].lane != 0 || observed[0].sof !== 1'b1)
      fail("first line word after reset is not a frame start (line_sof low or not lane 0)");

    for (int s = 0; s < SLICES; s++) begin
      p = find_marker(s, 0, 1'b1);
      if (p >= 0 && (first_mfs < 0 || accepted[s][p].edge_ < first_mfs)) first_mfs = accepted[s][p].edge_;
    end
    if (first_mfs < 0) begin
      fail("line started before any slice accepted a multiframe marker");
      broken = 1;
      return 1;
    end
    for (int s = 0; s < SLICES; s++) begin
      p = find_marker(s, 0, 1'b1);
      if (p >= 0 && accepted[s][p].edge_ == first_mfs) refs.push_back(s);
    end
    // The lowest-numbered slice is the reference when several show their
    // first marker in one cycle.
    while (refs.size() > 1) void'(refs.pop_back());
    foreach (refs[i]) begin
      longint tenth = edge_of_tenth_sof(refs[i], find_marker(refs[i], 0, 1'b1));
      if (tenth < 0) begin
        fail($sformatf("line started before reference slice %0d accepted ten frame markers", refs[i]));
        broken = 1;
        return 1;
      end
      if (arm_low < 0 || tenth + 1 < arm_low) arm_low = tenth + 1;
      if (tenth + ARM_DELAY_MAX > arm_high) arm_high = tenth + ARM_DELAY_MAX;
    end
    reference_slice = refs[0];

    for (int s = 0; s < SLICES; s++) begin
      logic [15:0] seen = observed[s].data[127:112];
      longint c1 = -1;
      longint c2 = -1;
      longint chosen = -1;
      for (p = 0; p < accepted[s].size(); p++)
        if (accepted[s][p].mfs && accepted[s][p].edge_ >= arm_low) begin
          c1 = p;
          break;
        end
      if (c1 >= 0 && accepted[s][c1].edge_ <= arm_high) c2 = find_marker(s, c1 + 1, 1'b1);
      if (c1 >= 0 && accepted[s][c1].n[15:0] == seen) chosen = c1;
      else if (c2 >= 0 && accepted[s][c2].n[15:0] == seen) chosen = c2;
      if (chosen < 0) begin
        fail($sformatf("slice %0d: line starts with block n16=%04h, predicted start n=%0d (arming edges %0d..%0d)",
                       s, seen, (c1 >= 0) ? accepted[s][c1].n : -1, arm_low, arm_high));
        for (p = 0; p < accepted[s].size(); p++)
          if (accepted[s][p].sof && accepted[s][p].n[15:0] == seen) chosen = p;
        if (chosen < 0) begin
          broken = 1;
          return 1;
        end
      end
      start_index[s] = accepted_base[s] + chosen;
      start_edge[s]  = accepted[s][chosen].edge_;
      start_n[s]     = accepted[s][chosen].n;
    end

    predict_start_errors(refs);
    return 1;
  endfunction

  // A slice that starts ten or more frames after the first start reports a
  // start error. A frame is timed as 956 blocks at the rate at which the
  // reference took its arming frames, which is the source's rate. Gaps within half a frame of ten are
  // left unjudged. The count of reference markers taken at the port is
  // printed beside it, since backpressure on a started reference stops it.
  function automatic void predict_start_errors(int refs [$]);
    int r = refs[0];
    longint first = start_edge[0];
    longint p0 = find_marker(r, 0, 1'b1);
    longint tenth = edge_of_tenth_sof(r, p0);
    longint taken = 0;
    real period;
    string text = "";
    for (longint p = p0; p < accepted[r].size() && accepted[r][p].edge_ < tenth; p++) taken++;
    period = real'(FRAME_BLOCKS) * real'(tenth - accepted[r][p0].edge_) / real'(taken);
    for (int s = 1; s < SLICES; s++) if (start_edge[s] < first) first = start_edge[s];
    for (int s = 0; s < SLICES; s++) begin
      real gap = real'(start_edge[s] - first) / period;
      int counted = 0;
      for (int p = 0; p < accepted[r].size(); p++)
        if (accepted[r][p].sof && accepted[r][p].edge_ > first && accepted[r][p].edge_ <= start_edge[s])
          counted++;
      start_error_expect[s] = (gap <= 9.5) ? 0 : (gap >= 10.5) ? 1 : -1;
      text = {text, $sformatf(" %0d:%.1f/%0d", s, gap, counted)};
    end
    note($sformatf("starts after the first, in frames of %.0f cycles / reference markers taken:%s",
                   period, text));
  endfunction

  // --------------------------------------------------------------------------
  // Map switch at a multiframe boundary
  // --------------------------------------------------------------------------
  function automatic int dry_run(config_t cfg, int blocks);
    walk_t w = walk;
    block_ref_t word [LANES];
    logic [127:0] data;
    longint edge_;
    longint index;
    int k = 0;
    int guard = 0;
    while (k < blocks) begin
      int count = walk_word(w, cfg, word);
      guard++;
      if (guard > 4 * COLUMNS) return 0;
      for (int j = 0; j < count && k < blocks; j++) begin
        if (k >= observed.size()) return -1;
        if (!expected_block(word[j].slice, word[j].frame, word[j].row, word[j].col, cfg, data, edge_, index))
          return 0;
        if (data !== observed[k].data) return 0;
        k++;
      end
    end
    return 1;
  endfunction

  function automatic bit decide_config(int multiframe);
    int old_match;
    int new_match;
    case (switch_state)
      // Until SWITCH names it, the line shows whether the switch happened at
      // this boundary; the number is compared once it is known. When both
      // configurations fit the first blocks, the check waits for the number.
      SWITCH_UNKNOWN: begin
        old_match = dry_run(cfg_line, 48);
        new_match = dry_run(cfg_next, 48);
        if (old_match < 0 || new_match < 0) return 0;
        if (old_match == 1 && new_match == 1) return 0;
        if (old_match == 0 && new_match == 0) begin
          fail($sformatf("line at multiframe %0d matches neither the old nor the committed configuration",
                         multiframe));
          return 1;
        end
        if (new_match == 1) begin
          cfg_line = cfg_next;
          switch_state = SWITCH_NONE;
          switch_count++;
          switched_at_mf = multiframe;
          unconfirmed_mf = multiframe;
        end
        return 1;
      end
      SWITCH_KNOWN: begin
        if (multiframe == switch_mf) begin
          cfg_line = cfg_next;
          switch_state = SWITCH_NONE;
          switch_count++;
          switched_at_mf = multiframe;
        end else if (multiframe > switch_mf) begin
          fail($sformatf("line reached multiframe %0d past the named switch multiframe %0d",
                         multiframe, switch_mf));
          switch_state = SWITCH_NONE;
        end
        return 1;
      end
      SWITCH_EITHER: begin
        int matching [$];
        old_match = dry_run(cfg_line, 48);
        if (old_match < 0) return 0;
        foreach (either_configs[i]) begin
          new_match = dry_run(either_configs[i], 48);
          if (new_match < 0) return 0;
          if (new_match == 1) matching.push_back(i);
        end
        if (old_match == 1 && matching.size() > 0) begin
          fail("bench: old and new configurations cannot be told apart");
        end else if (old_match == 0 && matching.size() == 0) begin
          fail($sformatf("line at multiframe %0d matching neither the old configuration nor any that software committed",
                         multiframe));
        end else if (old_match == 0) begin
          cfg_line = either_configs[matching[0]];
          either_taken = matching[0];
          switch_state = SWITCH_NONE;
          switch_count++;
          switched_at_mf = multiframe;
          note($sformatf("line took configuration %0d at multiframe %0d", matching[0], multiframe));
        end
        if (switch_state == SWITCH_EITHER && multiframe >= either_deadline) switch_state = SWITCH_NONE;
        return 1;
      end
      default: return 1;
    endcase
  endfunction

  function automatic void request_switch(config_t next);
    cfg_next = next;
    switch_state = SWITCH_UNKNOWN;
    unconfirmed_mf = -1;
  endfunction

  function automatic void name_switch(int multiframe);
    if (switch_state == SWITCH_UNKNOWN) begin
      switch_mf = multiframe;
      switch_state = SWITCH_KNOWN;
    end else if (unconfirmed_mf >= 0 && unconfirmed_mf != multiframe)
      fail($sformatf("line switched at multiframe %0d, SWITCH names %0d", unconfirmed_mf, multiframe));
    unconfirmed_mf = -1;
  endfunction

  // After a reset has met a commit the line may take any of these
  // configurations at a multiframe boundary up to the deadline, or keep its own.
  function automatic void either_switch(config_t candidates [$], int deadline);
    either_configs = candidates;
    either_taken = -1;
    switch_state = SWITCH_EITHER;
    either_deadline = deadline;
  endfunction

  function automatic void cancel_switch();
    switch_state = SWITCH_NONE;
  endfunction

  // --------------------------------------------------------------------------
  // Block check
  // --------------------------------------------------------------------------
  function automatic bit allowed_corruption(int s, logic [127:0] diff, longint accept_edge);
    foreach (allowances[i])
      if (allowances[i].slice == s && allowances[i].left > 0 &&
          allowances[i].parity == int'(stored[s] % 2) && allowances[i].pattern == diff &&
          accept_edge >= allowances[i].after_edge) begin
        allowances[i].left--;
        allowance_hits[s]++;
        return 1;
      end
    return 0;
  endfunction

  function automatic string where(line_block_t o, block_ref_t e);
    return $sformatf("line edge %0d lane %0d: slice %0d frame %0d row %0d col %0d",
                     o.edge_, o.lane, e.slice, e.frame, e.row, e.col);
  endfunction

  function automatic void check_block(line_block_t o, block_ref_t e);
    logic [127:0] data;
    longint accept_edge;
    longint index;
    int s = e.slice;
    bit frame_start = (e.row == 0 && e.col == 0 && e.slice == 0);

    if (o.lane == 0) begin
      if (word_burst_blocks > 0) judge_burst_word();
      prior_word_edge = word_edge;
      word_edge = o.edge_;
      word_burst_blocks = 0;
      word_burst_accept = -1;
    end

    if (e.word_start != (o.lane == 0)) begin
      packing_fails++;
      if (packing_fails <= 3)
        fail($sformatf("%s: word boundary differs from the walk rule (expected %s)",
                       where(o, e), e.word_start ? "a new word" : "the same word"));
    end
    if (frame_start && o.lane != 0) fail($sformatf("%s: frame does not start in lane 0", where(o, e)));
    if (o.lane == 0 && o.sof != frame_start)
      fail($sformatf("%s: line_sof %0b, expected %0b", where(o, e), o.sof, frame_start));

    if (!expected_block(s, e.frame, e.row, e.col, cfg_line, data, accept_edge, index)) begin
      data_fails++;
      if (data_fails <= 10)
        fail($sformatf("%s: block on the line that the slice has not accepted (index %0d, %0d accepted)",
                       where(o, e), index, accepted_end(s)));
    end else if (o.data !== data && !allowed_corruption(s, o.data ^ data, accept_edge)) begin
      data_fails++;
      if (data_fails <= 10)
        fail($sformatf("%s: block differs from the model [%s] seen [%s] bytes%s",
                       where(o, e), describe_block(data), describe_block(o.data),
                       differing_bytes(o.data, data)));
    end

    issue_block(s, accept_edge, o.edge_);
    if (s == burst_slice && index >= burst_low && index <= burst_high && accept_edge >= 0) begin
      word_burst_slice = s;
      word_burst_blocks++;
      if (accept_edge > word_burst_accept) word_burst_accept = accept_edge;
    end
    if (role_watch[s].exists(stored[s])) confirm_role(s, e.second, where(o, e));

    if (e.row == 0 && e.col == 0) bip[s][e.frame % 4] = 8'h00;
    bip[s][e.frame % 4] ^= parity_bytes(data, e.col == 0);
    stored[s]++;

    if (lag_enable && accept_edge >= 0) begin
      if (o.edge_ - accept_edge > lag_max) lag_max = o.edge_ - accept_edge;
      lag_blocks++;
    end
    if (s == probe_slice && index == probe_index) probe_edge = o.edge_;
    last_position[s] = index - start_index[s];
    checked_blocks++;
    last_checked_edge = o.edge_;
  endfunction

  // --------------------------------------------------------------------------
  // Issue timing
  // --------------------------------------------------------------------------
  // A word issues in the cycle after the previous one, or W cycles after
  // the last of its burst blocks was accepted, whichever is later, and
  // reaches the line L cycles after its issue. The other slices of the word
  // have credit to spare, and the walk is ahead, while the bench holds the
  // burst slice.
  function automatic void judge_burst_word();
    longint by_credit = word_burst_accept + WRITE_STAGES + RETURN_STAGES;
    longint by_order = prior_word_edge + 1;
    longint due = (by_credit > by_order) ? by_credit : by_order;
    burst_words++;
    if (word_edge != due)
      fail($sformatf("slice %0d: word with %0d burst blocks on the line at edge %0d, due at %0d (last block accepted at edge %0d, previous word at edge %0d)",
                     word_burst_slice, word_burst_blocks, word_edge, due, word_burst_accept, prior_word_edge));
    // A word of one block right after a word of two, both waiting for the
    // credit, meets a credit register of exactly three
    if (judged_edge == prior_word_edge && judged_blocks == 2 && judged_by_credit &&
        word_burst_blocks == 1 && by_credit == by_order)
      burst_tight++;
    judged_edge = word_edge;
    judged_blocks = word_burst_blocks;
    judged_by_credit = (word_edge == by_credit);
  endfunction

  function automatic void set_burst(int s, longint low, longint high);
    burst_slice = s;
    burst_low = low;
    burst_high = high;
  endfunction

  // --------------------------------------------------------------------------
  // Issue edge of every word
  // --------------------------------------------------------------------------
  // Edges here are those of the issue register, L edges before the line.
  // A word issues two edges after the walk step that formed it, one after
  // the previous word, and four after the write that made its last block
  // of each slice readable, whichever is latest. The walk steps once a
  // cycle, empty words included, from the third edge after the last start
  // block, and step k waits for the issue of word k-4 (FIFO of four). The
  // issue edge that the line shows drives the next word, so a late word is
  // reported once.
  function automatic void issue_epoch();
    walk_cycle = LONG_AGO;
    walk_steps = 0;
    issue_words = 0;
    word_open = 0;
    for (int s = 0; s < SLICES; s++) begin
      row_first[s] = LONG_AGO;
      row_full[s] = LONG_AGO;
      queue_lost[s] = 0;
      bank_uses[s].delete();
    end
  endfunction

  function automatic void issue_start();
    run_edge = start_edge[0];
    for (int s = 1; s < SLICES; s++) if (start_edge[s] > run_edge) run_edge = start_edge[s];
    run_edge += 3;
  endfunction

  // First edge from e at which no read takes bank b of slice s
  function automatic longint free_edge(int s, longint e, int b);
    int i = 0;
    while (bank_uses[s].size() > 0 && bank_uses[s][0].edge_ + 3 < e) void'(bank_uses[s].pop_front());
    while (i < bank_uses[s].size()) begin
      longint at = bank_uses[s][i].edge_ + 3;
      if (at > e) break;
      if (at == e) begin
        if (!bank_uses[s][i].banks[b]) break;
        e++;
      end
      i++;
    end
    return e;
  endfunction

  // Edge at which stored block n of slice s, queued at edge q, is written.
  // The head row is written as it stood at the edge before, so an odd block
  // queued by then shares the even block's write; otherwise a second write
  // follows the half row. A read issued at edge t takes its banks at t+3.
  function automatic longint queue_write(int s, longint n, longint q);
    longint e;
    if (n % 2 == 0) begin
      e = (q + 1 > row_full[s] + 1) ? q + 1 : row_full[s] + 1;
      e = free_edge(s, e, int'(n[1]));
      row_first[s] = e;
    end else if (q < row_first[s]) begin
      e = row_first[s];
      row_full[s] = e;
    end else begin
      e = (q + 1 > row_first[s] + 1) ? q + 1 : row_first[s] + 1;
      e = free_edge(s, e, int'(n[1]));
      row_full[s] = e;
    end
    return e;
  endfunction

  function automatic void issue_block(int s, longint accept_edge, longint line_edge);
    longint n = stored[s];
    longint ready;
    int k;
    if (!word_open) begin
      word_open = 1;
      word_line_edge = line_edge;
      word_exact = 1;
      word_credit = LONG_AGO;
      word_credit_slice = -1;
      word_slices = 0;
    end
    for (k = 0; k < word_slices; k++) if (word_slice[k] == s) break;
    if (k == word_slices) begin
      word_slice[k] = s;
      word_first[k] = n;
      word_count[k] = 0;
      word_slices++;
    end
    word_count[k]++;

    // A block the log does not hold leaves the slice's queue unknown
    if (accept_edge < 0) queue_lost[s] = 1;
    if (queue_lost[s]) begin
      word_exact = 0;
      return;
    end
    ready = queue_write(s, n, accept_edge + 3) + 4;
    if (ready > word_credit) begin
      word_credit = ready;
      word_credit_slice = s;
    end
  endfunction

  function automatic void judge_issue();
    longint issue = word_line_edge - RETURN_STAGES;
    longint floor = run_edge;
    longint by_walk;
    longint by_order = LONG_AGO;
    longint due;
    string text = "";
    string order = "none";
    string credit = "none";
    word_open = 0;

    if (issue_words >= 4 && issue_edges[issue_words % 4] > floor) floor = issue_edges[issue_words % 4];
    if (walk_cycle + walk_steps > floor + walk_steps - 1) walk_cycle += walk_steps;
    else walk_cycle = floor + walk_steps - 1;
    walk_steps = 0;
    by_walk = walk_cycle + 2;
    if (issue_words > 0) by_order = issue_edges[(issue_words - 1) % 4] + 1;
    due = (by_walk > by_order) ? by_walk : by_order;
    if (word_credit > due) due = word_credit;
    if (word_exact) issue_exact++;
    else issue_bounded++;
    if (word_exact ? (issue != due) : (issue < due)) begin
      issue_late++;
      for (int k = 0; k < word_slices; k++)
        text = {text, $sformatf(" %0d:%0d+%0d", word_slice[k], word_first[k], word_count[k])};
      if (issue_words > 0) order = $sformatf("%0d", by_order + RETURN_STAGES);
      if (word_credit_slice >= 0)
        credit = $sformatf("%0d of slice %0d", word_credit + RETURN_STAGES, word_credit_slice);
      if (issue_late <= ISSUE_REPORTS)
        fail($sformatf("issue timing: word %0d on the line at edge %0d, %s %0d (walk %0d, order %s, credit %s; slice:block+count%s)",
                       issue_words, word_line_edge, word_exact ? "due at" : "not before",
                       due + RETURN_STAGES, by_walk + RETURN_STAGES, order, credit, text));
    end

    issue_edges[issue_words % 4] = issue;
    issue_words++;
    for (int k = 0; k < word_slices; k++) begin
      bank_use_t taken;
      longint p = word_first[k];
      taken.edge_ = issue;
      taken.banks = (word_count[k] == 2 && p % 2 == 1) ? 2'b11 : (p[1] ? 2'b10 : 2'b01);
      bank_uses[word_slice[k]].push_back(taken);
    end
  endfunction

  function automatic void issue_report();
    if (checked_blocks == 0) return;
    note($sformatf("issue timing: %0d words exact, %0d bounded", issue_exact, issue_bounded));
    if (issue_exact + issue_bounded == 0) fail("issue timing: line blocks checked, but no word timed");
    if (issue_late > ISSUE_REPORTS)
      fail($sformatf("issue timing: %0d words off their issue edge in all, the first %0d listed",
                     issue_late, ISSUE_REPORTS));
  endfunction

  // --------------------------------------------------------------------------
  // Walk ahead of the line
  // --------------------------------------------------------------------------
  // Valid while no switch is pending
  function automatic void add_ahead(block_ref_t r, longint word);
    future_ref_t f;
    int s = r.slice;
    f.index = ahead_stored[s];
    f.stream = start_index[s] + longint'(r.frame) * FRAME_BLOCKS + r.row * COLUMNS + r.col;
    f.word = word;
    f.second = r.second;
    ahead[s].push_back(f);
    ahead_stored[s]++;
  endfunction

  function automatic void lookahead_start();
    ahead_walk = walk;
    for (int s = 0; s < SLICES; s++) begin
      ahead[s].delete();
      ahead_stored[s] = stored[s];
    end
    foreach (expected[i]) add_ahead(expected[i], 0);
    ahead_word = 1;
  endfunction

  // Walks on until slice s has reads up to stream index stream_min, and
  // drops those before stream index keep_from
  function automatic void lookahead_extend(int s, longint stream_min, longint keep_from);
    block_ref_t word [LANES];
    int guard = 0;
    while (ahead[s].size() == 0 || ahead[s][ahead[s].size() - 1].stream < stream_min) begin
      int count = walk_word(ahead_walk, cfg_line, word);
      for (int j = 0; j < count; j++) add_ahead(word[j], ahead_word);
      if (count > 0) ahead_word++;
      guard++;
      if (guard > 8 * FRAME_BLOCKS) begin
        fail($sformatf("bench: walk ahead found no read of slice %0d", s));
        return;
      end
    end
    for (int t = 0; t < SLICES; t++)
      while (ahead[t].size() > 0 && ahead[t][0].stream < keep_from) void'(ahead[t].pop_front());
  endfunction

  // --------------------------------------------------------------------------
  // Corrector reach
  // --------------------------------------------------------------------------
  // Bit p of a block (0 to 127 data, 128 to 143 its check bits) meets
  // corrector 2 * second + word, in column 0 to 63 for data, 64 to 71 for
  // check bits.
  function automatic int corrector_of(int p, bit second);
    return 2 * int'(second) + ((p < 128) ? p / 64 : (p - 128) / 8);
  endfunction

  function automatic int column_of(int p);
    return (p < 128) ? p % 64 : 64 + (p - 128) % 8;
  endfunction

  function automatic void watch_flip(int s, longint index, bit second, int first_bit, int second_bit);
    role_watch[s][index] = second;
    flip_first[s][index] = first_bit;
    flip_second[s][index] = second_bit;
  endfunction

  function automatic void confirm_role(int s, bit second, string place);
    longint index = stored[s];
    if (role_watch[s][index] != second) begin
      fail($sformatf("%s: flipped block %0d of slice %0d read as %s block of its return, the walk gave the %s",
                     place, index, s, second ? "the second" : "the first",
                     role_watch[s][index] ? "second" : "first"));
    end else begin
      corrector_hit[s][corrector_of(flip_first[s][index], second)][column_of(flip_first[s][index])] = 1'b1;
      if (flip_second[s][index] >= 0)
        corrector_hit[s][corrector_of(flip_second[s][index], second)][column_of(flip_second[s][index])] = 1'b1;
    end
    role_watch[s].delete(index);
    flip_first[s].delete(index);
    flip_second[s].delete(index);
  endfunction

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------
  function automatic void service();
    block_ref_t word [LANES];
    int count;
    while (observed.size() > 0) begin
      if (observed[0].epoch != epoch || broken) begin
        void'(observed.pop_front());
        dropped_blocks++;
        continue;
      end

      if (!started) begin
        if (!resolve_start()) return;
        if (broken) continue;
        started = 1;
        issue_start();
        walk.frame = 0;
        walk.row = 0;
        walk.col = 0;
        walk.remain = '1;
        config_frame = -1;
      end

      if (expected.size() == 0) begin
        count = 0;
        while (count == 0) begin
          if (walk.frame % MULTIFRAME == 0 && walk.row == 0 && walk.col == 0 &&
              walk.remain == '1 && config_frame != walk.frame) begin
            if (!decide_config(walk.frame / MULTIFRAME)) return;
            config_frame = walk.frame;
          end
          if (walk.row == 0 && walk.col == 0 && walk.remain == '1) frame_words.push_back(model_words);
          count = walk_word(walk, cfg_line, word);
          model_words++;
          walk_steps++;
        end
        for (int j = 0; j < count; j++) expected.push_back(word[j]);
      end

      check_block(observed[0], expected[0]);
      void'(observed.pop_front());
      void'(expected.pop_front());
      if (expected.size() == 0) judge_issue();
    end
  endfunction

  // --------------------------------------------------------------------------
  // Line samples
  // --------------------------------------------------------------------------
  function automatic void observe(logic [LANES-1:0] valid, logic [LANES*128-1:0] data,
                                  logic sof, realtime now);
    int count;
    line_block_t b;
    if (release_pending) begin
      release_pending = 0;
      core_reset_released(release_cfg);
    end
    if (!judging || cycle < judge_from) return;
    if ($isunknown(valid) || $isunknown(sof)) begin
      fail($sformatf("line_valid %b line_sof %b unknown after reset", valid, sof));
      return;
    end
    count = $countones(valid);
    if (valid != LANES'((1 << count) - 1))
      fail($sformatf("line_valid %b not contiguous from lane 0", valid));
    if (sof && !valid[0]) fail("line_sof high with lane 0 empty");
    if (valid == '0) return;
    if (line_quiet && cycle > quiet_after) begin
      fail($sformatf("line_valid %b while the core is in reset", valid));
      return;
    end
    if (sof) begin
      sof_edge.push_back(cycle);
      sof_time.push_back(now);
      sof_blocks.push_back(observed_blocks);
    end
    for (int j = 0; j < count; j++) begin
      b.data  = data[128*j +: 128];
      b.lane  = j;
      b.sof   = sof;
      b.edge_ = cycle;
      b.epoch = epoch;
      observed.push_back(b);
    end
    observed_blocks += count;
    service();
  endfunction

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  // Every top flop resets from the synchronizer's output, so the line output
  // is empty from the third edge that sees the pin low. Words before that
  // are still checked against the old epoch.
  function automatic void core_reset_asserted(longint first_edge);
    line_quiet = 1;
    quiet_after = first_edge + RESET_REACH_EDGES - 2;
  endfunction

  // The tests only post the release; the line monitor applies it at its next
  // sample, so that the checker is built into one process alone.
  bit      release_pending = 0;
  config_t release_cfg;
  bit      release_either = 0;
  config_t release_other;

  function automatic void request_release(config_t cfg);
    release_cfg = cfg;
    release_either = 0;
    release_pending = 1;
  endfunction

  // The reload may carry either copy, and the line's first multiframe shows
  // which. A switch to other found later is held as unconfirmed.
  function automatic void request_release_either(config_t cfg, config_t other);
    release_cfg = cfg;
    release_other = other;
    release_either = 1;
    release_pending = 1;
  endfunction

  function automatic void core_reset_released(config_t cfg);
    service();
    if (observed.size() > 0) begin
      note($sformatf("%0d line blocks of the last epoch left unchecked by the reset", observed.size()));
      dropped_blocks += observed.size();
    end
    observed.delete();
    expected.delete();
    clear_accepted();
    epoch++;
    started = 0;
    broken = 0;
    line_quiet = 0;
    cfg_line = cfg;
    switch_state = SWITCH_NONE;
    switched_at_mf = -1;
    unconfirmed_mf = -1;
    if (release_either) begin
      cfg_next = release_other;
      switch_state = SWITCH_UNKNOWN;
      release_either = 0;
    end
    config_frame = -1;
    reference_slice = -1;
    for (int s = 0; s < SLICES; s++) begin
      stored[s] = 0;
      last_position[s] = -1;
      start_index[s] = 0;
      start_edge[s] = 0;
      start_n[s] = 0;
      start_error_expect[s] = 0;
      for (int f = 0; f < 4; f++) bip[s][f] = 8'h00;
    end
    observed_blocks = 0;
    sof_edge.delete();
    sof_time.delete();
    sof_blocks.delete();
    frame_words.delete();
    model_words = 0;
    issue_epoch();
  endfunction

  // --------------------------------------------------------------------------
  // Queries for the tests
  // --------------------------------------------------------------------------
  // After request_release_either: -1 while the first multiframe is not yet
  // decided, 0 if the line started with the first copy, 1 with the other
  function automatic int restart_choice();
    if (!started || config_frame < 0) return -1;
    return (switched_at_mf == 0) ? 1 : 0;
  endfunction

  function automatic int observed_frames();
    return sof_edge.size();
  endfunction

  function automatic int line_multiframe();
    return (sof_edge.size() == 0) ? 0 : (sof_edge.size() - 1) / MULTIFRAME;
  endfunction

  function automatic int ingress_multiframe(int s);
    longint count;
    if (!started) return -1;
    count = accepted_end(s) - start_index[s];
    return (count <= 0) ? 0 : int'((count - 1) / MULTIFRAME_BLOCKS);
  endfunction

  function automatic int highest_ingress_multiframe();
    int m = -1;
    for (int s = 0; s < SLICES; s++) if (ingress_multiframe(s) > m) m = ingress_multiframe(s);
    return m;
  endfunction

  // Position of the next block that slice s will send, counted from its start
  function automatic longint next_position(int s);
    return started ? accepted_end(s) - start_index[s] : -1;
  endfunction

  // Marker errors that slice s must have counted among the blocks accepted
  // after its start, positions taken by count
  function automatic longint marker_errors_expected(int s);
    longint errors = 0;
    if (!started) return 0;
    for (longint p = start_index[s] - accepted_base[s]; p < accepted[s].size(); p++) begin
      longint k = p + accepted_base[s] - start_index[s];
      bit sof = (k % FRAME_BLOCKS) == 0;
      bit mfs = (k % MULTIFRAME_BLOCKS) == 0;
      if (accepted[s][p].sof != sof || accepted[s][p].mfs != mfs) errors++;
    end
    return errors;
  endfunction

  function automatic void allow_corruption(int s, int parity, logic [127:0] pattern, longint after_edge);
    allowance_t a;
    a.slice = s;
    a.parity = parity;
    a.pattern = pattern;
    a.after_edge = after_edge;
    a.left = 1;
    allowances.push_back(a);
  endfunction

  function automatic int unchecked_blocks();
    return observed.size();
  endfunction

  function automatic void model_reset();
    epoch = 0;
    judging = 0;
    line_quiet = 0;
    observed.delete();
    expected.delete();
    allowances.delete();
    cfg_line = default_config();
    cfg_next = default_config();
    set_burst(-1, 0, -1);
    issue_epoch();
    for (int s = 0; s < SLICES; s++) begin
      allowance_hits[s] = 0;
      role_watch[s].delete();
      flip_first[s].delete();
      flip_second[s].delete();
      ahead[s].delete();
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 72; k++) corrector_hit[s][c][k] = 1'b0;
    end
  endfunction

endpackage
