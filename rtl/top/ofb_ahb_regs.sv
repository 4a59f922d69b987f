// ============================================================================
// ofb_ahb_regs.sv  AHB-Lite register file on hclk
// ============================================================================

module ofb_ahb_regs #(
  parameter int SLICES = 8
) (
  input  logic                 hclk,
  input  logic                 rst_n,

  input  logic                 hsel,
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic [31:0]          hrdata,
  output logic                 hreadyout,
  output logic                 hresp,

  output logic                 transfer_request,
  output logic                 transfer_reload,
  output logic [SLICES*20-1:0] transfer_map,
  output logic [15:0]          transfer_oh_sm,
  output logic [31:0]          transfer_oh_otu,
  input  logic                 transfer_ack,
  input  logic                 commit_busy,
  input  logic                 reload_wanted,
  input  logic                 core_in_reset,
  input  logic                 core_running,
  input  logic                 switch_named,
  input  logic [5:0]           switch_multiframe,
  input  logic [SLICES-1:0]    started,
  input  logic [SLICES-1:0]    start_error,

  output logic                 access_request,
  output logic                 access_write,
  output logic [4:0]           access_index,
  output logic [31:0]          access_data,
  input  logic                 access_ack,
  input  logic [15:0]          access_rdata
);

  localparam logic [19:0] MAP_DEFAULT = 20'hF_FFFF;
  localparam logic [7:0]  SLICE_COUNT = 8'(SLICES);
  localparam int          INDEX       = $clog2(SLICES);

  // --------------------------------------------------------------------------
  // Synchronizers from the core
  // --------------------------------------------------------------------------

  logic              ack_seen;
  logic              busy_seen;
  logic              reload_seen;
  logic              core_reset_seen;
  logic              running_seen;
  logic              named_seen;
  logic              access_ack_seen;
  logic [SLICES-1:0] started_seen;
  logic [SLICES-1:0] start_error_seen;

  ofb_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (transfer_ack),
    .q     (ack_seen)
  );

  ofb_sync u_busy_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (commit_busy),
    .q     (busy_seen)
  );

  ofb_sync u_reload_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (reload_wanted),
    .q     (reload_seen)
  );

  ofb_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  ofb_sync u_running_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (running_seen)
  );

  ofb_sync u_named_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (switch_named),
    .q     (named_seen)
  );

  ofb_sync u_access_ack_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (access_ack),
    .q     (access_ack_seen)
  );

  // Started and start error bits are independent levels
  ofb_sync #(
    .WIDTH (SLICES)
  ) u_started_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (started),
    .q     (started_seen)
  );

  ofb_sync #(
    .WIDTH (SLICES)
  ) u_start_error_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (start_error),
    .q     (start_error_seen)
  );

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  // These flops take no reset, so that an access in the two cycles after
  // hresetn rises is captured while the synchronized reset is still low.
  //
  // Any other address phase held at a reset edge is retired there. One
  // captured before the reset began belongs to a master that the same pin
  // has reset. One captured while the pin was low is retired at the third
  // reset edge that holds it, which address_age counts, and a read of it
  // returns the register's reset value. The reset synchronizer ends the
  // synchronized reset at the second edge after hresetn rises, or at the
  // third where its first stage resolves late, so the first access after the
  // rise is never retired. A power-up value goes by the third reset edge.
  // Retiring them keeps hreadyout high through the reset, also where hready
  // is this port's own hreadyout and no edge with hready high comes to
  // reload the flops.
  logic       address_valid;
  logic       address_in_reset;
  logic [1:0] address_age;
  logic       address_write;
  logic       address_wide;
  logic [9:0] address_word;
  logic       address_retire;

  assign address_retire = ~hready & ~rst_n & address_valid & (~address_in_reset | address_age[1]);

  always_ff @(posedge hclk) begin
    // Edges with hready low since the phase was loaded, held at two
    if (hready) begin
      address_age <= 2'd0;
    end else if (!address_age[1]) begin
      address_age <= address_age + 2'd1;
    end
    if (hready) begin
      address_valid    <= hsel & htrans[1];
      address_in_reset <= ~rst_n;
      address_write    <= hwrite;
      address_wide     <= hsize == 3'b010;
      address_word     <= haddr[11:2];
    end else if (address_retire) begin
      address_valid    <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic       is_id;
  logic       is_status;
  logic       is_commit;
  logic       is_switch;
  logic       is_oh_sm;
  logic       is_oh_otu;
  logic       is_inject;
  logic       slice_present;
  logic       is_map;
  logic       is_committed;
  logic       is_counter;
  logic [2:0] slice;
  logic       read_only;
  logic       core_register;
  logic       pending;
  logic       error;
  logic       core_access;

  assign slice         = address_word[2:0];
  assign slice_present = 4'(slice) < 4'(SLICES);
  assign is_id         = address_word == 10'h000;
  assign is_status     = address_word == 10'h001;
  assign is_commit     = address_word == 10'h002;
  assign is_switch     = address_word == 10'h003;
  assign is_oh_sm      = address_word == 10'h004;
  assign is_oh_otu     = address_word == 10'h005;
  assign is_inject     = address_word == 10'h006;
  assign is_map        = (address_word[9:3] == 7'h02) & slice_present;
  assign is_committed  = (address_word[9:3] == 7'h03) & slice_present;
  assign is_counter    = (address_word[9:5] == 5'h01) & (address_word[4:3] != 2'b11) & slice_present;
  assign read_only     = is_id | is_status | is_switch | is_committed | is_counter;
  assign core_register = is_inject | is_counter;

  assign error = ~address_wide
               | (address_write & read_only)
               | (core_register & core_reset_seen)
               | (address_write & is_commit & pending);

  assign core_access = (is_counter & ~address_write) | (is_inject & address_write);

  // --------------------------------------------------------------------------
  // Local registers
  // --------------------------------------------------------------------------

  logic [19:0] staging_map    [SLICES];
  logic [15:0] staging_oh_sm;
  logic [31:0] staging_oh_otu;
  logic [19:0] committed_map  [SLICES];
  logic [15:0] committed_oh_sm;
  logic [31:0] committed_oh_otu;
  logic [5:0]  switch_copy;
  logic        commit_waiting;
  logic        commit_sent;
  logic        decide;
  logic        local_write;
  logic        commit_write;
  logic        accept_commit;

  typedef enum logic [2:0] {
    DATA_IDLE   = 3'd0,
    DATA_DONE   = 3'd1,
    DATA_ERROR  = 3'd2,
    DATA_LAST   = 3'd3,
    CORE_START  = 3'd4,
    CORE_WAIT   = 3'd5
  } data_state_t;

  data_state_t data_state;

  // The synchronizers restart from their reset value with hclk, so an
  // access waits two more cycles until STATUS shows the core again
  logic [1:0] settle;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // First cycle of a data phase, with the write data on hwdata
  assign decide        = (data_state == DATA_IDLE) & address_valid & settle[1];
  assign local_write   = decide & address_write & ~error & ~core_access;
  assign commit_write  = local_write & is_commit & hwdata[0];

  // A commit is taken in the second data cycle, away from the late hwdata
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      accept_commit <= 1'b0;
    end else begin
      accept_commit <= commit_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        staging_map[s]   <= MAP_DEFAULT;
        committed_map[s] <= MAP_DEFAULT;
      end
      staging_oh_sm    <= 16'd0;
      staging_oh_otu   <= 32'd0;
      committed_oh_sm  <= 16'd0;
      committed_oh_otu <= 32'd0;
      switch_copy      <= 6'd0;
    end else begin
      if (local_write && is_map) begin
        staging_map[slice[INDEX-1:0]] <= hwdata[19:0];
      end
      if (local_write && is_oh_sm) begin
        staging_oh_sm <= hwdata[15:0];
      end
      if (local_write && is_oh_otu) begin
        staging_oh_otu <= hwdata;
      end
      if (accept_commit) begin
        for (int s = 0; s < SLICES; s++) begin
          committed_map[s] <= staging_map[s];
        end
        committed_oh_sm  <= staging_oh_sm;
        committed_oh_otu <= staging_oh_otu;
      end
      if (named_seen) begin
        switch_copy <= switch_multiframe;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = {24'h0FB100, SLICE_COUNT};
    end
    if (is_status) begin
      read_value[0]                = pending;
      read_value[1]                = core_reset_seen;
      read_value[2]                = running_seen;
      read_value[8 +: SLICES]      = started_seen;
      read_value[16 +: SLICES]     = start_error_seen;
    end
    if (is_switch) begin
      read_value[5:0] = switch_copy;
    end
    if (is_oh_sm) begin
      read_value[15:0] = staging_oh_sm;
    end
    if (is_oh_otu) begin
      read_value = staging_oh_otu;
    end
    if (is_map) begin
      read_value[19:0] = staging_map[slice[INDEX-1:0]];
    end
    if (is_committed) begin
      read_value[19:0] = committed_map[slice[INDEX-1:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      data_state     <= DATA_IDLE;
      access_request <= 1'b0;
    end else begin
      case (data_state)
        DATA_IDLE: begin
          if (decide && error) begin
            data_state <= DATA_ERROR;
          end else if (decide && core_access) begin
            data_state <= CORE_START;
          end else if (decide) begin
            data_state <= DATA_DONE;
          end
        end

        DATA_ERROR: begin
          data_state <= DATA_LAST;
        end

        // The previous handshake must be complete before a new request
        CORE_START: begin
          if (core_reset_seen) begin
            data_state <= DATA_ERROR;
          end else if (!access_ack_seen) begin
            access_request <= 1'b1;
            data_state     <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (access_ack_seen) begin
            access_request <= 1'b0;
            data_state     <= DATA_DONE;
          end else if (core_reset_seen) begin
            access_request <= 1'b0;
            data_state     <= DATA_ERROR;
          end
        end

        default: begin
          data_state <= DATA_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if ((decide || address_retire) && !address_write) begin
      hrdata <= read_value;
    end else if (data_state == CORE_WAIT && access_ack_seen) begin
      hrdata <= {16'd0, access_rdata};
    end
  end

  // Core access words, stable while the request is up
  always_ff @(posedge hclk) begin
    if (decide && core_access) begin
      access_write <= address_write;
      access_index <= {address_word[4:3], slice};
      access_data  <= hwdata;
    end
  end

  assign hreadyout = (data_state == DATA_DONE)
                   | (data_state == DATA_LAST)
                   | ((data_state == DATA_IDLE) & ~address_valid);
  assign hresp     = (data_state == DATA_ERROR) | (data_state == DATA_LAST);

  // --------------------------------------------------------------------------
  // Commit and reload transfer
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    TRANSFER_IDLE    = 2'd0,
    TRANSFER_REQUEST = 2'd1,
    TRANSFER_RELEASE = 2'd2
  } transfer_state_t;

  transfer_state_t transfer_state;
  logic            transfer_start;
  logic            reload_start;

  assign reload_start   = reload_seen & ~core_reset_seen;
  assign transfer_start = (transfer_state == TRANSFER_IDLE) & ~ack_seen & (commit_waiting | reload_start);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      transfer_state   <= TRANSFER_IDLE;
      transfer_request <= 1'b0;
      pending          <= 1'b0;
      commit_waiting   <= 1'b0;
      commit_sent      <= 1'b0;
    end else begin
      if (accept_commit) begin
        pending        <= 1'b1;
        commit_waiting <= 1'b1;
      end

      case (transfer_state)
        TRANSFER_IDLE: begin
          if (transfer_start) begin
            transfer_request <= 1'b1;
            transfer_state   <= TRANSFER_REQUEST;
            if (commit_waiting) begin
              commit_waiting <= 1'b0;
            end
          end
        end

        TRANSFER_REQUEST: begin
          if (ack_seen) begin
            transfer_request <= 1'b0;
            transfer_state   <= TRANSFER_RELEASE;
          end
        end

        default: begin
          if (!ack_seen) begin
            transfer_state <= TRANSFER_IDLE;
            if (!transfer_reload) begin
              commit_sent <= 1'b1;
            end
          end
        end
      endcase

      // A commit ends once the core has finished its switch, or once the
      // reload after a core reset has taken it, since the busy level stays
      // up through that reset
      if (commit_sent && !busy_seen) begin
        pending     <= 1'b0;
        commit_sent <= 1'b0;
      end
    end
  end

  // The held copy has no reset, so a reset of hclk never changes a word that
  // the core may be reading
  always_ff @(posedge hclk) begin
    if (transfer_start) begin
      for (int s = 0; s < SLICES; s++) begin
        transfer_map[20*s +: 20] <= committed_map[s];
      end
      transfer_oh_sm  <= committed_oh_sm;
      transfer_oh_otu <= committed_oh_otu;
      transfer_reload <= ~commit_waiting;
    end
  end

endmodule
