// ============================================================================
// ofb_tb_pkg.sv : shared bench types, stimulus and logs
// ============================================================================

`timescale 1ns/1ps

package ofb_tb_pkg;

  // --------------------------------------------------------------------------
  // Frame geometry and limits
  // --------------------------------------------------------------------------
  localparam int  SLICES           = 8;
  localparam int  LANES            = 5;
  localparam int  ROWS             = 4;
  localparam int  COLUMNS          = 239;
  localparam int  FRAME_BLOCKS     = ROWS * COLUMNS;
  localparam int  FRAME_PAYLOAD    = ROWS * (COLUMNS - 1);
  localparam int  MULTIFRAME       = 20;
  localparam int  SLOTS            = 20;
  localparam int  MULTIFRAME_BLOCKS = MULTIFRAME * FRAME_BLOCKS;
  localparam int  WRITE_STAGES     = 8;
  localparam int  RETURN_STAGES    = 11;
  localparam int  LATENCY_LIMIT    = 13;
  localparam real OTUC_GBPS        = 105.2581;
  localparam real FRAME_PERIOD_CYCLES = 1743.8;
  localparam int  CORE_RESET_MIN   = 64;
  localparam int  HCLK_RESET_MIN   = 16;

  // Edges from the reset pin to the slice's registered reset: two synchronizer
  // flops, then the register inside the slice.
  localparam int  RESET_REACH_EDGES = 3;

  // Arming passes the reference slice's status through a few registers. The
  // bench takes any marker within this many edges after the tenth frame
  // marker as possibly before or after arming, and reads the line to decide.
  localparam int  ARM_DELAY_MAX    = 150;

  localparam logic [19:0] FULL_MAP = 20'hFFFFF;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_STATUS    = 12'h004;
  localparam logic [11:0] REG_COMMIT    = 12'h008;
  localparam logic [11:0] REG_SWITCH    = 12'h00C;
  localparam logic [11:0] REG_OH_SM     = 12'h010;
  localparam logic [11:0] REG_OH_OTU    = 12'h014;
  localparam logic [11:0] REG_INJECT    = 12'h018;
  localparam logic [11:0] REG_MAP       = 12'h040;
  localparam logic [11:0] REG_COMMITTED = 12'h060;
  localparam logic [11:0] REG_ECC_CORR  = 12'h080;
  localparam logic [11:0] REG_ECC_UNCORR = 12'h0A0;
  localparam logic [11:0] REG_MARKERS   = 12'h0C0;
  localparam logic [31:0] ID_VALUE      = 32'h0FB1_0000 | SLICES;

  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_resp_e;

  // --------------------------------------------------------------------------
  // Configuration as the line uses it
  // --------------------------------------------------------------------------
  typedef logic [SLICES-1:0][19:0] map_t;

  typedef struct packed {
    map_t        map;
    logic [15:0] oh_sm;
    logic [31:0] oh_otu;
  } config_t;

  function automatic config_t default_config();
    config_t c;
    for (int s = 0; s < SLICES; s++) c.map[s] = FULL_MAP;
    c.oh_sm  = '0;
    c.oh_otu = '0;
    return c;
  endfunction

  function automatic int map_slots(map_t m);
    int n = 0;
    for (int s = 0; s < SLICES; s++) n += $countones(m[s]);
    return n;
  endfunction

  // --------------------------------------------------------------------------
  // Failures and notes
  // --------------------------------------------------------------------------
  int  failures      = 0;
  int  failure_limit = 40;
  bit  finish_request = 0;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %0t ns: %s", $time, reason);
    if (failures >= failure_limit) finish_request = 1;
  endfunction

  function automatic void note(string text);
    $display("NOTE %0t ns: %s", $time, text);
  endfunction

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------
  // Own generator, seeded from +seed, because gate-level runs reseed
  // $urandom and the bench must stay repeatable.
  logic [63:0] prng_state = 64'h6A09_E667_F3BC_C908;

  function automatic void prng_seed(int unsigned seed);
    prng_state = 64'h6A09_E667_F3BC_C908 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (prng_state == 0) prng_state = 64'h1;
  endfunction

  function automatic logic [63:0] prng_next();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int prng_range(int low, int high);
    logic [63:0] r = prng_next();
    return low + int'(r[62:31] % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Block contents
  // --------------------------------------------------------------------------
  function automatic logic [63:0] mix64(logic [63:0] x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Block n of slice s: byte 0 tags the slice, bytes 1-3 the frame, bytes 4
  // and 5 the row and column, bytes 6-13 a hash, bytes 14-15 the low bits of
  // n. Bytes 14-15 pass through the overhead rewrite in every row.
  function automatic logic [127:0] block_content(int s, longint n);
    logic [127:0] b;
    longint frame  = n / FRAME_BLOCKS;
    int     offset = int'(n % FRAME_BLOCKS);
    logic [63:0] h = mix64({s[7:0], n[55:0]});
    b[7:0]     = 8'hA0 | 8'(s);
    b[31:8]    = frame[23:0];
    b[39:32]   = 8'(offset / COLUMNS);
    b[47:40]   = 8'(offset % COLUMNS);
    b[111:48]  = h;
    b[127:112] = n[15:0];
    return b;
  endfunction

  function automatic string describe_block(logic [127:0] b);
    return $sformatf("tag %02h frame %0d row %0d col %0d n16 %04h",
                     b[7:0], b[31:8], b[39:32], b[47:40], b[127:112]);
  endfunction

  function automatic bit natural_sof(longint n);
    return (n % FRAME_BLOCKS) == 0;
  endfunction

  function automatic bit natural_mfs(longint n);
    return (n % MULTIFRAME_BLOCKS) == 0;
  endfunction

  // --------------------------------------------------------------------------
  // Core clock edges
  // --------------------------------------------------------------------------
  // Edge k is the k-th rising edge of core_clk. Drivers and monitors act on
  // falling edges, so a sample taken there shows the state after edge cycle.
  longint cycle = 0;

  // --------------------------------------------------------------------------
  // Accepted blocks per slice
  // --------------------------------------------------------------------------
  typedef struct {
    longint n;
    longint edge_;
    bit     sof;
    bit     mfs;
  } accepted_t;

  accepted_t accepted [SLICES][$];
  longint    accepted_base  [SLICES];
  longint    accepted_total [SLICES];
  bit        accept_forbidden = 0;

  function automatic void log_accept(int s, longint n, bit sof, bit mfs, longint edge_);
    accepted_t a;
    a.n = n;
    a.edge_ = edge_;
    a.sof = sof;
    a.mfs = mfs;
    accepted[s].push_back(a);
    accepted_total[s]++;
    if (accept_forbidden)
      fail($sformatf("slice %0d block n=%0d accepted at edge %0d while the ingress is in reset",
                     s, n, edge_));
  endfunction

  function automatic longint accepted_end(int s);
    return accepted_base[s] + accepted[s].size();
  endfunction

  function automatic void clear_accepted();
    for (int s = 0; s < SLICES; s++) begin
      accepted_base[s] = accepted_base[s] + accepted[s].size();
      accepted[s].delete();
    end
  endfunction

  // --------------------------------------------------------------------------
  // Tributary driver controls
  // --------------------------------------------------------------------------
  typedef enum int {DRIVE_OFF, DRIVE_FULL, DRIVE_PACED, DRIVE_RANDOM} drive_mode_e;

  drive_mode_e drive_mode   [SLICES];
  int          pace_num     [SLICES];
  int          pace_den     [SLICES];
  int          random_pct   [SLICES];
  bit          drive_hold   [SLICES];
  int          hold_release [SLICES];
  int          mfs_pause    [SLICES];
  longint      next_block   [SLICES];
  longint      last_accept_edge [SLICES];
  bit          sof_every_block [SLICES];
  bit          mfs_gate     [SLICES];
  int          preamble_left [SLICES];
  int          preamble_frame [SLICES];
  int          preamble_gap [SLICES];
  bit [1:0]    marker_override [SLICES][longint];

  // Before its start an ingress only counts markers, so a preamble of short
  // marked frames arms it in a few hundred cycles. Preamble block numbers lie
  // far above any frame stream.
  localparam longint PREAMBLE_BASE = 64'h0100_0000_0000;
  localparam int PREAMBLE_FRAME_BLOCKS = 2;
  localparam int PREAMBLE_GAP = 2 * ARM_DELAY_MAX;

  // Each stream also moves on to its next multiframe start, so that the
  // first frame after the preamble starts the slice.
  function automatic void preamble_all();
    for (int s = 0; s < SLICES; s++) begin
      next_block[s] = ((next_block[s] + MULTIFRAME_BLOCKS - 1) / MULTIFRAME_BLOCKS) * MULTIFRAME_BLOCKS;
      preamble_left[s] = 1 + 10 * PREAMBLE_FRAME_BLOCKS;
      preamble_frame[s] = PREAMBLE_FRAME_BLOCKS;
      preamble_gap[s] = PREAMBLE_GAP;
    end
  endfunction

  function automatic void drive_all(drive_mode_e mode);
    for (int s = 0; s < SLICES; s++) drive_mode[s] = mode;
  endfunction

  function automatic void pace_all(int num, int den);
    for (int s = 0; s < SLICES; s++) begin
      drive_mode[s] = DRIVE_PACED;
      pace_num[s] = num;
      pace_den[s] = den;
    end
  endfunction

  function automatic void init_drivers();
    for (int s = 0; s < SLICES; s++) begin
      drive_mode[s]   = DRIVE_OFF;
      pace_num[s]     = 1;
      pace_den[s]     = 1;
      random_pct[s]   = 100;
      drive_hold[s]   = 0;
      hold_release[s] = 0;
      mfs_pause[s]    = 0;
      next_block[s]   = 0;
      last_accept_edge[s] = 0;
      sof_every_block[s] = 0;
      mfs_gate[s] = 0;
      preamble_left[s] = 0;
      preamble_frame[s] = PREAMBLE_FRAME_BLOCKS;
      preamble_gap[s] = 0;
      accepted_base[s] = 0;
      accepted_total[s] = 0;
      accepted[s].delete();
      marker_override[s].delete();
    end
  endfunction

  // --------------------------------------------------------------------------
  // Internal levels for the project's own runs
  // --------------------------------------------------------------------------
  // Only tests/bench/ofb_tb_probe.sv writes these. The sign-off runs never
  // read them, and a run that needs them fails when the probe is absent.
  bit                probe_present = 1'b0;
  longint            probe_core_cycle = -1;
  logic              probe_switch;
  logic              probe_broadcast;
  logic [3:0]        probe_config_addr;
  logic              probe_load;
  logic              probe_run;
  logic              probe_busy;
  logic              probe_reload_wanted;
  logic [SLICES-1:0] probe_started;
  logic [SLICES-1:0] probe_start_error;
  logic              probe_access_ack;
  logic              probe_transfer_ack;
  logic              probe_core_in_reset;
  logic              probe_sequencer_swapped;
  logic [SLICES-1:0] probe_slice_swapped;
  logic              probe_access_request;
  logic              probe_transfer_request;

  // The probe drives scan_en and scan_in from these. The sign-off bench
  // never writes the two ports, so its netlist runs keep them constant and
  // fold the scan multiplexers away.
  logic              probe_scan_en = 1'b0;
  logic [4*SLICES+7:0] probe_scan_in = '0;

endpackage
