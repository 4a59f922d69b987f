// ============================================================================
// mutant_odd_check.sv  Frame buffer against its odd gate clock mutant
// ============================================================================

// Registers of a frame buffer copy, other than the mutated entry's
`define SHARED_STATE(copy) { \
  copy.stored_count, copy.written_count, copy.read_pointer, \
  copy.request_valid, copy.request_count, copy.st_committed, \
  copy.inject_armed, copy.inject_double, copy.inject_first, copy.inject_second, \
  copy.access_valid, copy.access_two, copy.access_offset, copy.access_bank, \
  copy.capture_first, copy.capture_second, copy.capture_valid, copy.capture_two, \
  copy.syndrome_data, copy.syndrome, copy.syndrome_valid, copy.syndrome_two, \
  copy.rd_data, copy.st_ecc_corrected, copy.st_ecc_uncorrectable, \
  copy.g_entry[0].even_store, copy.g_entry[1].even_store, copy.g_entry[1].odd_store, \
  copy.g_entry[2].even_store, copy.g_entry[2].odd_store, \
  copy.g_entry[3].even_store, copy.g_entry[3].odd_store, \
  copy.g_entry[0].u_even_gate.u_cell.enable_latch, \
  copy.g_entry[1].u_even_gate.u_cell.enable_latch, copy.g_entry[1].u_odd_gate.u_cell.enable_latch, \
  copy.g_entry[2].u_even_gate.u_cell.enable_latch, copy.g_entry[2].u_odd_gate.u_cell.enable_latch, \
  copy.g_entry[3].u_even_gate.u_cell.enable_latch, copy.g_entry[3].u_odd_gate.u_cell.enable_latch, \
  copy.u_inject_gate.u_cell.enable_latch, copy.u_capture_gate.u_cell.enable_latch, \
  copy.u_syndrome_gate.u_cell.enable_latch, copy.u_output_gate.u_cell.enable_latch }

`define MUTATED_STATE(copy) { \
  copy.g_entry[0].odd_store, copy.g_entry[0].u_odd_gate.u_cell.enable_latch }

