// ============================================================================
// mutant_check.sv  Frame buffer against its gate clock mutant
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
  copy.g_entry[0].odd_store, copy.g_entry[1].even_store, copy.g_entry[1].odd_store, \
  copy.g_entry[2].even_store, copy.g_entry[2].odd_store, \
  copy.g_entry[3].even_store, copy.g_entry[3].odd_store, \
  copy.g_entry[0].u_odd_gate.u_cell.enable_latch, \
  copy.g_entry[1].u_even_gate.u_cell.enable_latch, copy.g_entry[1].u_odd_gate.u_cell.enable_latch, \
  copy.g_entry[2].u_even_gate.u_cell.enable_latch, copy.g_entry[2].u_odd_gate.u_cell.enable_latch, \
  copy.g_entry[3].u_even_gate.u_cell.enable_latch, copy.g_entry[3].u_odd_gate.u_cell.enable_latch, \
  copy.u_inject_gate.u_cell.enable_latch, copy.u_capture_gate.u_cell.enable_latch, \
  copy.u_syndrome_gate.u_cell.enable_latch, copy.u_output_gate.u_cell.enable_latch }

`define MUTATED_STATE(copy) { \
  copy.g_entry[0].even_store, copy.g_entry[0].u_even_gate.u_cell.enable_latch }

module mutant_check #(
  parameter bit ROOM_RULE  = 1'b1,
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
  input  logic [1:0][31:0]      read_check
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

  // Same read word for both copies
  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    assign u_ref.g_bank[bank].u_even.u_macro.read_data  = read_even[bank];
    assign u_mut.g_bank[bank].u_even.u_macro.read_data  = read_even[bank];
    assign u_ref.g_bank[bank].u_odd.u_macro.read_data   = read_odd[bank];
    assign u_mut.g_bank[bank].u_odd.u_macro.read_data   = read_odd[bank];
    assign u_ref.g_bank[bank].u_check.u_macro.read_data = read_check[bank];
    assign u_mut.g_bank[bank].u_check.u_macro.read_data = read_check[bank];
  end

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // Both copies hold the same state while the clock is high before its
  // first falling edge. The first rising edge follows that fall.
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

  // Pins are compared only after the first rising edge, because the rows
  // written at that edge hold words of the undefined state before reset.
  for (genvar bank = 0; bank < 2; bank++) begin : g_pins
    always_comb if (!first) begin
      assert (u_ref.g_bank[bank].u_even.ce   == u_mut.g_bank[bank].u_even.ce);
      assert (u_ref.g_bank[bank].u_even.we   == u_mut.g_bank[bank].u_even.we);
      assert (u_ref.g_bank[bank].u_even.addr == u_mut.g_bank[bank].u_even.addr);
      assert (!(u_ref.g_bank[bank].u_even.ce && u_ref.g_bank[bank].u_even.we) ||
              u_ref.g_bank[bank].u_even.wdata == u_mut.g_bank[bank].u_even.wdata);

      assert (u_ref.g_bank[bank].u_odd.ce   == u_mut.g_bank[bank].u_odd.ce);
      assert (u_ref.g_bank[bank].u_odd.we   == u_mut.g_bank[bank].u_odd.we);
      assert (u_ref.g_bank[bank].u_odd.addr == u_mut.g_bank[bank].u_odd.addr);
      assert (!(u_ref.g_bank[bank].u_odd.ce && u_ref.g_bank[bank].u_odd.we) ||
              u_ref.g_bank[bank].u_odd.wdata == u_mut.g_bank[bank].u_odd.wdata);

      assert (u_ref.g_bank[bank].u_check.ce   == u_mut.g_bank[bank].u_check.ce);
      assert (u_ref.g_bank[bank].u_check.we   == u_mut.g_bank[bank].u_check.we);
      assert (u_ref.g_bank[bank].u_check.addr == u_mut.g_bank[bank].u_check.addr);
      assert (!(u_ref.g_bank[bank].u_check.ce && u_ref.g_bank[bank].u_check.we) ||
              u_ref.g_bank[bank].u_check.wdata == u_mut.g_bank[bank].u_check.wdata);
    end
  end

  always_comb begin
    assert (rd_data[0]          == rd_data[1]);
    assert (st_committed[0]     == st_committed[1]);
    assert (st_corrected[0]     == st_corrected[1]);
    assert (st_uncorrectable[0] == st_uncorrectable[1]);
    assert (room[0]             == room[1]);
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

  if (STRENGTHEN) begin : g_strengthen
    always_comb begin
      assert (`SHARED_STATE(u_ref) == `SHARED_STATE(u_mut));
      assert (!first || !rst_n);
      assert (!before_fall || (first && clk));
      assert (first || queued <= 11'd8);
      assert (first || rows_ahead <= 10'd4);

      // The mutated entry loads at the falling edge, half a cycle early
      if (clk) begin
        assert (u_mut.g_entry[0].even_store == u_ref.g_entry[0].even_store);
      end else begin
        assert (u_mut.g_entry[0].u_even_gate.u_cell.enable_latch == u_ref.g_entry[0].load_even);
        assert (u_mut.g_entry[0].even_store ==
                (u_ref.g_entry[0].load_even ? u_ref.block_half : u_ref.g_entry[0].even_store));
      end
    end
  end

endmodule
