// ============================================================================
// ofb_cfg_agent.sv  Core side of the register port
// ============================================================================

module ofb_cfg_agent #(
  parameter int SLICES = 8
) (
  input  logic                 core_clk,
  input  logic                 rst_n,

  input  logic                 transfer_request,
  input  logic                 transfer_reload,
  input  logic [SLICES*20-1:0] transfer_map,
  input  logic [15:0]          transfer_oh_sm,
  input  logic [31:0]          transfer_oh_otu,
  output logic                 transfer_ack,
  output logic                 commit_busy,
  output logic                 reload_wanted,
  output logic                 core_in_reset,
  output logic [SLICES-1:0]    started,
  output logic [SLICES-1:0]    start_error,

  input  logic                 access_request,
  input  logic                 access_write,
  input  logic [4:0]           access_index,
  input  logic [31:0]          access_data,
  output logic                 access_ack,
  output logic [15:0]          access_rdata,

  output logic [SLICES-1:0]    cfg_valid,
  output logic [3:0]           cfg_addr,
  output logic [31:0]          cfg_data,
  output logic                 cfg_load,
  output logic                 cfg_run,
  output logic                 cfg_arm,
  output logic                 cfg_switch,
  output logic [5:0]           cfg_switch_multiframe,
  input  logic                 sequencer_swapped,

  input  logic [SLICES*6-1:0]  st_multiframe,
  input  logic [SLICES-1:0]    st_started,
  input  logic [SLICES-1:0]    st_swapped,
  input  logic [SLICES-1:0]    st_sof_seen,
  input  logic [SLICES-1:0]    st_mfs_seen,
  input  logic [SLICES-1:0]    st_marker_error,
  input  logic [SLICES*2-1:0]  st_ecc_corrected,
  input  logic [SLICES*2-1:0]  st_ecc_uncorrectable
);

  localparam int ARM_FRAMES  = 10;
  localparam int SPAN_BITS   = 20;
  localparam int INDEX       = $clog2(SLICES);

  // --------------------------------------------------------------------------
  // Request synchronizers
  // --------------------------------------------------------------------------

  logic transfer_seen;
  logic access_seen;

  ofb_sync u_transfer_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (transfer_request),
    .q     (transfer_seen)
  );

  ofb_sync u_access_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (access_seen)
  );

  // Reset status for the register port, high from the first reset edge
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reload and commit sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    RELOAD_WAIT = 3'd0,
    BROADCAST   = 3'd1,
    LOAD        = 3'd2,
    RUN         = 3'd3,
    NAME        = 3'd4,
    RAISE       = 3'd5,
    SWITCH_WAIT = 3'd6
  } state_t;

  state_t     state;
  logic       reloading;
  logic [3:0] word;
  logic       have_highest;
  logic [5:0] highest;
  logic [5:0] scan_multiframe;
  logic [5:0] scan_lead;
  logic       scan_ahead;
  logic       any_swapped;
  logic       all_swapped;
  logic       transfer_new;

  assign transfer_new    = transfer_seen & ~transfer_ack;
  assign scan_multiframe = st_multiframe[6*word[2:0] +: 6];
  assign scan_lead       = scan_multiframe - highest;
  assign scan_ahead      = ~have_highest | ((scan_lead != 6'd0) & ~scan_lead[5]);
  assign any_swapped     = sequencer_swapped | (|st_swapped);
  assign all_swapped     = sequencer_swapped & (&st_swapped);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state         <= RELOAD_WAIT;
      reloading     <= 1'b0;
      word          <= 4'd0;
      have_highest  <= 1'b0;
      highest       <= 6'd0;
      transfer_ack  <= 1'b0;
      reload_wanted <= 1'b0;
      cfg_load      <= 1'b0;
      cfg_run       <= 1'b0;
      cfg_switch    <= 1'b0;
    end else begin
      cfg_load <= 1'b0;
      cfg_run  <= cfg_run | cfg_load;

      if (transfer_ack && !transfer_seen) begin
        transfer_ack <= 1'b0;
      end

      case (state)
        // The reload level rises with the fall of core_in_reset and not at
        // the reset, because the register port crosses the two levels in
        // separate synchronizers that may deliver them a cycle apart
        RELOAD_WAIT: begin
          reload_wanted <= 1'b1;
          if (transfer_new) begin
            state     <= BROADCAST;
            reloading <= 1'b1;
            word      <= 4'd0;
          end
        end

        // A reload that arrives once the core runs is only acknowledged
        RUN: begin
          if (transfer_new && transfer_reload) begin
            transfer_ack <= 1'b1;
          end else if (transfer_new) begin
            state     <= BROADCAST;
            reloading <= 1'b0;
            word      <= 4'd0;
          end
        end

        // The held words stay stable until the acknowledge, and for a whole
        // minimum hresetn after a request that a reset of hclk withdraws
        BROADCAST: begin
          word <= word + 4'd1;
          if (word == 4'(SLICES + 1)) begin
            transfer_ack <= transfer_seen;
            word         <= 4'd0;
            have_highest <= 1'b0;
            highest      <= 6'd0;
            if (reloading) begin
              state         <= LOAD;
              reload_wanted <= 1'b0;
            end else begin
              state <= NAME;
            end
          end
        end

        LOAD: begin
          cfg_load <= 1'b1;
          state    <= RUN;
        end

        // Highest multiframe of the started slices, one slice a cycle
        NAME: begin
          word <= word + 4'd1;
          if (st_started[word[INDEX-1:0]] && scan_ahead) begin
            highest      <= scan_multiframe;
            have_highest <= 1'b1;
          end
          if (word == 4'(SLICES - 1)) begin
            state <= RAISE;
          end
        end

        // Swapped reports of the last switch must have gone before a new one
        RAISE: begin
          if (!any_swapped) begin
            cfg_switch <= 1'b1;
            state      <= SWITCH_WAIT;
          end
        end

        SWITCH_WAIT: begin
          if (all_swapped) begin
            cfg_switch <= 1'b0;
            state      <= RUN;
          end
        end

        default: begin
          state <= RELOAD_WAIT;
        end
      endcase
    end
  end

  // Busy from a commit's broadcast until its switch ends. A core reset does
  // not clear it, so that pending stays up through a switch that the reset
  // cuts, and the reload after the reset, which carries the commit's words,
  // ends it. The first reload after power-up clears a random start value.
  logic commit_taken;
  logic switch_done;
  logic reload_done;

  assign commit_taken = rst_n & (state == RUN) & transfer_new & ~transfer_reload;
  assign switch_done  = rst_n & (state == SWITCH_WAIT) & all_swapped;
  assign reload_done  = rst_n & (state == BROADCAST) & (word == 4'(SLICES + 1)) & reloading;

  always_ff @(posedge core_clk) begin
    if (commit_taken) begin
      commit_busy <= 1'b1;
    end else if (switch_done || reload_done) begin
      commit_busy <= 1'b0;
    end
  end

  // Named multiframe, held until the next commit names another
  always_ff @(posedge core_clk) begin
    if (state == RAISE && !any_swapped) begin
      cfg_switch_multiframe <= highest + 6'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration bus
  // --------------------------------------------------------------------------

  logic        inject_now;
  logic [31:0] broadcast_data;
  logic [3:0]  broadcast_addr;
  logic [SLICES-1:0] broadcast_valid;

  assign inject_now = access_seen & ~access_ack & access_write & (state != BROADCAST);

  always_comb begin
    broadcast_valid = '1;
    broadcast_data  = transfer_oh_otu;
    broadcast_addr  = 4'd2;
    if (word < 4'(SLICES)) begin
      broadcast_valid = '0;
      broadcast_valid[word[INDEX-1:0]] = 1'b1;
      broadcast_data  = {12'd0, transfer_map[20*word[2:0] +: 20]};
      broadcast_addr  = 4'd0;
    end else if (word == 4'(SLICES)) begin
      broadcast_data  = {16'd0, transfer_oh_sm};
      broadcast_addr  = 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else if (state == BROADCAST) begin
      cfg_valid <= broadcast_valid;
    end else if (inject_now) begin
      cfg_valid <= SLICES'(1) << access_data[26:24];
    end else begin
      cfg_valid <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == BROADCAST) begin
      cfg_addr <= broadcast_addr;
      cfg_data <= broadcast_data;
    end else if (inject_now) begin
      cfg_addr <= 4'd3;
      cfg_data <= access_data;
    end
  end

  // --------------------------------------------------------------------------
  // Arming
  // --------------------------------------------------------------------------

  logic [SLICES-1:0] first_mfs;
  logic [INDEX-1:0]  first_index;
  logic              have_reference;
  logic [INDEX-1:0]  reference;
  logic              reference_sof;
  logic [3:0]        arm_frames;

  always_comb begin
    first_mfs   = st_mfs_seen & ~(st_mfs_seen - SLICES'(1));
    first_index = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (first_mfs[s]) begin
        first_index = INDEX'(s);
      end
    end
  end

  assign reference_sof = st_sof_seen[reference];

  // The marker block that picks the reference is not one of the ten frames
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      have_reference <= 1'b0;
      reference      <= '0;
      arm_frames     <= 4'd0;
      cfg_arm        <= 1'b0;
    end else if (cfg_run) begin
      if (!have_reference) begin
        if (|st_mfs_seen) begin
          have_reference <= 1'b1;
          reference      <= first_index;
        end
      end else if (!cfg_arm && reference_sof) begin
        arm_frames <= arm_frames + 4'd1;
        if (arm_frames == 4'(ARM_FRAMES - 1)) begin
          cfg_arm <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Start error
  // --------------------------------------------------------------------------

  // The started copy here also feeds STATUS, so that the crossing to hclk
  // starts at the centre and not under the far slices
  //
  // Ten reference frames are timed in cycles, not counted in frame starts,
  // because the reference stops taking blocks once it has started and its
  // buffer is full. The span counts the cycles of the ten arming frames,
  // then counts down from the first start; a start after it reaches zero
  // is late.
  logic [SPAN_BITS-1:0] span;
  logic                 late;

  assign late = (|started) & (span == '0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      started     <= '0;
      span        <= '0;
      start_error <= '0;
    end else begin
      started <= st_started;
      if (cfg_run && have_reference && !cfg_arm && !(&span)) begin
        span <= span + 1'b1;
      end else if ((|started) && span != '0) begin
        span <= span - 1'b1;
      end
      start_error <= start_error | (st_started & ~started & {SLICES{late}});
    end
  end

  // --------------------------------------------------------------------------
  // Error counters
  // --------------------------------------------------------------------------

  // Both increments are built at once and the step picks one
  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [1:0] step);
    logic [15:0] plus_one;
    logic [15:0] plus_two;
    plus_one = count + 16'd1;
    plus_two = {count[15:1] + 15'd1, count[0]};
    case (step)
      2'd0:    saturate = count;
      2'd1:    saturate = (&count) ? count : plus_one;
      default: saturate = (&count[15:1]) ? 16'hFFFF : plus_two;
    endcase
  endfunction

  logic [15:0]       corrected     [SLICES];
  logic [15:0]       uncorrectable [SLICES];
  logic [15:0]       markers       [SLICES];
  logic              read_take;
  logic              read_armed;
  logic [SLICES-1:0] read_corrected;
  logic [SLICES-1:0] read_uncorrectable;
  logic [SLICES-1:0] read_markers;

  // A read first decodes the held index into core registers and takes the
  // count in the next cycle, which keeps the crossing off the counter paths
  assign read_take = access_seen & ~access_ack & ~access_write & ~read_armed;

  always_ff @(posedge core_clk) begin
    if (read_take) begin
      for (int s = 0; s < SLICES; s++) begin
        read_corrected[s]     <= (access_index[2:0] == 3'(s)) & (access_index[4:3] == 2'd0);
        read_uncorrectable[s] <= (access_index[2:0] == 3'(s)) & (access_index[4:3] == 2'd1);
        read_markers[s]       <= (access_index[2:0] == 3'(s)) & (access_index[4:3] == 2'd2);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_armed <= 1'b0;
    end else begin
      read_armed <= read_take;
    end
  end

  // A read takes the count and restarts it from the same cycle's errors
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        corrected[s]     <= 16'd0;
        uncorrectable[s] <= 16'd0;
        markers[s]       <= 16'd0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (read_armed && read_corrected[s]) begin
          corrected[s] <= 16'(st_ecc_corrected[2*s +: 2]);
        end else begin
          corrected[s] <= saturate(corrected[s], st_ecc_corrected[2*s +: 2]);
        end
        if (read_armed && read_uncorrectable[s]) begin
          uncorrectable[s] <= 16'(st_ecc_uncorrectable[2*s +: 2]);
        end else begin
          uncorrectable[s] <= saturate(uncorrectable[s], st_ecc_uncorrectable[2*s +: 2]);
        end
        if (read_armed && read_markers[s]) begin
          markers[s] <= 16'(st_marker_error[s]);
        end else begin
          markers[s] <= saturate(markers[s], {1'b0, st_marker_error[s]});
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access handshake
  // --------------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    for (int s = 0; s < SLICES; s++) begin
      read_value = read_value
                 | ({16{read_corrected[s]}} & corrected[s])
                 | ({16{read_uncorrectable[s]}} & uncorrectable[s])
                 | ({16{read_markers[s]}} & markers[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_armed) begin
      access_rdata <= read_value;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else if (access_ack) begin
      access_ack <= access_seen;
    end else begin
      access_ack <= read_armed | inject_now;
    end
  end

endmodule