module mutant_odd_check #(
  parameter bit ROOM_RULE  = 1'b1,
  parameter bit READ_RULE  = 1'b1,
  parameter bit COMPARE    = 1'b1,
  parameter bit WITNESS    = 1'b0,
  parameter bit STRENGTHEN = 1'b1
) (
  input  logic                  clk,

  input  logic                  rst_n_next,
  input  logic                  block_valid_next,
  input  logic [127:0]          block_data_next,
  input  logic                  input_valid_next,
  input  logic                  ingress_valid_next,
  input  logic                  ready_next,
  input  logic                  inject_write_next,
  input  logic [31:0]           inject_word_next,

  input  logic                  rd_valid,
  input  logic [1:0]            rd_count,
  input  logic [1:0][127:0]     read_even,
  input  logic [1:0][127:0]     read_odd,
  input  logic [1:0][31:0]      read_check,
  input  logic [1:0][127:0]     read_odd_mutant,
  input  logic [1:0][15:0]      read_check_mutant
);

  // --------------------------------------------------------------------------
  // Slice side of the frame buffer
  // --------------------------------------------------------------------------

  // Every one of these ports is a flop on the rising core clock in the slice.
  // The reset flop starts low, so the first rising edge applies reset.
  logic         rst_n = 1'b0;
  logic         block_valid;
  logic [127:0] block_data;
  logic         input_valid;
  logic         ingress_valid;
  logic         ready;
  logic         inject_write;
  logic [31:0]  inject_word;

  always_ff @(posedge clk) begin
    rst_n         <= rst_n_next;
    block_valid   <= block_valid_next;
    block_data    <= block_data_next;
    input_valid   <= input_valid_next;
    ingress_valid <= ingress_valid_next;
    ready         <= ready_next;
    inject_write  <= inject_write_next;
    inject_word   <= inject_word_next;
  end

  // Pipeline of the slice, cleared by its reset
  always_comb begin
    assume (!ready_next         || (rst_n && (u_ref.room || !ROOM_RULE)));
    assume (!input_valid_next   || (rst_n && ready));
    assume (!ingress_valid_next || (rst_n && input_valid));
    assume (!block_valid_next   || (rst_n && ingress_valid));
  end

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  // The request sampled at the next rising edge reads from the pointer that
  // follows the request in the access stage. It takes 1 or 2 blocks, all
  // committed. READ_RULE = 0 lets it run one block past the committed count.
  logic [10:0] next_pointer;
  logic [10:0] credit;

  assign next_pointer = u_ref.read_pointer + (u_ref.request_valid ? 11'(u_ref.request_count) : 11'd0);
  assign credit       = u_ref.st_committed + 11'(!READ_RULE) - next_pointer;

  always_comb begin
    assume (!rd_valid || !rst_n || (rd_count inside {2'd1, 2'd2} && credit >= 11'(rd_count)));
  end

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------

  logic [255:0] rd_data      [2];
  logic [10:0]  st_committed [2];
  logic [1:0]   st_corrected [2];
  logic [1:0]   st_uncorrectable [2];
  logic         room         [2];

  ofb_frame_buffer u_ref (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .block_valid          (block_valid),
    .block_data           (block_data),
    .input_valid          (input_valid),
    .ingress_valid        (ingress_valid),
    .ready                (ready),
    .room                 (room[0]),
    .inject_write         (inject_write),
    .inject_word          (inject_word),
    .rd_valid             (rd_valid),
    .rd_count             (rd_count),
    .rd_data              (rd_data[0]),
    .st_committed         (st_committed[0]),
    .st_ecc_corrected     (st_corrected[0]),
    .st_ecc_uncorrectable (st_uncorrectable[0])
  );

  ofb_frame_buffer_mutant u_mut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .block_valid          (block_valid),
    .block_data           (block_data),
    .input_valid          (input_valid),
    .ingress_valid        (ingress_valid),
    .ready                (ready),
    .room                 (room[1]),
    .inject_write         (inject_write),
    .inject_word          (inject_word),
    .rd_valid             (rd_valid),
    .rd_count             (rd_count),
    .rd_data              (rd_data[1]),
    .st_committed         (st_committed[1]),
    .st_ecc_corrected     (st_corrected[1]),
    .st_ecc_uncorrectable (st_uncorrectable[1])
  );

  // --------------------------------------------------------------------------
  // Watched row
  // --------------------------------------------------------------------------

  // The watched row is a free constant, bit 0 the bank and bits 8:1 the
  // macro row, so that every row of both banks is covered. The odd half of
  // the row is dirty while the two copies hold different words in the odd
  // data macro or in bits 31:16 of the check macro. A bank is tainted while
  // its read port may show such a word: its last access reached the row
  // while dirty, or wrote different words there.
  logic [8:0] watch;
  logic       dirty     = 1'b0;
  logic [1:0] tainted   = 2'b00;
  logic [1:0] watch_hit;
  logic [1:0] watch_write;
  logic [1:0] differ;

  always_ff @(posedge clk) begin
    watch <= watch;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_watch
    assign watch_hit[bank]   = u_ref.g_bank[bank].bank_ce && watch[0] == 1'(bank) &&
                               u_ref.g_bank[bank].bank_addr == watch[8:1];
    assign watch_write[bank] = watch_hit[bank] && u_ref.g_bank[bank].write_bank;
    assign differ[bank]      = u_ref.g_bank[bank].u_odd.wdata != u_mut.g_bank[bank].u_odd.wdata ||
                               u_ref.g_bank[bank].u_check.wdata[31:16] != u_mut.g_bank[bank].u_check.wdata[31:16];

    always_ff @(posedge clk) begin
      if (u_ref.g_bank[bank].bank_ce) begin
        tainted[bank] <= watch_hit[bank] && (dirty || (watch_write[bank] && differ[bank]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|watch_write) begin
      dirty <= |(watch_write & differ);
    end
  end

  // Both copies read the same word, except the odd half of a tainted bank.
  // The check word's low half belongs to the even block and is shared.
  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    assign u_ref.g_bank[bank].u_even.u_macro.read_data  = read_even[bank];
    assign u_mut.g_bank[bank].u_even.u_macro.read_data  = read_even[bank];
    assign u_ref.g_bank[bank].u_odd.u_macro.read_data   = read_odd[bank];
    assign u_mut.g_bank[bank].u_odd.u_macro.read_data   = tainted[bank] ? read_odd_mutant[bank] : read_odd[bank];
    assign u_ref.g_bank[bank].u_check.u_macro.read_data = read_check[bank];
    assign u_mut.g_bank[bank].u_check.u_macro.read_data =
      {tainted[bank] ? read_check_mutant[bank] : read_check[bank][31:16], read_check[bank][15:0]};
  end

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // Both copies hold the same state and the same SRAM contents while the
  // clock is high before its first falling edge. The first rising edge
  // follows that fall.
  logic before_fall = 1'b1;
  logic first       = 1'b1;

  always_ff @(negedge clk) begin
    before_fall <= 1'b0;
  end

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (before_fall) begin
      assume (clk);
      assume (`SHARED_STATE(u_ref) == `SHARED_STATE(u_mut));
      assume (`MUTATED_STATE(u_ref) == `MUTATED_STATE(u_mut));
    end
  end

  // --------------------------------------------------------------------------
  // SRAM pins and outputs
  // --------------------------------------------------------------------------

  // The odd data and the odd check bits may differ, which the watched row
  // follows. Every other pin is compared from the start.
  for (genvar bank = 0; bank < 2; bank++) begin : g_pins
    always_comb if (COMPARE) begin
      assert (u_ref.g_bank[bank].u_even.ce   == u_mut.g_bank[bank].u_even.ce);
      assert (u_ref.g_bank[bank].u_even.we   == u_mut.g_bank[bank].u_even.we);
      assert (u_ref.g_bank[bank].u_even.addr == u_mut.g_bank[bank].u_even.addr);
      assert (!(u_ref.g_bank[bank].u_even.ce && u_ref.g_bank[bank].u_even.we) ||
              u_ref.g_bank[bank].u_even.wdata == u_mut.g_bank[bank].u_even.wdata);

      assert (u_ref.g_bank[bank].u_odd.ce   == u_mut.g_bank[bank].u_odd.ce);
      assert (u_ref.g_bank[bank].u_odd.we   == u_mut.g_bank[bank].u_odd.we);
      assert (u_ref.g_bank[bank].u_odd.addr == u_mut.g_bank[bank].u_odd.addr);

      assert (u_ref.g_bank[bank].u_check.ce   == u_mut.g_bank[bank].u_check.ce);
      assert (u_ref.g_bank[bank].u_check.we   == u_mut.g_bank[bank].u_check.we);
      assert (u_ref.g_bank[bank].u_check.addr == u_mut.g_bank[bank].u_check.addr);
      assert (!(u_ref.g_bank[bank].u_check.ce && u_ref.g_bank[bank].u_check.we) ||
              u_ref.g_bank[bank].u_check.wdata[15:0] == u_mut.g_bank[bank].u_check.wdata[15:0]);
    end
  end

  always_comb if (COMPARE) begin
    assert (rd_data[0]          == rd_data[1]);
    assert (st_committed[0]     == st_committed[1]);
    assert (st_corrected[0]     == st_corrected[1]);
    assert (st_uncorrectable[0] == st_uncorrectable[1]);
    assert (room[0]             == room[1]);
  end

  // Fails once a read reaches the dirty row, to show that legal inputs
  // lead there
  if (WITNESS) begin : g_witness
    always_comb begin
      assert (first || !dirty || !(|(watch_hit & ~watch_write)));
    end
  end

  // --------------------------------------------------------------------------
  // Induction strengthening
  // --------------------------------------------------------------------------

  // Blocks the slice may still queue, and rows they would reach
  logic [2:0]  in_flight;
  logic [10:0] queued;
  logic [11:0] reach;
  logic [9:0]  rows_ahead;

  assign in_flight  = 3'(block_valid) + 3'(ingress_valid) + 3'(input_valid) + 3'(ready);
  assign queued     = u_ref.stored_count - u_ref.written_count;
  assign reach      = 12'(u_ref.stored_count) + 12'(in_flight) + 12'd1;
  assign rows_ahead = reach[10:1] - u_ref.written_count[10:1];

  // Distances along the counts, read pointer to committed to written to
  // stored. Their sum equals the unread count, so none of them wraps.
  logic [10:0] unread;
  logic [10:0] uncommitted;
  logic [10:0] readable;

  assign unread      = u_ref.stored_count - u_ref.read_pointer;
  assign uncommitted = u_ref.written_count - u_ref.st_committed;
  assign readable    = u_ref.st_committed - u_ref.read_pointer;

  // The two states of a dirty row. Before the row is written after reset,
  // every count is at or below its first block. After a half-row write that put
  // the odd block in the mutant, the row is the head and holds both blocks.
  logic        fresh;
  logic        half_written;
  logic [10:0] watch_block;

  assign watch_block  = {1'b0, watch, 1'b0};
  assign fresh        = u_ref.written_count <= watch_block &&
                        u_ref.st_committed <= u_ref.written_count &&
                        u_ref.read_pointer <= u_ref.st_committed;
  assign half_written = u_ref.written_count[9:0] == {watch, 1'b1} && u_ref.head_full;

  if (STRENGTHEN) begin : g_strengthen
    always_comb begin
      assert (`SHARED_STATE(u_ref) == `SHARED_STATE(u_mut));
      assert (!first || !rst_n);
      assert (!before_fall || (first && clk));
      assert (!before_fall || (!dirty && tainted == 2'b00));
      assert (first || queued <= 11'd8);
      assert (first || rows_ahead <= 10'd4);

      // Counts
      assert (first || 12'(unread) == 12'(readable) + 12'(uncommitted) + 12'(queued));
      assert (first || uncommitted <= 11'd2);
      assert (first || 12'(unread) + 12'(in_flight) <= 12'd1023);
      assert (first || !u_ref.request_valid ||
              (u_ref.request_count inside {2'd1, 2'd2} && readable >= 11'(u_ref.request_count)));

      // Dirty row, never at the first block of a request
      assert (first || !dirty || fresh || half_written);
      assert (first || !dirty || !u_ref.request_valid || u_ref.read_pointer[9:1] != watch);

      // The capture stage takes the odd half of the bank that it accessed
      assert (!(u_ref.access_valid && tainted[u_ref.access_bank]));

      // The mutated entry loads at the falling edge, half a cycle early
      if (clk) begin
        assert (u_mut.g_entry[0].odd_store == u_ref.g_entry[0].odd_store);
      end else begin
        assert (u_mut.g_entry[0].u_odd_gate.u_cell.enable_latch == u_ref.g_entry[0].load_odd);
        assert (u_mut.g_entry[0].odd_store ==
                (u_ref.g_entry[0].load_odd ? u_ref.odd_half : u_ref.g_entry[0].odd_store));
      end
    end
  end

endmodule
