// Top-level testbench of ftx_cluster, one run per +test
`timescale 1ns/1ps

module ftx_cluster_tb;

  localparam int S = ftx_pkg::STARTS_PER_BEAT;
  localparam int PORTS = 8;
  localparam int FLIT_DW = 59;
  localparam int EXPECT_DEPTH = 8192;
  localparam int NAK_DEPTH = 64;
  localparam int INJECT_DEPTH = 32;
  localparam int LATENCY_DEPTH = 64;
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [63:0] CRC_CHECK = 64'h62EC_59E3_F1A4_F00A;
  localparam logic [31:0] CLUSTER_ID = 32'h4654_5800 + S;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH = 12'h004;
  localparam logic [11:0] ADDR_LINK_STATE = 12'h008;
  localparam int REG_CTRL = 0;
  localparam int REG_PHY_CREDIT = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_DROPS = 3;
  localparam int REG_FLITS = 4;

  // ACK and NAK outcomes
  localparam int OUTCOME_ANY = 0;
  localparam int OUTCOME_FREE = 1;
  localparam int OUTCOME_QUEUED = 2;
  localparam int OUTCOME_DUPLICATE = 3;
  localparam int OUTCOME_WINDOW = 4;
  localparam int OUTCOME_UNSURE = 5;

  localparam int KIND_ACK = 1;
  localparam int KIND_NAK = 2;

  localparam int ENTRY_QUEUED = 1;
  localparam int ENTRY_OVERTAKEN = 2;

  localparam int CREDIT_AUTO = 0;
  localparam int CREDIT_STALL = 1;
  localparam int CREDIT_TRICKLE = 2;

  // what the fabric does across a link reset
  localparam int RESUME_RESTART = 0;
  localparam int RESUME_HOLD = 1;
  localparam int RESUME_OFFER = 2;

  // random streams
  localparam int RNG_FABRIC = 0;
  localparam int RNG_EAST = 8;
  localparam int RNG_CREDIT = 16;
  localparam int RNG_MAIN = 24;
  localparam int RNG_READ = 25;
  localparam int RNG_STREAMS = 26;

  localparam int NO_PULSE = -1000000;
  localparam int CUT_PORT = 2;
  localparam int FLOOD_COUNT = 65540;

  // pins
  logic clk_link = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [34:0] scan_in = '0;
  wire [34:0] scan_out;

  wire [PORTS-1:0] phy_valid;
  wire [PORTS-1:0] phy_sof;
  wire [PORTS-1:0][255:0] phy_data;
  logic [PORTS-1:0] phy_credit = '0;
  logic [PORTS-1:0] fab_valid = '0;
  logic [PORTS-1:0][255:0] fab_data = '0;
  logic [PORTS-1:0][S-1:0] fab_sop = '0;
  logic [PORTS-1:0][S-1:0] fab_eop = '0;
  logic [PORTS-1:0][3*S-1:0] fab_sop_dw = '0;
  logic [PORTS-1:0][3*S-1:0] fab_eop_dw = '0;
  wire [PORTS-1:0] fab_ready;
  logic [PORTS-1:0] ack_valid = '0;
  logic [PORTS-1:0] ack_nak = '0;
  logic [PORTS-1:0][9:0] ack_seq = '0;
  logic [PORTS-1:0][31:0] rx_dlp = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  ftx_cluster dut (
    .clk_link          (clk_link),
    .clk_apb           (clk_apb),
    .rst_link_n        (rst_link_n),
    .rst_apb_n         (rst_apb_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),

    .phy_p0_valid    (phy_valid[0]),
    .phy_p0_sof      (phy_sof[0]),
    .phy_p0_data     (phy_data[0]),
    .phy_p0_credit   (phy_credit[0]),
    .fab_p0_valid    (fab_valid[0]),
    .fab_p0_data     (fab_data[0]),
    .fab_p0_sop      (fab_sop[0]),
    .fab_p0_eop      (fab_eop[0]),
    .fab_p0_sop_dw   (fab_sop_dw[0]),
    .fab_p0_eop_dw   (fab_eop_dw[0]),
    .fab_p0_ready    (fab_ready[0]),
    .rx_p0_ack_valid (ack_valid[0]),
    .rx_p0_ack_nak   (ack_nak[0]),
    .rx_p0_ack_seq   (ack_seq[0]),
    .rx_p0_dlp       (rx_dlp[0]),

    .phy_p1_valid    (phy_valid[1]),
    .phy_p1_sof      (phy_sof[1]),
    .phy_p1_data     (phy_data[1]),
    .phy_p1_credit   (phy_credit[1]),
    .fab_p1_valid    (fab_valid[1]),
    .fab_p1_data     (fab_data[1]),
    .fab_p1_sop      (fab_sop[1]),
    .fab_p1_eop      (fab_eop[1]),
    .fab_p1_sop_dw   (fab_sop_dw[1]),
    .fab_p1_eop_dw   (fab_eop_dw[1]),
    .fab_p1_ready    (fab_ready[1]),
    .rx_p1_ack_valid (ack_valid[1]),
    .rx_p1_ack_nak   (ack_nak[1]),
    .rx_p1_ack_seq   (ack_seq[1]),
    .rx_p1_dlp       (rx_dlp[1]),

    .phy_p2_valid    (phy_valid[2]),
    .phy_p2_sof      (phy_sof[2]),
    .phy_p2_data     (phy_data[2]),
    .phy_p2_credit   (phy_credit[2]),
    .fab_p2_valid    (fab_valid[2]),
    .fab_p2_data     (fab_data[2]),
    .fab_p2_sop      (fab_sop[2]),
    .fab_p2_eop      (fab_eop[2]),
    .fab_p2_sop_dw   (fab_sop_dw[2]),
    .fab_p2_eop_dw   (fab_eop_dw[2]),
    .fab_p2_ready    (fab_ready[2]),
    .rx_p2_ack_valid (ack_valid[2]),
    .rx_p2_ack_nak   (ack_nak[2]),
    .rx_p2_ack_seq   (ack_seq[2]),
    .rx_p2_dlp       (rx_dlp[2]),

    .phy_p3_valid    (phy_valid[3]),
    .phy_p3_sof      (phy_sof[3]),
    .phy_p3_data     (phy_data[3]),
    .phy_p3_credit   (phy_credit[3]),
    .fab_p3_valid    (fab_valid[3]),
    .fab_p3_data     (fab_data[3]),
    .fab_p3_sop      (fab_sop[3]),
    .fab_p3_eop      (fab_eop[3]),
    .fab_p3_sop_dw   (fab_sop_dw[3]),
    .fab_p3_eop_dw   (fab_eop_dw[3]),
    .fab_p3_ready    (fab_ready[3]),
    .rx_p3_ack_valid (ack_valid[3]),
    .rx_p3_ack_nak   (ack_nak[3]),
    .rx_p3_ack_seq   (ack_seq[3]),
    .rx_p3_dlp       (rx_dlp[3]),

    .phy_p4_valid    (phy_valid[4]),
    .phy_p4_sof      (phy_sof[4]),
    .phy_p4_data     (phy_data[4]),
    .phy_p4_credit   (phy_credit[4]),
    .fab_p4_valid    (fab_valid[4]),
    .fab_p4_data     (fab_data[4]),
    .fab_p4_sop      (fab_sop[4]),
    .fab_p4_eop      (fab_eop[4]),
    .fab_p4_sop_dw   (fab_sop_dw[4]),
    .fab_p4_eop_dw   (fab_eop_dw[4]),
    .fab_p4_ready    (fab_ready[4]),
    .rx_p4_ack_valid (ack_valid[4]),
    .rx_p4_ack_nak   (ack_nak[4]),
    .rx_p4_ack_seq   (ack_seq[4]),
    .rx_p4_dlp       (rx_dlp[4]),

    .phy_p5_valid    (phy_valid[5]),
    .phy_p5_sof      (phy_sof[5]),
    .phy_p5_data     (phy_data[5]),
    .phy_p5_credit   (phy_credit[5]),
    .fab_p5_valid    (fab_valid[5]),
    .fab_p5_data     (fab_data[5]),
    .fab_p5_sop      (fab_sop[5]),
    .fab_p5_eop      (fab_eop[5]),
    .fab_p5_sop_dw   (fab_sop_dw[5]),
    .fab_p5_eop_dw   (fab_eop_dw[5]),
    .fab_p5_ready    (fab_ready[5]),
    .rx_p5_ack_valid (ack_valid[5]),
    .rx_p5_ack_nak   (ack_nak[5]),
    .rx_p5_ack_seq   (ack_seq[5]),
    .rx_p5_dlp       (rx_dlp[5]),

    .phy_p6_valid    (phy_valid[6]),
    .phy_p6_sof      (phy_sof[6]),
    .phy_p6_data     (phy_data[6]),
    .phy_p6_credit   (phy_credit[6]),
    .fab_p6_valid    (fab_valid[6]),
    .fab_p6_data     (fab_data[6]),
    .fab_p6_sop      (fab_sop[6]),
    .fab_p6_eop      (fab_eop[6]),
    .fab_p6_sop_dw   (fab_sop_dw[6]),
    .fab_p6_eop_dw   (fab_eop_dw[6]),
    .fab_p6_ready    (fab_ready[6]),
    .rx_p6_ack_valid (ack_valid[6]),
    .rx_p6_ack_nak   (ack_nak[6]),
    .rx_p6_ack_seq   (ack_seq[6]),
    .rx_p6_dlp       (rx_dlp[6]),

    .phy_p7_valid    (phy_valid[7]),
    .phy_p7_sof      (phy_sof[7]),
    .phy_p7_data     (phy_data[7]),
    .phy_p7_credit   (phy_credit[7]),
    .fab_p7_valid    (fab_valid[7]),
    .fab_p7_data     (fab_data[7]),
    .fab_p7_sop      (fab_sop[7]),
    .fab_p7_eop      (fab_eop[7]),
    .fab_p7_sop_dw   (fab_sop_dw[7]),
    .fab_p7_eop_dw   (fab_eop_dw[7]),
    .fab_p7_ready    (fab_ready[7]),
    .rx_p7_ack_valid (ack_valid[7]),
    .rx_p7_ack_nak   (ack_nak[7]),
    .rx_p7_ack_seq   (ack_seq[7]),
    .rx_p7_dlp       (rx_dlp[7]),

    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  // run control
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  real period_ns = 0.909;
  real link_period_ns = 0.909;
  real apb_shift_ns = 0.0;
  real last_link_rise_ns = 0.0;
  int errors = 0;
  int stop_cycle = -1;
  int watchdog_cycles = 60000;
  int cyc = 0;
  bit apb_busy = 1'b0;
  logic [31:0] rng_state [RNG_STREAMS];

  // link reset as seen by the bench
  bit link_down = 1'b1;
  int link_release_cycle = -1000;

  // rising clk_link edges since rst_link_n last fell or rose
  int edges_since_fall = 0;
  int edges_since_rise = 0;

  // cycles after the release in which no flit may leave, since the configuration has not
  // been delivered again; fewer clk_link cycles at the 100 MHz capture clock
  int release_quiet = 40;

  // traffic knobs per port
  bit fab_run [PORTS];
  bit fab_stop [PORTS];
  int budget_dw [PORTS];
  int len_min [PORTS];
  int len_max [PORTS];
  int long_pct [PORTS];
  int bubble_pct [PORTS];
  int gap_pct [PORTS];
  int credit_mode [PORTS];
  int trickle_gap [PORTS];
  int credit_init [PORTS];
  bit auto_ack [PORTS];
  int ack_cap [PORTS];
  int ack_lag [PORTS];
  int ack_rate [PORTS];
  int nak_rate [PORTS];
  int overtake_pct [PORTS];
  int bad_rate [PORTS];
  int withdraw_pct [PORTS];
  int empty_pct [PORTS];
  int extra_credits [PORTS];

  // fabric driver
  int tlp_left [PORTS];
  int next_len [PORTS];
  bit beat_pending [PORTS];
  bit will_transfer [PORTS];
  logic [32:0] beat_expect [PORTS][8];
  int beat_expect_count [PORTS];
  int ready_low_run [PORTS];
  int ready_low_max [PORTS];

  // TLPs are numbered as they start. A link reset cuts every TLP whose start was taken
  // before the release, and only later TLPs are expected at the PHY.
  int fab_resume [PORTS];
  int tlp_id [PORTS];
  int tlp_next_id [PORTS];
  int beat_tlp [PORTS][8];
  int beat_last_tlp [PORTS];
  int accepted_tlp_end [PORTS];
  int first_kept_tlp [PORTS];

  // one TLP of a given length, and a pause once a number of its DWs are offered
  int forced_len [PORTS];
  int offered_dw [PORTS];
  int hold_at_dw [PORTS];

  // expected DW stream, bit 32 marks the last DW of a TLP
  logic [32:0] expect_dw [PORTS][EXPECT_DEPTH];
  int expect_head [PORTS];
  int expect_count [PORTS];
  bit at_boundary [PORTS];

  // PHY monitor
  logic [255:0] flit_beat [PORTS][8];
  int beat_count [PORTS];
  int flit_sof_cycle [PORTS];
  int last_sof_cycle [PORTS];
  int first_sof_cycle [PORTS];
  int started [PORTS];
  int pulses [PORTS];
  int owed [PORTS];
  int credit_base [PORTS];

  // idle cycles between flits while the port is enabled and holds credits
  bit gap_check [PORTS];
  int gap_run [PORTS];
  bit gap_before [PORTS];

  // sequence numbers, absolute within one link reset epoch
  int next_seen [PORTS];
  int ack_ptr [PORTS];
  int new_count [PORTS];
  int replay_count [PORTS];
  int nop_count [PORTS];
  int exp_drop_window [PORTS];
  int exp_drop_nak [PORTS];
  logic [31:0] sent_dw [PORTS][1024][FLIT_DW];
  int replays_of [PORTS][1024];
  int replay_sof [PORTS][1024];
  int new_sof [PORTS][1024];

  // NAKs waiting for their replay, in NAK order
  int nak_seq [PORTS][NAK_DEPTH];
  int nak_cycle [PORTS][NAK_DEPTH];
  int nak_phase [PORTS][NAK_DEPTH];
  int nak_state [PORTS][NAK_DEPTH];
  int nak_head [PORTS];
  int nak_count [PORTS];

  // directed ACKs and NAKs
  int inject_kind [PORTS][INJECT_DEPTH];
  int inject_seq [PORTS][INJECT_DEPTH];
  int inject_expect [PORTS][INJECT_DEPTH];
  int inject_at [PORTS][INJECT_DEPTH];
  bit inject_exact [PORTS][INJECT_DEPTH];
  int inject_head [PORTS];
  int inject_count [PORTS];

  // the same message repeated once per cycle
  int flood_left [PORTS];
  int flood_kind [PORTS];
  int flood_seq [PORTS];
  int flood_expect [PORTS];

  // single PHY credit pulse at a chosen cycle, and the first flit after a probe
  int pulse_at [PORTS];
  int probe_sof [PORTS];

  // PHY valid by cycle, and the last payload flit
  bit valid_seen [PORTS][256];
  int last_payload_cycle [PORTS];

  // ends the register reads in traffic
  bit reading_done = 1'b0;

  // replay latency records
  int latency_count [PORTS];
  int latency_value [PORTS][LATENCY_DEPTH];
  int latency_phase [PORTS][LATENCY_DEPTH];

  // DLP words as driven, by cycle
  logic [31:0] dlp_history [PORTS][16];
  int dlp_history_cycle [PORTS][16];

  // throughput window
  bit measure_armed [PORTS];
  int measure_start [PORTS];
  int measure_cycles [PORTS];
  int window_payload [PORTS];
  int window_nop [PORTS];
  int rate_start [PORTS];
  int rate_end [PORTS];
  int rate_payload [PORTS];
  int rate_stalls [PORTS];

  // APB shadows and the configuration the ports run with
  logic [31:0] shadow_ctrl [PORTS];
  logic [31:0] shadow_credit [PORTS];
  bit port_enabled [PORTS];
  logic [31:0] shadow_scratch = '0;

  logic [63:0] crc_table [256];

  // clocks
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    link_period_ns = period_ns;
    forever begin
      high_ns = $floor(link_period_ns * 500.0) / 1000.0;
      low_ns = link_period_ns - high_ns;
      #(low_ns) clk_link = 1'b1;
      #(high_ns) clk_link = 1'b0;
    end
  end

  // clk_apb starts at a seed-dependent offset. At 10 ns it keeps almost the same phase to
  // clk_link for a whole run, so some runs take another period to sweep the phases.
  initial begin
    int offset_seed;
    real apb_period_ns;
    if (!$value$plusargs("seed=%d", offset_seed)) offset_seed = 1;
    if (!$value$plusargs("apb_period_ns=%f", apb_period_ns)) apb_period_ns = 10.0;
    #(0.37 * real'(offset_seed % 27));
    forever begin
      #(apb_period_ns / 2.0 + apb_shift_ns) clk_apb = 1'b1;
      apb_shift_ns = 0.0;
      #(apb_period_ns / 2.0) clk_apb = 1'b0;
    end
  end

  always @(posedge clk_link) begin
    cyc <= cyc + 1;
    last_link_rise_ns = $realtime;
    if (rst_link_n !== 1'b1) begin
      edges_since_fall++;
      edges_since_rise = 0;
    end else begin
      edges_since_rise++;
      edges_since_fall = 0;
    end
  end

  // fab_pN_ready is a register output, so it changes only on a rising clk_link edge, the
  // assertion of rst_link_n at any time between edges included
  always @(fab_ready) begin
    real changed_ns;
    changed_ns = $realtime;
    #0.001;
    if (cyc > 2 && last_link_rise_ns != changed_ns)
      fail($sformatf("fab_ready changed to %b at %0.3f ns, between clk_link edges (last rising edge %0.3f ns)",
                     fab_ready, changed_ns, last_link_rise_ns));
  end

  // ------------------------------------------------------------------------
  // reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cyc, message);
    if (stop_cycle < 0) stop_cycle = cyc + 64;
  endfunction

  // for a wrong register value or flit count that leaves the rest of the run valid
  function automatic void fail_late(string message);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cyc, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------------
  // random numbers

  function automatic logic [31:0] rand32(int stream);
    logic [31:0] x;
    x = rng_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic int rand_range(int stream, int low, int high);
    if (high <= low) return low;
    return low + int'(rand32(stream) % (high - low + 1));
  endfunction

  function automatic int rand_pct(int stream);
    return int'(rand32(stream) % 100);
  endfunction

  function automatic logic [255:0] rand256(int stream);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = rand32(stream);
    return value;
  endfunction

  function automatic void seed_streams(int value);
    for (int i = 0; i < RNG_STREAMS; i++) begin
      logic [31:0] x;
      x = 32'(value) * 32'h9E37_79B9 + 32'(i) * 32'h85EB_CA6B + 32'h1234_5679;
      if (x == 0) x = 32'h1;
      rng_state[i] = x;
      for (int j = 0; j < 8; j++) void'(rand32(i));
    end
  endfunction

  // ------------------------------------------------------------------------
  // CRC-64/WE

  function automatic void crc_build_table();
    for (int b = 0; b < 256; b++) begin
      logic [63:0] c;
      c = {b[7:0], 56'h0};
      for (int i = 0; i < 8; i++) c = c[63] ? ((c << 1) ^ CRC_POLY) : (c << 1);
      crc_table[b] = c;
    end
  endfunction

  function automatic logic [63:0] crc_byte(logic [63:0] crc, logic [7:0] data);
    return (crc << 8) ^ crc_table[crc[63:56] ^ data];
  endfunction

  function automatic void crc_self_check();
    logic [63:0] crc;
    string text;
    text = "123456789";
    crc = '1;
    for (int i = 0; i < text.len(); i++) crc = crc_byte(crc, text[i]);
    crc = ~crc;
    if (crc !== CRC_CHECK) fail($sformatf("CRC reference gives %h for \"123456789\", expected %h", crc, CRC_CHECK));
  endfunction

  // ------------------------------------------------------------------------
  // sequence number arithmetic

  function automatic int seq_distance(int from_seq, int to_seq);
    return ((to_seq - from_seq) % 1024 + 1024) % 1024;
  endfunction

  function automatic logic [9:0] wire_seq(int abs_seq);
    return 10'(((abs_seq % 1024) + 1024) % 1024);
  endfunction

  function automatic int first_new_after(int p, int abs_seq);
    return (next_seen[p] > abs_seq) ? new_sof[p][abs_seq % 1024] : 1 << 30;
  endfunction

  function automatic int queued_count(int p);
    int count;
    count = 0;
    for (int i = 0; i < nak_count[p]; i++) begin
      if (nak_state[p][(nak_head[p] + i) % NAK_DEPTH] == ENTRY_QUEUED) count++;
    end
    return count;
  endfunction

  function automatic int oldest_queued(int p);
    int oldest;
    oldest = -1;
    for (int i = 0; i < nak_count[p]; i++) begin
      int e;
      e = (nak_head[p] + i) % NAK_DEPTH;
      if (nak_state[p][e] == ENTRY_QUEUED && (oldest < 0 || nak_seq[p][e] < oldest)) oldest = nak_seq[p][e];
    end
    return oldest;
  endfunction

  function automatic bit nak_pending(int p, int abs_seq);
    for (int i = 0; i < nak_count[p]; i++) begin
      if (nak_seq[p][(nak_head[p] + i) % NAK_DEPTH] == abs_seq) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUTCOME_FREE: return "free";
      OUTCOME_QUEUED: return "queued";
      OUTCOME_DUPLICATE: return "duplicate";
      OUTCOME_WINDOW: return "out of window";
      OUTCOME_UNSURE: return "unsure";
      default: return "any";
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // port state

  function automatic void clear_port(int p);
    if (fab_resume[p] == RESUME_RESTART) begin
      tlp_left[p] = 0;
      next_len[p] = 0;
      beat_pending[p] = 1'b0;
      will_transfer[p] = 1'b0;
      beat_expect_count[p] = 0;
    end
    expect_head[p] = 0;
    expect_count[p] = 0;
    at_boundary[p] = 1'b1;
    beat_count[p] = 0;
    flit_sof_cycle[p] = -1000;
    last_sof_cycle[p] = -1000;
    first_sof_cycle[p] = -1;
    started[p] = 0;
    pulses[p] = 0;
    owed[p] = 0;
    credit_base[p] = int'(shadow_credit[p][7:0]);
    port_enabled[p] = shadow_ctrl[p][0];
    next_seen[p] = 0;
    ack_ptr[p] = 0;
    new_count[p] = 0;
    replay_count[p] = 0;
    nop_count[p] = 0;
    exp_drop_window[p] = 0;
    exp_drop_nak[p] = 0;
    nak_head[p] = 0;
    nak_count[p] = 0;
    inject_head[p] = 0;
    inject_count[p] = 0;
    flood_left[p] = 0;
    pulse_at[p] = NO_PULSE;
    probe_sof[p] = -1;
    last_payload_cycle[p] = -1000;
    measure_armed[p] = 1'b0;
    gap_run[p] = 0;
    gap_before[p] = 1'b0;
    for (int i = 0; i < 1024; i++) begin
      replays_of[p][i] = 0;
      replay_sof[p][i] = -1;
    end
  endfunction

  function automatic void init_port(int p);
    fab_run[p] = 1'b0;
    fab_stop[p] = 1'b0;
    fab_resume[p] = RESUME_RESTART;
    tlp_id[p] = 0;
    tlp_next_id[p] = 0;
    beat_last_tlp[p] = -1;
    accepted_tlp_end[p] = 0;
    first_kept_tlp[p] = 0;
    forced_len[p] = 0;
    offered_dw[p] = 0;
    hold_at_dw[p] = -1;
    gap_check[p] = 1'b0;
    budget_dw[p] = -1;
    len_min[p] = 4;
    len_max[p] = 32;
    long_pct[p] = 10;
    bubble_pct[p] = 0;
    gap_pct[p] = 0;
    credit_mode[p] = CREDIT_AUTO;
    trickle_gap[p] = 4;
    credit_init[p] = 8;
    auto_ack[p] = 1'b1;
    ack_cap[p] = -1;
    ack_lag[p] = 0;
    ack_rate[p] = 100;
    nak_rate[p] = 0;
    overtake_pct[p] = 0;
    bad_rate[p] = 0;
    withdraw_pct[p] = 0;
    empty_pct[p] = 0;
    extra_credits[p] = 0;
    ready_low_run[p] = 0;
    ready_low_max[p] = 0;
    latency_count[p] = 0;
    rate_start[p] = 0;
    rate_end[p] = 0;
    rate_payload[p] = 0;
    shadow_ctrl[p] = '0;
    shadow_credit[p] = '0;
    for (int i = 0; i < 16; i++) begin
      dlp_history[p][i] = '0;
      dlp_history_cycle[p][i] = -1;
    end
    clear_port(p);
  endfunction

  function automatic void set_traffic(int p, int min_len, int max_len, int long_percent,
                                      int bubble_percent, int gap_percent);
    len_min[p] = min_len;
    len_max[p] = max_len;
    long_pct[p] = long_percent;
    bubble_pct[p] = bubble_percent;
    gap_pct[p] = gap_percent;
  endfunction

  // ------------------------------------------------------------------------
  // fabric driver

  function automatic void push_expect(int p, logic [32:0] value);
    if (expect_count[p] == EXPECT_DEPTH) begin
      fail($sformatf("port %0d: %0d DWs taken from the fabric and not yet seen at the PHY", p, EXPECT_DEPTH));
      return;
    end
    expect_dw[p][(expect_head[p] + expect_count[p]) % EXPECT_DEPTH] = value;
    expect_count[p]++;
  endfunction

  function automatic int pick_len(int p);
    int high;
    if (forced_len[p] > 0) return forced_len[p];
    if (rand_pct(RNG_FABRIC + p) < long_pct[p] && len_max[p] > 16) return rand_range(RNG_FABRIC + p, 17, len_max[p]);
    high = (len_max[p] < 16) ? len_max[p] : 16;
    return rand_range(RNG_FABRIC + p, len_min[p], high);
  endfunction

  // A counted run must end on an exact DW total, so the last TLPs are shaped to fit.
  function automatic int fit_len(int p, int len);
    if (budget_dw[p] < 0) return len;
    if (budget_dw[p] <= len) return budget_dw[p];
    if (budget_dw[p] - len >= len_min[p]) return len;
    if (budget_dw[p] - len_min[p] >= len_min[p]) return budget_dw[p] - len_min[p];
    return budget_dw[p];
  endfunction

  function automatic bit may_start(int p);
    return fab_run[p] && !fab_stop[p] && budget_dw[p] != 0;
  endfunction

  function automatic void randomize_fabric_pins(int p);
    logic [31:0] framing;
    fab_data[p] = rand256(RNG_FABRIC + p);
    framing = rand32(RNG_FABRIC + p);
    fab_sop[p] = framing[S-1:0];
    fab_eop[p] = framing[8 +: S];
    fab_sop_dw[p] = framing[12 +: 3*S];
    fab_eop_dw[p] = framing[21 +: 3*S];
  endfunction

  function automatic void build_beat(int p);
    logic [255:0] data;
    logic [S-1:0] sop;
    logic [S-1:0] eop;
    logic [3*S-1:0] sop_dw;
    logic [3*S-1:0] eop_dw;
    logic [31:0] framing;
    int starts;
    int ends;
    int count;
    bit no_more_starts;

    data = rand256(RNG_FABRIC + p);
    framing = rand32(RNG_FABRIC + p);
    sop = '0;
    eop = '0;
    sop_dw = framing[12 +: 3*S];
    eop_dw = framing[21 +: 3*S];
    starts = 0;
    ends = 0;
    count = 0;
    no_more_starts = 1'b0;
    beat_last_tlp[p] = -1;

    for (int w = 0; w < 8; w++) begin
      logic [31:0] value;

      // start of a TLP
      if (tlp_left[p] == 0) begin
        if (no_more_starts || !may_start(p)) continue;
        if (gap_pct[p] > 0 && rand_pct(RNG_FABRIC + p) < gap_pct[p]) continue;
        if (starts == S) begin
          no_more_starts = 1'b1;
          continue;
        end
        if (next_len[p] == 0) next_len[p] = pick_len(p);
        next_len[p] = fit_len(p, next_len[p]);
        if (w + next_len[p] <= 8 && ends == S) continue;
        sop[starts] = 1'b1;
        sop_dw[3*starts +: 3] = 3'(w);
        starts++;
        tlp_id[p] = tlp_next_id[p];
        tlp_next_id[p]++;
        beat_last_tlp[p] = tlp_id[p];
        tlp_left[p] = next_len[p];
        if (budget_dw[p] > 0) budget_dw[p] -= next_len[p];
        next_len[p] = 0;
      end

      // TLP DWs are never zero, so a zero DW in a payload flit is always NOP fill
      do value = rand32(RNG_FABRIC + p); while (value == 0);
      data[32*w +: 32] = value;
      tlp_left[p]--;
      beat_expect[p][count] = {tlp_left[p] == 0, value};
      beat_tlp[p][count] = tlp_id[p];
      offered_dw[p]++;
      count++;
      if (tlp_left[p] == 0) begin
        eop[ends] = 1'b1;
        eop_dw[3*ends +: 3] = 3'(w);
        ends++;
      end
    end

    // a valid beat that carries no TLP DW at all
    if (count == 0 && tlp_left[p] == 0 && empty_pct[p] > 0 && rand_pct(RNG_FABRIC + p) < empty_pct[p]) begin
      sop = '0;
      eop = '0;
      count = -1;
    end

    beat_expect_count[p] = (count < 0) ? 0 : count;
    if (count != 0) begin
      fab_valid[p] = 1'b1;
      fab_data[p] = data;
      fab_sop[p] = sop;
      fab_eop[p] = eop;
      fab_sop_dw[p] = sop_dw;
      fab_eop_dw[p] = eop_dw;
      beat_pending[p] = 1'b1;
    end
  endfunction

  function automatic void drive_fabric(int p);
    if (will_transfer[p]) begin
      if (beat_last_tlp[p] >= 0) accepted_tlp_end[p] = beat_last_tlp[p] + 1;
      for (int i = 0; i < beat_expect_count[p]; i++) begin
        if (!link_down && beat_tlp[p][i] >= first_kept_tlp[p]) push_expect(p, beat_expect[p][i]);
      end
      beat_pending[p] = 1'b0;
    end
    will_transfer[p] = 1'b0;

    // Beats taken in the edges before ready falls are lost with the reset. A fabric that
    // restarts offers garbage throughout the reset; one that resumes goes on with the TLP
    // it was sending, after the release or at once.
    if (link_down) begin
      first_kept_tlp[p] = accepted_tlp_end[p];
      if (fab_resume[p] == RESUME_RESTART) begin
        randomize_fabric_pins(p);
        fab_valid[p] = 1'b1;
        beat_pending[p] = 1'b0;
        tlp_left[p] = 0;
        return;
      end
      if (fab_resume[p] == RESUME_HOLD) begin
        fab_valid[p] = 1'b0;
        return;
      end
    end

    if (!beat_pending[p]) begin
      if (fab_run[p] && !(hold_at_dw[p] >= 0 && offered_dw[p] >= hold_at_dw[p])
          && (bubble_pct[p] == 0 || rand_pct(RNG_FABRIC + p) >= bubble_pct[p])) build_beat(p);
      if (!beat_pending[p]) begin
        randomize_fabric_pins(p);
        fab_valid[p] = 1'b0;
      end
    end else begin
      // a beat not yet taken may be withdrawn for a cycle and offered again
      fab_valid[p] = !(withdraw_pct[p] > 0 && rand_pct(RNG_FABRIC + p) < withdraw_pct[p]);
    end

    if (fab_valid[p] && fab_ready[p] !== 1'b1 && cyc >= rate_start[p] && cyc < rate_end[p]) rate_stalls[p]++;
    if (fab_valid[p] && fab_ready[p] !== 1'b1) ready_low_run[p]++;
    else ready_low_run[p] = 0;
    if (ready_low_run[p] > ready_low_max[p]) ready_low_max[p] = ready_low_run[p];
    will_transfer[p] = fab_valid[p] && fab_ready[p] === 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // ACK, NAK and DLP driver

  function automatic void inject(int p, int kind, int abs_seq, int expect_outcome, int at_cycle);
    int e;
    if (inject_count[p] == INJECT_DEPTH) begin
      fail($sformatf("port %0d: bench injection queue full", p));
      return;
    end
    e = (inject_head[p] + inject_count[p]) % INJECT_DEPTH;
    inject_kind[p][e] = kind;
    inject_seq[p][e] = abs_seq;
    inject_expect[p][e] = expect_outcome;
    inject_at[p][e] = at_cycle;
    inject_exact[p][e] = 1'b0;
    inject_count[p]++;
  endfunction

  // For a message whose cycle the test places exactly, next to an edge of the window that
  // the pins show only later, the test gives the outcome itself.
  function automatic void inject_timed(int p, int kind, int abs_seq, int outcome, int at_cycle);
    inject(p, kind, abs_seq, outcome, at_cycle);
    inject_exact[p][(inject_head[p] + inject_count[p] - 1) % INJECT_DEPTH] = 1'b1;
  endfunction

  function automatic void flood(int p, int kind, int abs_seq, int outcome, int count);
    flood_kind[p] = kind;
    flood_seq[p] = abs_seq;
    flood_expect[p] = outcome;
    flood_left[p] = count;
  endfunction

  // The model below decides what the port must do with an ACK or NAK from the window
  // rule, [ack_ptr, next_tx). The port may be up to two flits ahead of what has been
  // seen at the pins, so values next to that edge are reported as unsure.
  function automatic int apply_ack_nak(int p, int kind, int abs_seq);
    int window;
    int distance;
    int target;
    int e;
    window = next_seen[p] - ack_ptr[p];
    distance = seq_distance(ack_ptr[p], abs_seq);
    if (distance >= window + 4) begin
      exp_drop_window[p]++;
      return OUTCOME_WINDOW;
    end
    if (distance >= window) return OUTCOME_UNSURE;
    target = ack_ptr[p] + distance;

    if (kind == KIND_ACK) begin
      for (int i = 0; i < nak_count[p]; i++) begin
        e = (nak_head[p] + i) % NAK_DEPTH;
        if (nak_state[p][e] == ENTRY_QUEUED && nak_seq[p][e] <= target) nak_state[p][e] = ENTRY_OVERTAKEN;
      end
      ack_ptr[p] = target + 1;
      return OUTCOME_FREE;
    end

    for (int i = 0; i < nak_count[p]; i++) begin
      e = (nak_head[p] + i) % NAK_DEPTH;
      if (nak_seq[p][e] == target) begin
        // still queued for certain while its replay has not reached the pins
        if (last_sof_cycle[p] < nak_cycle[p][e] + 7) begin
          exp_drop_nak[p]++;
          return OUTCOME_DUPLICATE;
        end
        return OUTCOME_UNSURE;
      end
    end
    if (nak_count[p] == NAK_DEPTH) return OUTCOME_UNSURE;
    push_nak(p, target);
    return OUTCOME_QUEUED;
  endfunction

  function automatic void push_nak(int p, int target);
    int e;
    e = (nak_head[p] + nak_count[p]) % NAK_DEPTH;
    nak_seq[p][e] = target;
    nak_cycle[p][e] = cyc;
    nak_phase[p][e] = (last_sof_cycle[p] < 0) ? -1 : (cyc - last_sof_cycle[p]) % 8;
    nak_state[p][e] = ENTRY_QUEUED;
    nak_count[p]++;
  endfunction

  function automatic void apply_timed(int p, int kind, int abs_seq, int outcome);
    int e;
    case (outcome)
      OUTCOME_WINDOW: exp_drop_window[p]++;
      OUTCOME_DUPLICATE: exp_drop_nak[p]++;
      OUTCOME_QUEUED: push_nak(p, abs_seq);
      OUTCOME_FREE: begin
        for (int i = 0; i < nak_count[p]; i++) begin
          e = (nak_head[p] + i) % NAK_DEPTH;
          if (nak_state[p][e] == ENTRY_QUEUED && nak_seq[p][e] <= abs_seq) nak_state[p][e] = ENTRY_OVERTAKEN;
        end
        ack_ptr[p] = abs_seq + 1;
      end
      default: fail($sformatf("port %0d: timed %s %0d without an outcome", p, (kind == KIND_NAK) ? "NAK" : "ACK", abs_seq));
    endcase
  endfunction

  function automatic void drive_east(int p);
    logic [31:0] noise;
    int target;
    int oldest;
    int outcome;
    int e;

    noise = rand32(RNG_EAST + p);
    ack_valid[p] = 1'b0;
    ack_nak[p] = noise[0];
    ack_seq[p] = noise[10:1];

    if (link_down) begin
      ack_valid[p] = noise[11];
    end else if (inject_count[p] > 0 && inject_at[p][inject_head[p]] <= cyc) begin
      e = inject_head[p];
      if (inject_at[p][e] > 0 && inject_at[p][e] < cyc)
        fail($sformatf("port %0d: bench missed the cycle of a directed ACK/NAK", p));
      ack_valid[p] = 1'b1;
      ack_nak[p] = inject_kind[p][e] == KIND_NAK;
      ack_seq[p] = wire_seq(inject_seq[p][e]);
      if (inject_exact[p][e]) begin
        apply_timed(p, inject_kind[p][e], inject_seq[p][e], inject_expect[p][e]);
        outcome = inject_expect[p][e];
      end else begin
        outcome = apply_ack_nak(p, inject_kind[p][e], inject_seq[p][e]);
      end
      if (outcome == OUTCOME_UNSURE)
        fail($sformatf("port %0d: bench sent %s %0d whose outcome is not decided by the window rule",
                       p, (inject_kind[p][e] == KIND_NAK) ? "NAK" : "ACK", inject_seq[p][e]));
      else if (inject_expect[p][e] != OUTCOME_ANY && inject_expect[p][e] != outcome)
        fail($sformatf("port %0d: %s %0d is %s, the test expected %s", p,
                       (inject_kind[p][e] == KIND_NAK) ? "NAK" : "ACK", inject_seq[p][e],
                       outcome_name(outcome), outcome_name(inject_expect[p][e])));
      inject_head[p] = (inject_head[p] + 1) % INJECT_DEPTH;
      inject_count[p]--;
    end else if (flood_left[p] > 0) begin
      ack_valid[p] = 1'b1;
      ack_nak[p] = flood_kind[p] == KIND_NAK;
      ack_seq[p] = wire_seq(flood_seq[p]);
      outcome = apply_ack_nak(p, flood_kind[p], flood_seq[p]);
      if (outcome != flood_expect[p])
        fail($sformatf("port %0d: repeated %s %0d is %s, the test expected %s", p, (flood_kind[p] == KIND_NAK) ? "NAK" : "ACK",
                       flood_seq[p], outcome_name(outcome), outcome_name(flood_expect[p])));
      flood_left[p]--;
    end else begin
      // cumulative ACK, held back behind the oldest queued NAK
      target = next_seen[p] - 1 - ack_lag[p];
      if (ack_cap[p] >= 0 && target > ack_cap[p]) target = ack_cap[p];
      oldest = oldest_queued(p);
      if (oldest >= 0 && target >= oldest && (overtake_pct[p] == 0 || rand_pct(RNG_EAST + p) >= overtake_pct[p]))
        target = oldest - 1;
      if (auto_ack[p] && target >= ack_ptr[p] && rand_pct(RNG_EAST + p) < ack_rate[p]) begin
        ack_valid[p] = 1'b1;
        ack_nak[p] = 1'b0;
        ack_seq[p] = wire_seq(target);
        void'(apply_ack_nak(p, KIND_ACK, target));
      end else if (cyc < link_release_cycle + release_quiet) begin
        // whether the port counts a message this close to the link reset is free
      end else if (nak_rate[p] > 0 && next_seen[p] > ack_ptr[p] && queued_count(p) < 4
                   && int'(rand32(RNG_EAST + p) % 1000) < nak_rate[p]) begin
        target = rand_range(RNG_EAST + p, ack_ptr[p], next_seen[p] - 1);
        if (!nak_pending(p, target)) begin
          ack_valid[p] = 1'b1;
          ack_nak[p] = 1'b1;
          ack_seq[p] = wire_seq(target);
          outcome = apply_ack_nak(p, KIND_NAK, target);
          if (outcome != OUTCOME_QUEUED) fail($sformatf("port %0d: random NAK %0d is %s", p, target, outcome_name(outcome)));
          if (bad_rate[p] > 0 && rand_pct(RNG_EAST + p) < 25 && inject_count[p] == 0)
            inject(p, KIND_NAK, target, OUTCOME_ANY, cyc + 1 + int'(noise[13:12]));
        end
      end else if (bad_rate[p] > 0 && int'(rand32(RNG_EAST + p) % 1000) < bad_rate[p]) begin
        // stale or future numbers, all outside the window
        if (noise[14]) target = ack_ptr[p] - rand_range(RNG_EAST + p, 1, 40);
        else target = next_seen[p] + rand_range(RNG_EAST + p, 4, 900);
        ack_valid[p] = 1'b1;
        ack_nak[p] = noise[15];
        ack_seq[p] = wire_seq(target);
        outcome = apply_ack_nak(p, noise[15] ? KIND_NAK : KIND_ACK, target);
        if (outcome != OUTCOME_WINDOW) fail($sformatf("port %0d: stray ACK/NAK %0d is %s", p, target, outcome_name(outcome)));
      end
    end

    rx_dlp[p] = rand32(RNG_EAST + p);
    dlp_history[p][cyc % 16] = rx_dlp[p];
    dlp_history_cycle[p][cyc % 16] = cyc;
  endfunction

  // ------------------------------------------------------------------------
  // PHY credit driver

  function automatic void drive_credit(int p);
    logic pulse;
    logic [31:0] noise;
    if (link_down) begin
      noise = rand32(RNG_CREDIT + p);
      phy_credit[p] = noise[0];
      return;
    end
    case (credit_mode[p])
      CREDIT_AUTO: pulse = owed[p] > 0;
      CREDIT_TRICKLE: pulse = owed[p] > 0 && cyc % trickle_gap[p] == 0;
      default: pulse = 1'b0;
    endcase
    if (pulse) owed[p]--;
    if (cyc == pulse_at[p]) pulse = 1'b1;
    if (!pulse && extra_credits[p] > 0) begin
      extra_credits[p]--;
      pulse = 1'b1;
    end
    if (pulse) pulses[p]++;
    phy_credit[p] = pulse;
  endfunction

  // ------------------------------------------------------------------------
  // flit checks

  function automatic logic [7:0] flit_byte(int p, int k);
    return flit_beat[p][k / 32][8 * (k % 32) +: 8];
  endfunction

  function automatic logic [31:0] flit_dw(int p, int i);
    return flit_beat[p][i / 8][32 * (i % 8) +: 32];
  endfunction

  function automatic void check_dlp(int p, logic [31:0] word);
    int slot;
    slot = (cyc - 4) % 16;
    if (dlp_history_cycle[p][slot] != cyc - 4) return;
    if (word === dlp_history[p][slot]) return;
    for (int d = 1; d < 14; d++) begin
      int other;
      other = (cyc - d) % 16;
      if (dlp_history_cycle[p][other] == cyc - d && dlp_history[p][other] === word) begin
        fail($sformatf("port %0d: DLP word %h was sampled %0d edges before beat 7, expected 3 (word %h)",
                       p, word, d - 1, dlp_history[p][slot]));
        return;
      end
    end
    fail($sformatf("port %0d: DLP word %h, expected %h", p, word, dlp_history[p][slot]));
  endfunction

  function automatic void check_new_flit(int p, int abs_seq);
    bit fill;
    logic [31:0] value;
    logic [32:0] expected;
    fill = 1'b0;
    for (int i = 0; i < FLIT_DW; i++) begin
      value = flit_dw(p, i);
      sent_dw[p][abs_seq % 1024][i] = value;
      if (fill) begin
        if (value != 0) begin
          fail($sformatf("port %0d flit %0d: DW %0d is %h after NOP fill", p, abs_seq, i, value));
          return;
        end
        continue;
      end
      if (value == 0) begin
        if (i == 0) fail($sformatf("port %0d flit %0d: payload flit without TLP data", p, abs_seq));
        else if (!at_boundary[p]) fail($sformatf("port %0d flit %0d: NOP fill at DW %0d inside a TLP", p, abs_seq, i));
        fill = 1'b1;
        continue;
      end
      if (expect_count[p] == 0) begin
        fail($sformatf("port %0d flit %0d: DW %0d is %h, no TLP data outstanding", p, abs_seq, i, value));
        return;
      end
      expected = expect_dw[p][expect_head[p]];
      if (value !== expected[31:0]) begin
        fail($sformatf("port %0d flit %0d: DW %0d is %h, expected %h", p, abs_seq, i, value, expected[31:0]));
        return;
      end
      expect_head[p] = (expect_head[p] + 1) % EXPECT_DEPTH;
      expect_count[p]--;
      at_boundary[p] = expected[32];
    end
  endfunction

  function automatic void check_replay(int p, logic [9:0] seq);
    int e;
    int abs_seq;
    int latency;
    bit found;
    found = 1'b0;
    while (nak_count[p] > 0) begin
      e = nak_head[p];
      if (wire_seq(nak_seq[p][e]) == seq) begin
        found = 1'b1;
        break;
      end
      if (nak_state[p][e] != ENTRY_OVERTAKEN) break;
      nak_head[p] = (nak_head[p] + 1) % NAK_DEPTH;
      nak_count[p]--;
    end
    if (!found) begin
      if (nak_count[p] > 0)
        fail($sformatf("port %0d: payload flit %0d out of order, the next replay due is %0d and the next new flit %0d",
                       p, seq, nak_seq[p][nak_head[p]], next_seen[p]));
      else
        fail($sformatf("port %0d: payload flit %0d is neither the next new flit %0d nor a replay due",
                       p, seq, next_seen[p]));
      return;
    end
    abs_seq = nak_seq[p][e];
    for (int i = 0; i < FLIT_DW; i++) begin
      if (flit_dw(p, i) !== sent_dw[p][seq][i]) begin
        fail($sformatf("port %0d: replay of flit %0d differs at DW %0d (%h, first sent %h)",
                       p, abs_seq, i, flit_dw(p, i), sent_dw[p][seq][i]));
        break;
      end
    end
    latency = flit_sof_cycle[p] - nak_cycle[p][e];
    if (latency_count[p] < LATENCY_DEPTH) begin
      latency_value[p][latency_count[p]] = latency;
      latency_phase[p][latency_count[p]] = nak_phase[p][e];
      latency_count[p]++;
    end
    replays_of[p][seq]++;
    replay_sof[p][seq] = flit_sof_cycle[p];
    replay_count[p]++;
    nak_head[p] = (nak_head[p] + 1) % NAK_DEPTH;
    nak_count[p]--;
  endfunction

  function automatic void count_window(int p, bit payload);
    if (!measure_armed[p]) return;
    if (measure_start[p] < 0) begin
      if (!payload) return;
      measure_start[p] = flit_sof_cycle[p];
    end
    if (flit_sof_cycle[p] >= measure_start[p] + measure_cycles[p]) return;
    if (payload) begin
      window_payload[p]++;
    end else begin
      window_nop[p]++;
      fail($sformatf("port %0d: NOP flit inside the throughput window", p));
    end
  endfunction

  function automatic void check_flit(int p);
    logic [63:0] crc;
    logic [63:0] crc_field;
    logic [7:0] type_byte;
    logic [3:0] flit_type;
    logic [9:0] seq;
    logic [9:0] last_seq;
    logic [31:0] word;

    // CRC over bytes 0..241
    crc = '1;
    for (int k = 0; k < 242; k++) crc = crc_byte(crc, flit_byte(p, k));
    crc = ~crc;
    crc_field = '0;
    for (int k = 242; k < 250; k++) crc_field = {crc_field[55:0], flit_byte(p, k)};
    if (crc_field !== crc) fail($sformatf("port %0d: flit CRC %h, expected %h", p, crc_field, crc));
    for (int k = 250; k < 256; k++) begin
      if (flit_byte(p, k) !== 8'h00) begin
        fail($sformatf("port %0d: flit byte %0d is %h, expected zero", p, k, flit_byte(p, k)));
        break;
      end
    end

    // DLP
    type_byte = flit_byte(p, 236);
    flit_type = type_byte[7:4];
    seq = {type_byte[1:0], flit_byte(p, 237)};
    word = {flit_byte(p, 238), flit_byte(p, 239), flit_byte(p, 240), flit_byte(p, 241)};
    if (type_byte[3:2] != 2'b00) fail($sformatf("port %0d: DLP byte 236 is %h, bits 3:2 must be zero", p, type_byte));
    check_dlp(p, word);

    case (flit_type)
      4'h0: begin
        nop_count[p]++;
        if (gap_before[p]) fail($sformatf("port %0d: NOP flit after an idle cycle, which waits only for a payload flit", p));
        for (int i = 0; i < FLIT_DW; i++) begin
          if (flit_dw(p, i) != 0) begin
            fail($sformatf("port %0d: NOP flit carries %h in DW %0d", p, flit_dw(p, i), i));
            break;
          end
        end
        // the last payload flit sent for the first time before it
        last_seq = wire_seq(next_seen[p] - 1);
        if (seq != last_seq)
          fail($sformatf("port %0d: NOP flit carries sequence number %0d, the last new flit was %0d", p, seq, last_seq));
        count_window(p, 1'b0);
      end
      4'h1: begin
        last_payload_cycle[p] = flit_sof_cycle[p];
        count_window(p, 1'b1);
        if (flit_sof_cycle[p] >= rate_start[p] && flit_sof_cycle[p] < rate_end[p]) rate_payload[p]++;
        if (seq == wire_seq(next_seen[p])) begin
          for (int i = 0; i < nak_count[p]; i++) begin
            int e;
            e = (nak_head[p] + i) % NAK_DEPTH;
            if (nak_state[p][e] == ENTRY_QUEUED && flit_sof_cycle[p] >= nak_cycle[p][e] + 7)
              fail($sformatf("port %0d: new flit %0d started %0d cycles after NAK %0d, ahead of its replay",
                             p, next_seen[p], flit_sof_cycle[p] - nak_cycle[p][e], nak_seq[p][e]));
          end
          new_sof[p][next_seen[p] % 1024] = flit_sof_cycle[p];
          check_new_flit(p, next_seen[p]);
          next_seen[p]++;
          new_count[p]++;
        end else begin
          check_replay(p, seq);
        end
      end
      default: fail($sformatf("port %0d: flit type %h", p, flit_type));
    endcase
  endfunction

  // Synchronizer edges in the reset path; capture mode bypasses them
  function automatic int sync_edges();
    return (test_mode === 1'b1) ? 0 : 2;
  endfunction

  // An enabled port with credits and no replay due waits at a boundary only for the last
  // write of the flit it then sends, so an idle cycle between flits is single and followed
  // by a payload flit.
  function automatic void check_gap(int p);
    if (!gap_check[p] || started[p] == 0 || !port_enabled[p] || credit_mode[p] != CREDIT_AUTO
        || nak_count[p] != 0 || inject_count[p] != 0 || credit_base[p] + pulses[p] - started[p] < 2) begin
      gap_run[p] = 0;
      return;
    end
    gap_run[p]++;
    if (gap_run[p] == 2)
      fail($sformatf("port %0d: phy_valid low for two cycles between flits, with ENABLE and PHY credits", p));
  endfunction

  // The output registers clear six edges after rst_link_n falls: two in the synchronizer,
  // then the slices' stage, the port's rst_n, the port's own register and the clear.
  function automatic void monitor_phy(int p);
    valid_seen[p][cyc % 256] = phy_valid[p] === 1'b1;
    if (link_down) begin
      if (edges_since_fall >= sync_edges() + 4 && (phy_valid[p] !== 1'b0 || phy_sof[p] !== 1'b0))
        fail($sformatf("port %0d: PHY output active %0d edges into the link reset", p, edges_since_fall));
      return;
    end
    if (cyc < link_release_cycle + release_quiet) begin
      if (phy_valid[p] !== 1'b0) fail($sformatf("port %0d: flit right after the link reset, before its configuration", p));
      return;
    end
    if (phy_sof[p] === 1'b1 && phy_valid[p] !== 1'b1) fail($sformatf("port %0d: phy_sof without phy_valid", p));
    if (phy_valid[p] !== 1'b1) begin
      if (phy_valid[p] !== 1'b0) fail($sformatf("port %0d: phy_valid unknown", p));
      if (beat_count[p] != 0) fail($sformatf("port %0d: flit broken off after %0d beats", p, beat_count[p]));
      beat_count[p] = 0;
      check_gap(p);
      return;
    end
    if (beat_count[p] == 0) begin
      if (phy_sof[p] !== 1'b1) begin
        fail($sformatf("port %0d: first beat of a flit without phy_sof", p));
        return;
      end
      gap_before[p] = gap_run[p] == 1;
      gap_run[p] = 0;
      flit_sof_cycle[p] = cyc;
      last_sof_cycle[p] = cyc;
      if (probe_sof[p] < 0) probe_sof[p] = cyc;
      if (first_sof_cycle[p] < 0) first_sof_cycle[p] = cyc;
      started[p]++;
      if (started[p] > credit_base[p] + pulses[p])
        fail($sformatf("port %0d: flit %0d started, more than the loaded count and the %0d credits returned allow (%0d)",
                       p, started[p], pulses[p], credit_base[p] + pulses[p]));
      owed[p]++;
    end else if (phy_sof[p] !== 1'b0) begin
      fail($sformatf("port %0d: phy_sof on beat %0d", p, beat_count[p]));
    end
    flit_beat[p][beat_count[p]] = phy_data[p];
    beat_count[p]++;
    if (beat_count[p] == 8) begin
      check_flit(p);
      beat_count[p] = 0;
    end
  endfunction

  // Ready falls by the fourth edge after rst_link_n falls, one edge before the slice
  // enters reset, and stays low until the slice has left reset, four edges after the
  // release. Capture mode takes the synchronizer's two edges off both.
  function automatic void check_ready(int p);
    if (rst_link_n !== 1'b1 && edges_since_fall >= sync_edges() + 2 && fab_ready[p] !== 1'b0)
      fail($sformatf("port %0d: fab_ready high %0d edges after rst_link_n fell", p, edges_since_fall));
    if (rst_link_n === 1'b1 && edges_since_rise <= sync_edges() + 2 && fab_ready[p] !== 1'b0)
      fail($sformatf("port %0d: fab_ready high %0d edges after rst_link_n rose, before the slice leaves reset", p, edges_since_rise));
  endfunction

  // ------------------------------------------------------------------------
  // Every clk_link cycle the outputs are sampled at the falling edge, then the inputs
  // are driven for the next rising edge.

  always @(negedge clk_link) begin
    if (rst_link_n !== 1'b1) begin
      link_down = 1'b1;
      for (int p = 0; p < PORTS; p++) clear_port(p);
    end else if (link_down) begin
      link_down = 1'b0;
      link_release_cycle = cyc;
    end

    for (int p = 0; p < PORTS; p++) begin
      check_ready(p);
      monitor_phy(p);
      drive_fabric(p);
      drive_east(p);
      drive_credit(p);
    end

    if (cyc >= watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (stop_cycle >= 0 && cyc >= stop_cycle) finish_run();
  end

  // ------------------------------------------------------------------------
  // waiting

  task automatic step(input string what, inout int budget);
    @(negedge clk_link);
    budget--;
    if (budget == 0) fail({"timed out waiting for ", what});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_link);
  endtask

  task automatic wait_new_flits(input int p, input int count, input int max_cycles);
    int budget;
    budget = max_cycles;
    while (next_seen[p] < count && budget > 0) step($sformatf("port %0d flit %0d", p, count - 1), budget);
  endtask

  task automatic wait_port_quiet(input int p, input int quiet_cycles, input int max_cycles);
    int budget;
    budget = max_cycles;
    while (cyc - last_sof_cycle[p] < quiet_cycles + 8 && budget > 0) step($sformatf("port %0d to stop sending", p), budget);
  endtask

  task automatic wait_injections(input int p);
    int budget;
    budget = 2000;
    while (inject_count[p] != 0 && budget > 0) step("ACK/NAK injection", budget);
  endtask

  task automatic send_ack_nak(input int p, input int kind, input int abs_seq, input int expect_outcome);
    inject(p, kind, abs_seq, expect_outcome, 0);
    wait_injections(p);
  endtask

  task automatic wait_replay(input int p, input int abs_seq, input int count, input int max_cycles);
    int budget;
    budget = max_cycles;
    while (replays_of[p][abs_seq % 1024] < count && budget > 0) step($sformatf("port %0d replay of %0d", p, abs_seq), budget);
  endtask

  // ------------------------------------------------------------------------
  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit error,
                            output int waits, output bit aborted);
    rdata = '0;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;
    while (apb_busy) @(negedge clk_apb);
    apb_busy = 1'b1;

    // setup phase
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : rand32(RNG_MAIN);
    apb_pstrb = write ? strobe : 4'h0;

    // access phase, pready sampled 1 ns after the falling edge
    @(negedge clk_apb);
    apb_penable = 1'b1;
    forever begin
      #1.0;
      if (rst_apb_n !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      @(negedge clk_apb);
      waits++;
      if (waits == 3000) begin
        fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
        aborted = 1'b1;
        break;
      end
    end

    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  function automatic logic [11:0] port_address(int p, int index);
    return 12'h100 + 12'(p * 32) + 12'(index * 4);
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) merged[8*b +: 8] = new_value[8*b +: 8];
    end
    return merged;
  endfunction

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input bit expect_error, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b0, address, '0, 4'h0, data, error, waits, aborted);
    if (aborted) begin
      fail($sformatf("APB read of %s (%h) aborted", what, address));
    end else if (error != expect_error) begin
      fail($sformatf("APB read of %s (%h): PSLVERR %0d, expected %0d", what, address, error, expect_error));
    end else if (error && data != 0) begin
      fail($sformatf("APB read of %s (%h): PRDATA %h with PSLVERR, expected 0", what, address, data));
    end else if (((data ^ expected) & mask) != 0) begin
      fail($sformatf("APB read of %s (%h): %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input bit expect_error, input string what);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b1, address, data, strobe, rdata, error, waits, aborted);
    if (aborted) fail($sformatf("APB write of %s (%h) aborted", what, address));
    else if (error != expect_error) fail($sformatf("APB write of %s (%h): PSLVERR %0d, expected %0d", what, address, error, expect_error));
  endtask

  task automatic global_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b0, address, '0, 4'h0, data, error, waits, aborted);
    if (aborted || error) fail($sformatf("APB read of global register %h failed", address));
    if (waits != 0) fail($sformatf("APB read of global register %h took %0d wait states", address, waits));
  endtask

  task automatic port_read(input int p, input int index, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b0, port_address(p, index), '0, 4'h0, data, error, waits, aborted);
    if (aborted || error) fail($sformatf("APB read of port %0d register %0d failed", p, index));
  endtask

  // PHY_CREDIT loads the count only if it reaches the port before the port's first flit
  // start since the link reset. The load lies between the call and the end of the write,
  // and a start shows at the pins a few cycles after it is made, so while the write is
  // under way, or when the first flit shows in that time, the bench keeps the larger
  // bound. Pulses from the call on are counted, which covers any that the load overwrote.
  function automatic void credit_may_load(int p, int value, int call_pulses);
    if (first_sof_cycle[p] < 0 && value - call_pulses > credit_base[p]) credit_base[p] = value - call_pulses;
  endfunction

  function automatic void credit_delivered(int p, int value, int call_cycle, int call_pulses);
    if (first_sof_cycle[p] < 0) credit_base[p] = value - call_pulses;
    else if (first_sof_cycle[p] >= call_cycle && value - call_pulses > credit_base[p]) credit_base[p] = value - call_pulses;
  endfunction

  task automatic port_write(input int p, input int index, input logic [31:0] value, input logic [3:0] strobe);
    int call_cycle;
    int call_pulses;
    call_cycle = cyc;
    call_pulses = pulses[p];
    if (index == REG_PHY_CREDIT) credit_may_load(p, int'(strobe_merge(shadow_credit[p], value, strobe) & 32'hFF), call_pulses);
    check_write(port_address(p, index), value, strobe, 1'b0, $sformatf("port %0d register %0d", p, index));
    if (index == REG_CTRL) begin
      shadow_ctrl[p] = strobe_merge(shadow_ctrl[p], value, strobe);
      port_enabled[p] = shadow_ctrl[p][0];
    end
    if (index == REG_PHY_CREDIT) begin
      shadow_credit[p] = strobe_merge(shadow_credit[p], value, strobe);
      credit_delivered(p, int'(shadow_credit[p][7:0]), call_cycle, call_pulses);
    end
  endtask

  task automatic configure_ports(input logic [PORTS-1:0] mask);
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p]) continue;
      port_write(p, REG_PHY_CREDIT, 32'(credit_init[p]), 4'hF);
      port_write(p, REG_CTRL, 32'h1, 4'hF);
    end
  endtask

  // LINK_UP set and DELIVERING clear
  task automatic wait_link_up(input bit expect_delivery, input int max_polls);
    logic [31:0] data;
    bit delivering_seen;
    int polls;
    delivering_seen = 1'b0;
    polls = 0;
    forever begin
      global_read(ADDR_LINK_STATE, data);
      if (data[31:2] != 0) fail($sformatf("LINK_STATE reads %h, bits 31:2 must be zero", data));
      if (data[0] && data[1]) delivering_seen = 1'b1;
      if (data[0] && !data[1]) break;
      polls++;
      if (polls == max_polls) begin
        fail("LINK_STATE never showed the link up with the configuration delivered");
        break;
      end
    end
    if (expect_delivery && !delivering_seen) fail("LINK_STATE.DELIVERING never read 1 after the link came up");
  endtask

  task automatic poll_link_state(input logic [1:0] wanted, input logic [1:0] mask, input int max_polls,
                                 output logic [31:0] data);
    for (int polls = 0; polls < max_polls; polls++) begin
      global_read(ADDR_LINK_STATE, data);
      if (((data[1:0] ^ wanted) & mask) == 0) break;
    end
  endtask

  task automatic power_up();
    rst_link_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (3) @(posedge clk_apb);
    #1.0 rst_apb_n = 1'b1;
    repeat (2) @(posedge clk_apb);
    @(posedge clk_link);
    #0.2 rst_link_n = 1'b1;
    wait_link_up(1'b0, 400);
  endtask

  // ------------------------------------------------------------------------
  // end of a run, with the fabric stopped at a TLP boundary and every flit out and acknowledged

  function automatic bit port_drained(int p);
    return tlp_left[p] == 0 && !beat_pending[p] && expect_count[p] == 0 && queued_count(p) == 0
           && ack_ptr[p] == next_seen[p] && inject_count[p] == 0;
  endfunction

  task automatic drain(input logic [PORTS-1:0] mask, input int max_cycles);
    int budget;
    bit done;
    budget = max_cycles;
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p]) continue;
      fab_stop[p] = 1'b1;
      credit_mode[p] = CREDIT_AUTO;
      nak_rate[p] = 0;
      bad_rate[p] = 0;
      auto_ack[p] = 1'b1;
      ack_cap[p] = -1;
      ack_lag[p] = 0;
      ack_rate[p] = 100;
    end
    forever begin
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (mask[p] && !port_drained(p)) done = 1'b0;
      end
      if (done || budget == 0) break;
      step("the ports to drain", budget);
    end
    if (!done) begin
      for (int p = 0; p < PORTS; p++) begin
        if (mask[p] && !port_drained(p))
          $display("port %0d: %0d DWs outstanding, %0d replays queued, ACK pointer %0d, next flit %0d",
                   p, expect_count[p], queued_count(p), ack_ptr[p], next_seen[p]);
      end
    end

    // replays that an ACK overtook and that never left
    for (int p = 0; p < PORTS; p++) begin
      if (mask[p]) nak_count[p] = 0;
    end
    wait_cycles(32);
  endtask

  task automatic check_port_registers(input int p);
    logic [31:0] expected;
    expected = '0;
    expected[9:0] = wire_seq(next_seen[p]);
    expected[19:10] = wire_seq(ack_ptr[p]);
    expected[26:20] = 7'd0;
    expected[31] = port_enabled[p];
    check_read(port_address(p, REG_STATUS), expected, '1, 1'b0, $sformatf("port %0d STATUS", p));
    expected = {16'(exp_drop_nak[p] > 65535 ? 65535 : exp_drop_nak[p]),
                16'(exp_drop_window[p] > 65535 ? 65535 : exp_drop_window[p])};
    check_read(port_address(p, REG_DROPS), expected, '1, 1'b0, $sformatf("port %0d DROPS", p));
    expected = {16'(replay_count[p]), 16'(new_count[p])};
    check_read(port_address(p, REG_FLITS), expected, '1, 1'b0, $sformatf("port %0d FLITS", p));
  endtask

  task automatic report_ports();
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: %0d new flits, %0d replays, %0d NOP flits, longest fabric stall %0d cycles",
               p, new_count[p], replay_count[p], nop_count[p], ready_low_max[p]);
  endtask

  // ------------------------------------------------------------------------
  // full rate on every port, measured over a window from the first data flit

  task automatic test_workload();
    int window;
    int slowest;
    int budget;
    bit done;
    real gbps;
    real fill;
    window = 8 * 200;
    watchdog_cycles = 30000;
    for (int p = 0; p < PORTS; p++) begin
      set_traffic(p, 4, 96, 15, 0, 0);
      gap_check[p] = 1'b1;
    end
    power_up();
    configure_ports('1);

    for (int p = 0; p < PORTS; p++) begin
      measure_armed[p] = 1'b1;
      measure_start[p] = -1;
      measure_cycles[p] = window;
      window_payload[p] = 0;
      window_nop[p] = 0;
      fab_run[p] = 1'b1;
    end

    budget = 4 * window;
    forever begin
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (measure_start[p] < 0 || cyc < measure_start[p] + window + 16) done = 1'b0;
      end
      if (done || budget == 0) break;
      step("the throughput windows", budget);
    end

    slowest = window / 8;
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d payload flits and %0d NOP flits in %0d cycles from cycle %0d",
               p, window_payload[p], window_nop[p], window, measure_start[p]);
      if (window_payload[p] < slowest) slowest = window_payload[p];
      measure_armed[p] = 1'b0;
    end
    gbps = real'(slowest) * 2048.0 / (real'(window) * period_ns);
    $display("FIGURE port_gbps %0.2f", gbps);

    // 3 DW TLPs alone put at most 3S DWs into a beat, against 7.375 DWs a cycle at full
    // rate. No rate is specified below that, and ring writes that meet a read in their
    // bank wait, so only a loose bound is checked.
    for (int p = 0; p < PORTS; p++) set_traffic(p, 3, 3, 0, 0, 0);
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      rate_start[p] = cyc;
      rate_end[p] = cyc + 640;
      rate_payload[p] = 0;
      rate_stalls[p] = 0;
    end
    wait_cycles(640 + 16);
    fill = (3 * S < 8) ? real'(3 * S) / 7.375 : 1.0;
    if (fill > 1.0) fill = 1.0;
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d payload flits in 640 cycles of 3 DW TLPs, fabric held off in %0d cycles",
               p, rate_payload[p], rate_stalls[p]);
      if (real'(rate_payload[p]) < 0.8 * fill * 80.0)
        fail($sformatf("port %0d: %0d payload flits in 640 cycles of 3 DW TLPs, at most %0.1f possible",
                       p, rate_payload[p], fill * 80.0));
    end

    drain('1, 3000);
    check_port_registers(0);
    check_port_registers(7);
    report_ports();
  endtask

  // ------------------------------------------------------------------------
  // NAK latency and replay order

  task automatic nak_at_phase(input int p, input int target, input int phase);
    int at;
    at = last_sof_cycle[p] + 16 + phase;
    while (at <= cyc + 2) at += 8;
    inject(p, KIND_NAK, target, OUTCOME_QUEUED, at);
    wait_injections(p);
    wait_replay(p, target, 1, 400);
    wait_cycles(12);
  endtask

  task automatic check_latencies(input int p, output int minimum, output int maximum);
    bit [7:0] phases_seen;
    minimum = 1000;
    maximum = 0;
    phases_seen = '0;
    for (int i = 0; i < latency_count[p]; i++) begin
      $display("port %0d: NAK at phase %0d of the flit, replay after %0d cycles", p, latency_phase[p][i], latency_value[p][i]);
      if (latency_phase[p][i] >= 0) phases_seen[latency_phase[p][i]] = 1'b1;
      if (latency_value[p][i] < minimum) minimum = latency_value[p][i];
      if (latency_value[p][i] > maximum) maximum = latency_value[p][i];
      if (latency_value[p][i] > 14)
        fail($sformatf("port %0d: replay %0d cycles after the NAK, more than one flit of contention", p, latency_value[p][i]));
    end
    if (phases_seen != 8'hFF) fail($sformatf("port %0d: NAK phases covered %b", p, phases_seen));
  endtask

  // NAKs at each phase of the NOP flits that an idle port streams
  task automatic nak_sweep_idle(input int p);
    budget_dw[p] = 16 * FLIT_DW;
    auto_ack[p] = 1'b0;
    fab_run[p] = 1'b1;
    wait_new_flits(p, 16, 2000);
    wait_cycles(40);
    latency_count[p] = 0;
    for (int phase = 0; phase < 8; phase++) nak_at_phase(p, 1 + 2 * phase, phase);
  endtask

  // the same during full-rate payload traffic
  task automatic nak_sweep_busy(input int p);
    ack_lag[p] = 12;
    fab_run[p] = 1'b1;
    wait_new_flits(p, 20, 2000);
    latency_count[p] = 0;
    for (int phase = 0; phase < 8; phase++) begin
      nak_at_phase(p, next_seen[p] - 3, phase);
      wait_cycles(24);
    end
  endtask

  // NAKs on consecutive cycles leave in NAK order, back to back, ahead of new flits
  task automatic nak_burst(input int p);
    int targets [4];
    int at;
    auto_ack[p] = 1'b0;
    fab_run[p] = 1'b1;
    wait_new_flits(p, 24, 2000);
    targets = '{12, 3, 17, 8};
    at = cyc + 4;
    for (int i = 0; i < 4; i++) inject(p, KIND_NAK, targets[i], OUTCOME_QUEUED, at + i);
    wait_injections(p);
    for (int i = 0; i < 4; i++) wait_replay(p, targets[i], 1, 600);
    for (int i = 1; i < 4; i++) begin
      if (replay_sof[p][targets[i]] != replay_sof[p][targets[i - 1]] + 8)
        fail($sformatf("port %0d: replay of %0d at cycle %0d, the replay before it at %0d",
                       p, targets[i], replay_sof[p][targets[i]], replay_sof[p][targets[i - 1]]));
    end

    // a NAK repeated while the first is queued is a duplicate
    at = cyc + 4;
    inject(p, KIND_NAK, 5, OUTCOME_QUEUED, at);
    inject(p, KIND_NAK, 5, OUTCOME_DUPLICATE, at + 1);
    wait_injections(p);
    wait_replay(p, 5, 1, 600);
    wait_cycles(40);
    if (replays_of[p][5] != 1) fail($sformatf("port %0d: flit 5 replayed %0d times", p, replays_of[p][5]));
    auto_ack[p] = 1'b1;
  endtask

  task automatic test_nak();
    int minimum;
    int maximum;
    watchdog_cycles = 30000;
    for (int p = 0; p < PORTS; p++) set_traffic(p, 4, 64, 10, 0, 0);
    for (int p = 3; p < PORTS; p++) begin
      set_traffic(p, 3, 80, 15, 5, 5);
      ack_lag[p] = 6;
      ack_rate[p] = 50;
      nak_rate[p] = 15;
    end
    gap_check[0] = 1'b1;
    gap_check[1] = 1'b1;
    power_up();
    configure_ports('1);
    for (int p = 3; p < PORTS; p++) fab_run[p] = 1'b1;

    fork
      nak_sweep_idle(0);
      nak_sweep_busy(1);
      nak_burst(2);
    join

    check_latencies(0, minimum, maximum);
    $display("FIGURE nak_replay_cycles %0d", minimum);
    $display("FIGURE nak_replay_worst_cycles %0d", maximum);
    check_latencies(1, minimum, maximum);
    $display("port 1 during payload traffic: replay after %0d to %0d cycles", minimum, maximum);

    drain('1, 4000);
    for (int p = 0; p < 4; p++) check_port_registers(p);
    report_ports();
  endtask

  // ------------------------------------------------------------------------
  // link reset alone, in mid-traffic

  task automatic link_reset_once(input int round, input int phase, input int credit_port);
    logic [PORTS-1:0] ready_before;
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int budget;
    int target;
    int expected_flits;
    bit late_access_done;

    // assert at a chosen phase of port 0's flit stream, in the last round while a port
    // read waits for the crossing
    fork
      if (round == 2) begin
        logic [31:0] waiting_data;
        bit waiting_error;
        bit waiting_aborted;
        int waiting_waits;
        apb_access(1'b0, port_address(4, REG_STATUS), '0, 4'h0, waiting_data, waiting_error, waiting_waits, waiting_aborted);
        if (waiting_aborted || (waiting_error && waiting_data != 0) || (!waiting_error && !waiting_data[31]))
          fail($sformatf("port read cut by the link reset: PSLVERR %0d, PRDATA %h", waiting_error, waiting_data));
        $display("port read waiting at the link reset ended with PSLVERR %0d after %0d wait states", waiting_error, waiting_waits);
      end
      begin
        // round 0 cuts a TLP of port CUT_PORT after its first beat, in the first half of
        // the cycle; round 1 asserts in the second half of a cycle and round 2 anywhere
        if (round == 0) begin
          wait_tlp_cut(CUT_PORT);
          #(link_period_ns * real'(rand_range(RNG_MAIN, 20, 350)) / 1000.0);
        end else begin
          target = last_sof_cycle[0] + 16 + phase;
          if (round == 2) begin
            while (!(apb_psel && apb_penable)) @(negedge clk_link);
            target = cyc + 2;
          end
          while (cyc < target) @(negedge clk_link);
          if (round == 2) @(posedge clk_link);
          #(link_period_ns * real'(rand_range(RNG_MAIN, 20, (round == 1) ? 450 : 900)) / 1000.0);
        end
        ready_before = fab_ready;
        rst_link_n = 1'b0;
        credit_mode[credit_port] = CREDIT_STALL;
        #0.001;
        if (fab_ready !== ready_before) fail($sformatf("fab_ready went from %b to %b at the assertion of rst_link_n", ready_before, fab_ready));
        $display("link reset %0d at %0.3f ns, %0.3f ns after a clk_link edge, cycle %0d, phase %0d; ready %b",
                 round, $realtime, $realtime - last_link_rise_ns, cyc, (cyc - last_sof_cycle[0]) % 8, ready_before);
      end
    join

    // once LINK_UP falls a port access completes at once with PSLVERR
    budget = 40;
    forever begin
      global_read(ADDR_LINK_STATE, data);
      if (!data[0] || budget == 0) break;
      budget--;
    end
    if (data[0]) fail("LINK_STATE.LINK_UP stays set during the link reset");
    apb_access(1'b0, port_address(round, REG_STATUS), '0, 4'h0, data, error, waits, aborted);
    if (!error || data != 0 || waits != 0)
      fail($sformatf("port read in link reset: PSLVERR %0d, PRDATA %h, %0d wait states", error, data, waits));
    apb_access(1'b1, port_address(round, REG_CTRL), 32'h0, 4'hF, data, error, waits, aborted);
    if (!error || waits != 0)
      fail($sformatf("port write in link reset: PSLVERR %0d, %0d wait states", error, waits));
    apb_access(1'b0, port_address(round, REG_CTRL), '0, 4'h0, data, error, waits, aborted);
    if (!error || data != 0 || waits != 0)
      fail($sformatf("CTRL read in link reset: PSLVERR %0d, PRDATA %h, %0d wait states", error, data, waits));
    check_read(ADDR_SCRATCH, shadow_scratch, '1, 1'b0, "SCRATCH in link reset");
    wait_cycles(20 + 13 * round);

    // release at a different clk_apb phase each round
    @(negedge clk_apb);
    #(1.3 + 2.9 * real'(round));
    rst_link_n = 1'b1;
    if (round == 0) begin
      if (tlp_left[CUT_PORT] != 12 || beat_pending[CUT_PORT])
        fail($sformatf("port %0d: %0d DWs of the cut TLP left at the release, expected two beats with 12", CUT_PORT, tlp_left[CUT_PORT]));
      fork
        stale_ack_after_reset(PORTS - 1);
        wait_new_flits(CUT_PORT, 2, 1000);
      join_none
    end

    // access in the first clk_apb cycle after the release
    late_access_done = 1'b0;
    case (round)
      0: begin
        apb_access(1'b0, port_address(7, REG_CTRL), '0, 4'h0, data, error, waits, aborted);
        if (aborted || (error && data != 0) || (!error && data[0] != shadow_ctrl[7][0]))
          fail($sformatf("port read right after the link reset: PSLVERR %0d, PRDATA %h", error, data));
        wait_link_up(1'b0, 400);
      end
      1: begin
        check_read(ADDR_SCRATCH, shadow_scratch, '1, 1'b0, "SCRATCH right after the link reset");
        budget = 400;
        forever begin
          global_read(ADDR_LINK_STATE, data);
          if (data[0] && data[1]) break;
          if (data[0] && !data[1]) begin
            fail("LINK_STATE.DELIVERING never read 1 after the link reset");
            break;
          end
          budget--;
          if (budget == 0) break;
        end
        // accesses wait for the redelivery to end
        check_read(port_address(6, REG_STATUS), 32'h8000_0000, 32'h8000_0000, 1'b0, "port 6 STATUS during redelivery");
        global_read(ADDR_LINK_STATE, data);
        if (data[1]) fail("a port access completed while LINK_STATE.DELIVERING was still set");
        late_access_done = 1'b1;
      end
      default: begin
        apb_access(1'b1, port_address(2, REG_CTRL), 32'h1, 4'hF, data, error, waits, aborted);
        if (aborted) fail("port write right after the link reset aborted");
        wait_link_up(1'b0, 400);
      end
    endcase

    // the link reset kept every APB register
    check_read(port_address(round, REG_CTRL), shadow_ctrl[round] & 32'h1, '1, 1'b0, "CTRL after the link reset");
    check_read(port_address(round, REG_PHY_CREDIT), shadow_credit[round] & 32'hFF, '1, 1'b0, "PHY_CREDIT after the link reset");
    if (!late_access_done) check_read(ADDR_SCRATCH, shadow_scratch, '1, 1'b0, "SCRATCH after the link reset");

    // the credit-stalled port sends exactly its delivered credits
    budget = 3000;
    while (first_sof_cycle[PORTS - 1] < 0 && budget > 0) step("port 7 to start after the link reset", budget);
    wait_cycles(8 * credit_init[credit_port] + 120);
    expected_flits = int'(shadow_credit[credit_port][7:0]);
    if (started[credit_port] != expected_flits)
      fail($sformatf("port %0d sent %0d flits after the link reset with %0d credits delivered",
                     credit_port, started[credit_port], expected_flits));
    credit_mode[credit_port] = CREDIT_AUTO;

    // configuration delivered to ports 0..7 in order
    for (int p = 1; p < PORTS; p++) begin
      if (first_sof_cycle[p] <= first_sof_cycle[p - 1])
        fail($sformatf("port %0d started at cycle %0d, port %0d at %0d after the link reset",
                       p, first_sof_cycle[p], p - 1, first_sof_cycle[p - 1]));
    end
  endtask

  // The next beat that port p offers carries the start of a TLP at DW0 and is taken on this
  // edge, with two beats of that TLP to come. After the release the port gets the other
  // two, the second with the TLP's end at DW3 and the next TLP's start at DW4, and its
  // first flits must carry the TLPs from that start on.
  task automatic wait_tlp_cut(input int p);
    int budget;
    budget = 4000;
    forever begin
      @(posedge clk_link);
      #0.05;
      if (will_transfer[p] && fab_sop[p][0] && fab_sop_dw[p][2:0] == 3'd0 && tlp_left[p] == 12) break;
      budget--;
      if (budget == 0) begin
        fail($sformatf("port %0d never took the first beat of a 20 DW TLP", p));
        break;
      end
    end
  endtask

  // Flits 0 and 1 are complete in the ring while the port still waits for its
  // configuration, and an ACK of 1 left from before the reset arrives before any flit
  // leaves. It is outside the window, and flits 0 and 1 then leave as usual.
  task automatic stale_ack_after_reset(input int p);
    int at;
    @(negedge clk_link);
    while (link_down) @(negedge clk_link);
    at = cyc + 300;
    inject_timed(p, KIND_ACK, 1, OUTCOME_WINDOW, at);
    while (cyc <= at) @(negedge clk_link);
    if (expect_count[p] < 4 * FLIT_DW || first_sof_cycle[p] >= 0)
      fail($sformatf("port %0d: stale ACK sent with %0d DWs taken and the first flit at cycle %0d", p, expect_count[p], first_sof_cycle[p]));
    wait_new_flits(p, 2, 3000);
    check_read(port_address(p, REG_DROPS), {16'd0, 16'(exp_drop_window[p])}, 32'h0000_FFFF, 1'b0,
               $sformatf("port %0d DROPS after a stale ACK ahead of its first flit", p));
  endtask

  // A second link reset while the first redelivery runs stops it. The next one starts
  // again from port 0.
  task automatic link_reset_during_delivery();
    logic [31:0] data;
    int budget;
    @(posedge clk_link);
    #(link_period_ns * real'(rand_range(RNG_MAIN, 20, 900)) / 1000.0);
    rst_link_n = 1'b0;
    poll_link_state(2'b00, 2'b01, 40, data);
    wait_cycles(30);
    @(posedge clk_link);
    #0.2 rst_link_n = 1'b1;
    poll_link_state(2'b11, 2'b11, 400, data);
    if (!data[1]) fail("no redelivery after the link reset");
    repeat (35) @(posedge clk_apb);

    // a port read waiting for the redelivery when LINK_UP falls ends with PSLVERR
    fork
      begin
        bit error;
        bit aborted;
        int waits;
        apb_access(1'b0, port_address(2, REG_FLITS), '0, 4'h0, data, error, waits, aborted);
        if (aborted || !error || data != 0)
          fail($sformatf("port read waiting at the link reset: PSLVERR %0d, PRDATA %h", error, data));
      end
      begin
        while (!(apb_psel && apb_penable)) @(negedge clk_link);
        @(posedge clk_link);
        $display("link reset at cycle %0d during the redelivery", cyc);
        #(link_period_ns * real'(rand_range(RNG_MAIN, 20, 900)) / 1000.0);
        rst_link_n = 1'b0;
      end
    join
    poll_link_state(2'b00, 2'b01, 40, data);
    wait_cycles(30);
    @(posedge clk_link);
    #0.2 rst_link_n = 1'b1;
    wait_link_up(1'b1, 400);
    budget = 3000;
    while (first_sof_cycle[PORTS - 1] < 0 && budget > 0) step("port 7 to start after the second link reset", budget);
    for (int p = 1; p < PORTS; p++) begin
      if (first_sof_cycle[p] <= first_sof_cycle[p - 1])
        fail($sformatf("port %0d started at cycle %0d, port %0d at %0d after the second link reset",
                       p, first_sof_cycle[p], p - 1, first_sof_cycle[p - 1]));
    end
    for (int p = 0; p < PORTS; p++) check_read(port_address(p, REG_STATUS), 32'h8000_0000, 32'h8000_0000, 1'b0,
                                                $sformatf("port %0d STATUS after the second link reset", p));
  endtask

  task automatic test_link_reset();
    int phases [3];
    int credit_ports [3];
    watchdog_cycles = 40000;
    phases = '{1, 4, 6};
    credit_ports = '{3, 5, 1};
    for (int p = 0; p < PORTS; p++) begin
      set_traffic(p, 3, 64, 15, 5, 5);
      ack_lag[p] = 3;
      ack_rate[p] = 40;
      nak_rate[p] = 10;
      credit_init[p] = 3 + p;
      fab_resume[p] = (p % 3 == 0) ? RESUME_RESTART : (p % 3 == 1) ? RESUME_OFFER : RESUME_HOLD;
    end

    // 20 DW TLPs in three beats from DW0, cut after their first beat
    set_traffic(CUT_PORT, 20, 20, 0, 0, 0);
    fab_resume[CUT_PORT] = RESUME_HOLD;
    power_up();
    configure_ports('1);
    check_write(ADDR_SCRATCH, 32'hC0DE_0001, 4'hF, 1'b0, "SCRATCH");
    shadow_scratch = 32'hC0DE_0001;
    for (int p = 0; p < PORTS; p++) fab_run[p] = 1'b1;

    for (int round = 0; round < 3; round++) begin
      wait_cycles(300);
      link_reset_once(round, phases[round], credit_ports[round]);
    end
    wait_cycles(200);
    link_reset_during_delivery();
    wait_cycles(300);
    drain('1, 4000);
    for (int p = 0; p < 3; p++) check_port_registers(p);
    report_ports();
  endtask

  // ------------------------------------------------------------------------
  // APB reset alone, in mid-traffic

  // Capture mode (scan_en 0, test_mode 1, both clocks at 100 MHz): the reset synchronizers
  // pass the pins straight through. A link reset stops every port at once and they start
  // again after the redelivery. An APB access whose setup phase is in the first clk_apb
  // cycle after rst_apb_n rises completes normally, which needs the APB domain out of
  // reset on that edge.
  task automatic test_mode_resets();
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int asserted;
    int released;
    int first_ready [PORTS];
    int budget;
    int started_before [PORTS];
    logic [PORTS-1:0] ready_before;

    @(negedge clk_link);
    link_period_ns = 10.0;
    release_quiet = 8;
    test_mode = 1'b1;
    for (int p = 0; p < PORTS; p++) started_before[p] = started[p];
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      if (started[p] == started_before[p]) fail($sformatf("port %0d sent nothing in capture mode", p));
    end

    // link reset
    @(posedge clk_link);
    #(link_period_ns * real'(rand_range(RNG_MAIN, 20, 900)) / 1000.0);
    ready_before = fab_ready;
    rst_link_n = 1'b0;
    #0.001;
    if (fab_ready !== ready_before) fail($sformatf("fab_ready went from %b to %b as rst_link_n fell in capture mode", ready_before, fab_ready));
    asserted = cyc;
    wait_cycles(6);
    poll_link_state(2'b00, 2'b01, 40, data);
    if (data[0]) fail("LINK_STATE.LINK_UP stays set during the link reset in capture mode");
    @(posedge clk_link);
    #0.2 rst_link_n = 1'b1;
    released = cyc;
    for (int p = 0; p < PORTS; p++) first_ready[p] = -1;
    for (int i = 0; i < 40; i++) begin
      @(negedge clk_link);
      for (int p = 0; p < PORTS; p++) begin
        if (first_ready[p] < 0 && fab_ready[p] === 1'b1) first_ready[p] = cyc - released;
      end
    end
    $display("capture mode: link reset held for %0d cycles, fab_ready back %0d to %0d cycles after the release",
             released - asserted, first_ready[0], first_ready[PORTS - 1]);
    wait_link_up(1'b1, 400);
    budget = 3000;
    while (first_sof_cycle[PORTS - 1] < 0 && budget > 0) step("port 7 to start in capture mode", budget);
    for (int p = 1; p < PORTS; p++) begin
      if (first_sof_cycle[p] <= first_sof_cycle[p - 1])
        fail($sformatf("port %0d started at cycle %0d, port %0d at %0d after the link reset in capture mode",
                       p, first_sof_cycle[p], p - 1, first_sof_cycle[p - 1]));
    end

    // APB reset, access in the first clk_apb cycle after the release
    @(negedge clk_apb);
    #1.0 rst_apb_n = 1'b0;
    repeat (5) @(posedge clk_apb);
    fork
      apb_access(1'b1, ADDR_SCRATCH, 32'h7E57_0D0E, 4'hF, data, error, waits, aborted);
      begin
        wait (apb_psel === 1'b1);
        #1.0 rst_apb_n = 1'b1;
      end
    join
    if (aborted || error || waits != 0)
      fail($sformatf("SCRATCH write in the first cycle after the APB reset in capture mode: PSLVERR %0d, %0d wait states%s",
                     error, waits, aborted ? ", aborted" : ""));
    shadow_scratch = 32'h7E57_0D0E;
    for (int p = 0; p < PORTS; p++) begin
      shadow_ctrl[p] = '0;
      shadow_credit[p] = '0;
    end
    check_read(ADDR_SCRATCH, shadow_scratch, '1, 1'b0, "SCRATCH written in the first cycle after the APB reset in capture mode");
    global_read(ADDR_LINK_STATE, data);
    if (data != 32'h1) fail($sformatf("LINK_STATE %h after the APB reset in capture mode", data));
    check_read(port_address(4, REG_CTRL), 32'h0, '1, 1'b0, "CTRL shadow after the APB reset in capture mode");
    check_read(port_address(4, REG_STATUS), 32'h8000_0000, 32'h8000_0000, 1'b0, "port 4 STATUS after the APB reset in capture mode");

    @(negedge clk_link);
    test_mode = 1'b0;
    link_period_ns = period_ns;
    release_quiet = 40;
    wait_cycles(20);
  endtask

  // A link reset delivers a count of 4 to port p, whose PHY returns nothing. After four
  // flits the port is disabled and one credit comes back, so three flits are outstanding
  // and the count is one. An APB reset alone and the configuration written again by
  // software leave that count alone, and exactly one more flit leaves.
  task automatic credit_through_apb_reset(input int p);
    logic [31:0] data;
    int budget;
    credit_init[p] = 4;
    port_write(p, REG_PHY_CREDIT, 32'd4, 4'hF);
    credit_mode[p] = CREDIT_STALL;
    link_reset_alone();
    wait_cycles(200);
    if (started[p] != 4) fail($sformatf("port %0d sent %0d flits on a delivered count of 4", p, started[p]));
    port_write(p, REG_CTRL, 32'h0, 4'hF);
    return_one_credit(p);

    @(negedge clk_apb);
    #1.0 rst_apb_n = 1'b0;
    shadow_scratch = '0;
    for (int q = 0; q < PORTS; q++) begin
      shadow_ctrl[q] = '0;
      shadow_credit[q] = '0;
    end
    repeat (4) @(posedge clk_apb);
    #1.0 rst_apb_n = 1'b1;
    repeat (2) @(posedge clk_apb);
    budget = 50;
    forever begin
      global_read(ADDR_LINK_STATE, data);
      if (data[0] || budget == 0) break;
      budget--;
    end
    configure_ports('1);
    wait_cycles(200);
    if (started[p] != 5)
      fail($sformatf("port %0d sent %0d flits on a count of 4, one credit back and the configuration written again after an APB reset",
                     p, started[p]));
    credit_init[p] = 8;
  endtask

  task automatic test_apb_reset();
    int window;
    int budget;
    bit done;
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    window = 8 * 160;
    watchdog_cycles = 30000;
    for (int p = 0; p < PORTS; p++) set_traffic(p, 4, 64, 10, 0, 0);
    power_up();
    configure_ports('1);
    check_write(ADDR_SCRATCH, 32'h5EED_1234, 4'hF, 1'b0, "SCRATCH");
    shadow_scratch = 32'h5EED_1234;
    for (int p = 0; p < PORTS; p++) fab_run[p] = 1'b1;
    wait_new_flits(0, 4, 2000);

    // full rate through the APB reset
    for (int p = 0; p < PORTS; p++) begin
      measure_armed[p] = 1'b1;
      measure_start[p] = -1;
      measure_cycles[p] = window;
      window_payload[p] = 0;
      window_nop[p] = 0;
    end
    wait_cycles(100);

    // an APB reset in the middle of a port access, which must not hang the crossing
    fork
      apb_access(1'b0, port_address(5, REG_STATUS), '0, 4'h0, data, error, waits, aborted);
      begin
        repeat (3) @(negedge clk_apb);
        @(negedge clk_link);
        #0.2 rst_apb_n = 1'b0;
      end
    join
    shadow_scratch = '0;
    for (int p = 0; p < PORTS; p++) begin
      shadow_ctrl[p] = '0;
      shadow_credit[p] = '0;
    end
    repeat (6) @(posedge clk_apb);
    #1.0 rst_apb_n = 1'b1;

    // first cycle after the synchronized release
    repeat (2) @(posedge clk_apb);
    check_read(ADDR_ID, CLUSTER_ID, '1, 1'b0, "ID right after the APB reset");
    check_read(ADDR_SCRATCH, 32'h0, '1, 1'b0, "SCRATCH after the APB reset");

    // LINK_UP comes back without a redelivery
    budget = 50;
    forever begin
      global_read(ADDR_LINK_STATE, data);
      if (data[1]) fail("APB reset alone started a redelivery");
      if (data[0] || budget == 0) break;
      budget--;
    end
    if (!data[0]) fail("LINK_STATE.LINK_UP stays clear after the APB reset");
    check_read(port_address(3, REG_CTRL), 32'h0, '1, 1'b0, "CTRL shadow after the APB reset");
    check_read(port_address(3, REG_PHY_CREDIT), 32'h0, '1, 1'b0, "PHY_CREDIT shadow after the APB reset");
    check_read(port_address(5, REG_STATUS), 32'h8000_0000, 32'h8000_0000, 1'b0, "port 5 STATUS after the APB reset");

    budget = 3 * window;
    forever begin
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (measure_start[p] < 0 || cyc < measure_start[p] + window + 16) done = 1'b0;
      end
      if (done || budget == 0) break;
      step("the windows around the APB reset", budget);
    end
    for (int p = 0; p < PORTS; p++) begin
      measure_armed[p] = 1'b0;
      if (window_payload[p] != window / 8)
        fail($sformatf("port %0d: %0d payload flits in %0d cycles around the APB reset", p, window_payload[p], window));
    end

    // software writes the configuration again
    configure_ports('1);
    check_read(port_address(3, REG_CTRL), 32'h1, '1, 1'b0, "CTRL rewritten");

    // An APB reset during a redelivery stops it and starts none. The ports served
    // before it are a prefix of 0 to 7.
    @(posedge clk_link);
    #0.2 rst_link_n = 1'b0;
    poll_link_state(2'b00, 2'b01, 40, data);
    wait_cycles(20);
    @(posedge clk_link);
    #0.2 rst_link_n = 1'b1;
    poll_link_state(2'b11, 2'b11, 400, data);
    if (!data[1]) fail("no redelivery after the link reset");
    repeat (20 + seed % 40) @(posedge clk_apb);
    #2.0 rst_apb_n = 1'b0;
    shadow_scratch = '0;
    for (int p = 0; p < PORTS; p++) begin
      shadow_ctrl[p] = '0;
      shadow_credit[p] = '0;
    end
    repeat (4) @(posedge clk_apb);
    #1.0 rst_apb_n = 1'b1;

    // a port access in the first cycle after the APB reset
    repeat (2) @(posedge clk_apb);
    apb_access(1'b0, port_address(0, REG_STATUS), '0, 4'h0, data, error, waits, aborted);
    if (aborted || error) fail("port read right after an APB reset during a redelivery failed");
    global_read(ADDR_LINK_STATE, data);
    if (data != 32'h1) fail($sformatf("LINK_STATE %h after an APB reset during a redelivery", data));
    done = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      port_read(p, REG_STATUS, data);
      port_enabled[p] = data[31];
      if (data[31] && !done) fail($sformatf("port %0d enabled after a port before it was left out of the redelivery", p));
      done = data[31];
    end
    $display("ports enabled after the APB reset cut the redelivery: %b", {port_enabled[7], port_enabled[6], port_enabled[5],
             port_enabled[4], port_enabled[3], port_enabled[2], port_enabled[1], port_enabled[0]});
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      if (!port_enabled[p] && started[p] != 0) fail($sformatf("port %0d sent %0d flits with no CTRL delivered", p, started[p]));
    end
    configure_ports('1);
    test_mode_resets();
    configure_ports('1);
    credit_through_apb_reset(2);
    drain('1, 3000);
    check_port_registers(0);
    check_port_registers(5);
    report_ports();
  endtask

  // ------------------------------------------------------------------------
  // ACK and NAK corner cases

  // Flits 100..110 sent, NAK 103 replayed, NAK 103 again queued behind a PHY credit
  // stall, then ACK 108 overtakes it. The dead head must go without a replay, and the
  // ring must keep going past flit 167.
  task automatic ack_overtakes_nak(input int p);
    logic [31:0] data;
    ack_cap[p] = 99;
    budget_dw[p] = 111 * FLIT_DW;
    fab_run[p] = 1'b1;
    wait_new_flits(p, 111, 6000);
    wait_cycles(20);

    send_ack_nak(p, KIND_NAK, 103, OUTCOME_QUEUED);
    wait_replay(p, 103, 1, 400);
    wait_cycles(4);

    credit_mode[p] = CREDIT_STALL;
    wait_port_quiet(p, 24, 1000);
    send_ack_nak(p, KIND_NAK, 103, OUTCOME_QUEUED);
    send_ack_nak(p, KIND_NAK, 103, OUTCOME_DUPLICATE);
    wait_cycles(16);
    send_ack_nak(p, KIND_ACK, 108, OUTCOME_FREE);
    wait_cycles(16);
    credit_mode[p] = CREDIT_AUTO;
    wait_cycles(200);
    if (replays_of[p][103] != 1) fail($sformatf("port %0d: flit 103 replayed %0d times, the second NAK was overtaken by ACK 108", p, replays_of[p][103]));
    data = 32'h8000_0000 | (32'd2 << 20) | (32'd109 << 10) | 32'd111;
    check_read(port_address(p, REG_STATUS), data, '1, 1'b0, "STATUS after the ACK overtook the NAK");

    // the ring keeps going
    ack_cap[p] = 149;
    budget_dw[p] = 60 * FLIT_DW;
    wait_new_flits(p, 171, 4000);
    wait_cycles(20);

    // slot 22 held flit 86 and now holds 150, so NAK 150 replays 150's data and NAK 86 is stale
    send_ack_nak(p, KIND_NAK, 150, OUTCOME_QUEUED);
    send_ack_nak(p, KIND_NAK, 86, OUTCOME_WINDOW);
    wait_replay(p, 150, 1, 400);

    // stale and out-of-window ACKs and NAKs
    ack_cap[p] = -1;
    wait_cycles(40);
    send_ack_nak(p, KIND_ACK, ack_ptr[p] - 1, OUTCOME_WINDOW);
    send_ack_nak(p, KIND_NAK, ack_ptr[p] - 2, OUTCOME_WINDOW);
    send_ack_nak(p, KIND_ACK, next_seen[p] + 300, OUTCOME_WINDOW);
    send_ack_nak(p, KIND_NAK, next_seen[p] + 500, OUTCOME_WINDOW);
    budget_dw[p] = 30 * FLIT_DW;
    wait_new_flits(p, 201, 4000);
  endtask

  // with no ACKs the port stops after 64 flits until ACKs free their slots
  task automatic full_ring(input int p);
    logic [31:0] data;
    auto_ack[p] = 1'b0;
    budget_dw[p] = 72 * FLIT_DW;
    fab_run[p] = 1'b1;
    wait_new_flits(p, 64, 4000);
    wait_cycles(400);
    if (next_seen[p] != 64) fail($sformatf("port %0d sent %0d flits with none acknowledged", p, next_seen[p]));
    if (ready_low_max[p] < 100) fail($sformatf("port %0d: fabric never held off with the ring full", p));
    data = 32'h8000_0000 | (32'd64 << 20) | 32'd64;
    check_read(port_address(p, REG_STATUS), data, '1, 1'b0, "STATUS with the ring full");
    send_ack_nak(p, KIND_ACK, 9, OUTCOME_FREE);
    wait_new_flits(p, 72, 2000);
    auto_ack[p] = 1'b1;
  endtask

  // flits 64 to 71 reuse slots 0 to 7
  task automatic slot_reuse(input int p);
    ack_cap[p] = 65;
    budget_dw[p] = 72 * FLIT_DW;
    fab_run[p] = 1'b1;
    wait_new_flits(p, 72, 4000);
    wait_cycles(20);
    send_ack_nak(p, KIND_NAK, 66, OUTCOME_QUEUED);
    send_ack_nak(p, KIND_NAK, 70, OUTCOME_QUEUED);
    send_ack_nak(p, KIND_NAK, 2, OUTCOME_WINDOW);
    send_ack_nak(p, KIND_NAK, 5, OUTCOME_WINDOW);
    wait_replay(p, 66, 1, 400);
    wait_replay(p, 70, 1, 400);
    ack_cap[p] = -1;
  endtask

  // ACKs and NAKs with nothing outstanding
  task automatic empty_window(input int p);
    budget_dw[p] = 5 * FLIT_DW;
    fab_run[p] = 1'b1;
    wait_new_flits(p, 5, 2000);
    wait_cycles(40);
    send_ack_nak(p, KIND_ACK, 4, OUTCOME_WINDOW);
    send_ack_nak(p, KIND_NAK, 2, OUTCOME_WINDOW);
    send_ack_nak(p, KIND_NAK, 1023, OUTCOME_WINDOW);
    send_ack_nak(p, KIND_ACK, 700, OUTCOME_WINDOW);
  endtask

  // DROPS.NAK saturates at 0xFFFF: one flit NAKed, its replay held back by a PHY credit
  // stall, then the same NAK once per cycle as a duplicate, counted up to 0xFFFE first
  task automatic nak_drops_saturate(input int p);
    logic [31:0] data;
    int first;
    auto_ack[p] = 1'b0;
    first = next_seen[p];
    budget_dw[p] = 3 * FLIT_DW;
    fab_stop[p] = 1'b0;
    fab_run[p] = 1'b1;
    wait_new_flits(p, first + 3, 2000);
    credit_mode[p] = CREDIT_STALL;
    wait_port_quiet(p, 24, 1000);
    send_ack_nak(p, KIND_NAK, first + 1, OUTCOME_QUEUED);
    flood(p, KIND_NAK, first + 1, OUTCOME_DUPLICATE, 65534 - exp_drop_nak[p]);
    while (flood_left[p] > 0) @(negedge clk_link);
    wait_cycles(8);
    port_read(p, REG_DROPS, data);
    if (data[31:16] != 16'hFFFE) fail($sformatf("port %0d: DROPS.NAK %h after %0d duplicate NAKs", p, data[31:16], exp_drop_nak[p]));
    flood(p, KIND_NAK, first + 1, OUTCOME_DUPLICATE, 6);
    while (flood_left[p] > 0) @(negedge clk_link);
    wait_cycles(8);
    check_read(port_address(p, REG_DROPS), {16'hFFFF, 16'(exp_drop_window[p])}, '1, 1'b0,
               $sformatf("port %0d DROPS after %0d duplicate NAKs", p, exp_drop_nak[p]));
    credit_mode[p] = CREDIT_AUTO;
    wait_replay(p, first + 1, 1, 400);
    auto_ack[p] = 1'b1;
  endtask

  // DROPS.WINDOW saturates at 0xFFFF: a stale ACK once per cycle, counted up to 0xFFFE first
  task automatic window_drops_saturate(input int p);
    logic [31:0] data;
    flood(p, KIND_ACK, ack_ptr[p] - 1, OUTCOME_WINDOW, 65534 - exp_drop_window[p]);
    while (flood_left[p] > 0) @(negedge clk_link);
    wait_cycles(8);
    port_read(p, REG_DROPS, data);
    if (data[15:0] != 16'hFFFE) fail($sformatf("port %0d: DROPS.WINDOW %h after %0d stale ACKs", p, data[15:0], exp_drop_window[p]));
    flood(p, KIND_ACK, ack_ptr[p] - 1, OUTCOME_WINDOW, 6);
    while (flood_left[p] > 0) @(negedge clk_link);
    wait_cycles(8);
    check_read(port_address(p, REG_DROPS), {16'(exp_drop_nak[p]), 16'hFFFF}, '1, 1'b0,
               $sformatf("port %0d DROPS after %0d stale ACKs", p, exp_drop_window[p]));
  endtask

  task automatic test_acknak();
    watchdog_cycles = 130000;
    for (int p = 0; p < PORTS; p++) set_traffic(p, 4, 48, 10, 0, 0);
    for (int p = 4; p < PORTS; p++) begin
      set_traffic(p, 3, 40, 10, 10, 10);
      ack_lag[p] = 4;
      ack_rate[p] = 30;
      nak_rate[p] = 20;
    end
    power_up();
    configure_ports('1);
    for (int p = 4; p < PORTS; p++) fab_run[p] = 1'b1;
    fork
      ack_overtakes_nak(0);
      full_ring(1);
      slot_reuse(2);
      empty_window(3);
    join
    drain('1, 4000);
    for (int p = 0; p < PORTS; p++) check_port_registers(p);

    // drop counters saturate, DROPS.NAK on even ports and DROPS.WINDOW on odd ones
    fork
      nak_drops_saturate(0);
      window_drops_saturate(1);
      nak_drops_saturate(2);
      window_drops_saturate(3);
      nak_drops_saturate(4);
      window_drops_saturate(5);
      nak_drops_saturate(6);
      window_drops_saturate(7);
    join
    drain('1, 4000);
    for (int p = 0; p < PORTS; p++) check_port_registers(p);
    report_ports();
  endtask

  // ------------------------------------------------------------------------
  // bubbles, gaps, 3 DW TLPs, PHY credit stalls, random NAKs, a DLP word changing every cycle

  task automatic test_stress();
    int toggled;
    watchdog_cycles = 40000;
    for (int p = 0; p < PORTS; p++) begin
      set_traffic(p, rand_range(RNG_MAIN, 3, 4), rand_range(RNG_MAIN, 8, 160), rand_range(RNG_MAIN, 0, 30),
                  rand_range(RNG_MAIN, 0, 30), rand_range(RNG_MAIN, 0, 25));
      ack_lag[p] = rand_range(RNG_MAIN, 0, 10);
      ack_rate[p] = rand_range(RNG_MAIN, 10, 100);
      nak_rate[p] = rand_range(RNG_MAIN, 0, 25);
      credit_init[p] = rand_range(RNG_MAIN, 1, 12);
      trickle_gap[p] = rand_range(RNG_MAIN, 3, 12);
      overtake_pct[p] = (p % 2 == 1) ? rand_range(RNG_MAIN, 5, 40) : 0;
      withdraw_pct[p] = rand_range(RNG_MAIN, 0, 20);
      empty_pct[p] = rand_range(RNG_MAIN, 0, 10);
      bad_rate[p] = rand_range(RNG_MAIN, 2, 12);
    end

    // short TLPs, where S limits the starts in a beat
    for (int p = 0; p < 2; p++) set_traffic(p, 3, 6, 0, rand_range(RNG_MAIN, 0, 10), rand_range(RNG_MAIN, 0, 10));
    toggled = rand_range(RNG_MAIN, 0, PORTS - 1);
    power_up();
    configure_ports('1);
    for (int p = 0; p < PORTS; p++) fab_run[p] = 1'b1;

    reading_done = 1'b0;
    fork
      read_during_traffic();
      begin
        stress_rounds(toggled);
        reading_done = 1'b1;
      end
    join

    drain('1, 6000);
    for (int p = 0; p < PORTS; p++) check_port_registers(p);
    report_ports();
  endtask

  task automatic stress_rounds(input int toggled);
    int started_before;
    for (int round = 0; round < 12; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        int r;
        r = rand_pct(RNG_MAIN);
        credit_mode[p] = (r < 60) ? CREDIT_AUTO : (r < 80) ? CREDIT_STALL : CREDIT_TRICKLE;
      end

      // port enable off and on mid-traffic
      if (round == 4) begin
        port_write(toggled, REG_CTRL, 32'h0, 4'hF);
        wait_cycles(16);
        started_before = started[toggled];
        check_read(port_address(toggled, REG_STATUS), 32'h0, 32'h8000_0000, 1'b0, "STATUS.ENABLED after CTRL.ENABLE cleared");
        wait_cycles(150);
        if (started[toggled] != started_before) fail($sformatf("port %0d started %0d flits while disabled", toggled, started[toggled] - started_before));
        port_write(toggled, REG_CTRL, 32'h1, 4'hF);
      end
      wait_cycles(rand_range(RNG_MAIN, 150, 350));
    end
  endtask

  // ------------------------------------------------------------------------
  // NAKs, stale ACKs and NOP numbers across the wrap from 1023 to 0

  task automatic wrap_directed(input int p);
    ack_cap[p] = 1020;
    fab_run[p] = 1'b1;
    wait_new_flits(p, 1030, 12000);
    fab_run[p] = 1'b0;
    wait_cycles(40);
    send_ack_nak(p, KIND_NAK, 1021, OUTCOME_QUEUED);
    send_ack_nak(p, KIND_NAK, 1023, OUTCOME_QUEUED);
    send_ack_nak(p, KIND_NAK, 1024, OUTCOME_QUEUED);
    send_ack_nak(p, KIND_NAK, 1026, OUTCOME_QUEUED);
    wait_replay(p, 1026, 1, 600);
    send_ack_nak(p, KIND_ACK, 1023, OUTCOME_FREE);
    send_ack_nak(p, KIND_ACK, 1010, OUTCOME_WINDOW);
    send_ack_nak(p, KIND_NAK, 1022, OUTCOME_WINDOW);
    send_ack_nak(p, KIND_NAK, 1024 + 40, OUTCOME_WINDOW);
    ack_cap[p] = -1;
    fab_run[p] = 1'b1;
    wait_new_flits(p, 1100, 2000);
  endtask

  task automatic test_wrap();
    watchdog_cycles = 30000;
    for (int p = 0; p < PORTS; p++) begin
      set_traffic(p, 4, 64, 10, 0, 0);
      ack_lag[p] = rand_range(RNG_MAIN, 0, 8);
      ack_rate[p] = rand_range(RNG_MAIN, 30, 100);
    end
    for (int p = 4; p < PORTS; p++) nak_rate[p] = 8;
    power_up();
    configure_ports('1);
    for (int p = 1; p < PORTS; p++) fab_run[p] = 1'b1;
    fork
      wrap_directed(0);
      for (int p = 1; p < PORTS; p++) wait_new_flits(p, 1060, 12000);
    join
    drain('1, 4000);
    check_port_registers(0);
    check_port_registers(5);
    report_ports();
  endtask

  // ------------------------------------------------------------------------
  // APB accesses back to back: each setup phase in the cycle after the previous access ends

  localparam int CHAIN_DEPTH = 16;
  bit chain_write [CHAIN_DEPTH];
  logic [11:0] chain_address [CHAIN_DEPTH];
  logic [31:0] chain_data [CHAIN_DEPTH];
  logic [3:0] chain_strobe [CHAIN_DEPTH];
  logic [31:0] chain_expect [CHAIN_DEPTH];
  bit chain_error [CHAIN_DEPTH];
  int chain_count = 0;

  function automatic void chain_add(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                    logic [31:0] expected, bit error);
    chain_write[chain_count] = write;
    chain_address[chain_count] = address;
    chain_data[chain_count] = data;
    chain_strobe[chain_count] = strobe;
    chain_expect[chain_count] = expected;
    chain_error[chain_count] = error;
    chain_count++;
  endfunction

  task automatic apb_chain();
    int waits;
    logic [31:0] data;
    bit error;
    while (apb_busy) @(negedge clk_apb);
    apb_busy = 1'b1;
    @(negedge clk_apb);
    for (int i = 0; i < chain_count; i++) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = chain_write[i];
      apb_paddr = chain_address[i];
      apb_pwdata = chain_write[i] ? chain_data[i] : rand32(RNG_MAIN);
      apb_pstrb = chain_write[i] ? chain_strobe[i] : 4'h0;
      @(negedge clk_apb);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        #1.0;
        if (apb_pready === 1'b1) break;
        @(negedge clk_apb);
        waits++;
        if (waits == 3000) break;
      end
      data = apb_prdata;
      error = apb_pslverr;
      if (waits == 3000) fail($sformatf("chained APB access %0d to %h never completed", i, chain_address[i]));
      else if (error != chain_error[i]) fail($sformatf("chained APB access %0d to %h: PSLVERR %0d", i, chain_address[i], error));
      else if (chain_address[i] < 12'h100 && waits != 0)
        fail($sformatf("chained APB access %0d to global %h took %0d wait states", i, chain_address[i], waits));
      else if (!chain_write[i] && data != chain_expect[i])
        fail($sformatf("chained APB read %0d of %h: %h, expected %h", i, chain_address[i], data, chain_expect[i]));
      @(negedge clk_apb);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
    chain_count = 0;
  endtask

  // ------------------------------------------------------------------------
  // one credit pulse from the PHY on a port whose returns are held back
  task automatic return_one_credit(input int p);
    owed[p]--;
    pulse_at[p] = cyc + 2;
    wait_cycles(8);
    pulse_at[p] = NO_PULSE;
  endtask

  // A link reset alone, at a random point of a clk_link cycle, until the configuration
  // has been delivered again
  task automatic link_reset_alone();
    logic [31:0] data;
    @(posedge clk_link);
    #(link_period_ns * real'(rand_range(RNG_MAIN, 20, 900)) / 1000.0);
    rst_link_n = 1'b0;
    poll_link_state(2'b00, 2'b01, 40, data);
    wait_cycles(10);
    @(posedge clk_link);
    #(link_period_ns * real'(rand_range(RNG_MAIN, 20, 900)) / 1000.0);
    rst_link_n = 1'b1;
    wait_link_up(1'b1, 400);
  endtask

  // clk_apb edges a quarter of a clk_link period away from clk_link edges, so that the
  // crossing keeps its delay from one trial to the next
  task automatic align_apb();
    @(posedge clk_apb);
    apb_shift_ns = 0.25 * link_period_ns - ($realtime - last_link_rise_ns);
    while (apb_shift_ns < 0.0) apb_shift_ns += link_period_ns;
    @(posedge clk_apb);
  endtask

  // PHY_CREDIT reaching the port on the same edge as a credit pulse or a flit start.
  // Neither edge shows at the pins, so on an idle, enabled port with no credit the test
  // measures the delay from a pulse alone and from a load alone to the first beat, and
  // then places a pulse so that it counts two edges before the load (its flit starts an
  // edge before the load), one edge before (its flit starts on the load edge), on the
  // load edge, and one edge after (with the first loaded start). The load edge is the
  // one before the boundary that starts the first loaded flit, five cycles ahead of its
  // first beat. A load alone at the end confirms that the crossing kept its delay. The
  // count takes PHY_CREDIT only before the first start after a link reset, so each trial
  // follows a link reset that delivers a count of 0 with ENABLE set.

  // a count of 0 delivered after a link reset, with no flit started yet
  task automatic reset_to_no_credit(input int p);
    port_write(p, REG_PHY_CREDIT, 32'h0, 4'hF);
    link_reset_alone();
    align_apb();
  endtask

  task automatic credit_trial(input int p, input int value, input int pulse_offset,
                              output int setup_cycle, output int first_sof, output int flits);
    int flits_before;
    flits_before = started[p];
    probe_sof[p] = 1 << 30;
    fork
      port_write(p, REG_PHY_CREDIT, 32'(value), 4'hF);
      begin
        wait (apb_psel === 1'b1);
        setup_cycle = cyc;
        probe_sof[p] = -1;
        if (pulse_offset != NO_PULSE) pulse_at[p] = setup_cycle + pulse_offset;
      end
    join
    wait_cycles(8 * (value + 2) + 40);
    first_sof = probe_sof[p];
    flits = started[p] - flits_before;
    pulse_at[p] = NO_PULSE;
  endtask

  task automatic credit_load_edges(input int p);
    int pulse_delay;
    int load_delay;
    int setup;
    int first;
    int flits;
    int flits_before;
    int expected_flits;
    int expected_first;
    credit_mode[p] = CREDIT_STALL;
    port_write(p, REG_PHY_CREDIT, 32'h0, 4'hF);
    port_write(p, REG_CTRL, 32'h1, 4'hF);

    // a pulse alone
    reset_to_no_credit(p);
    wait_cycles(40);
    flits_before = started[p];
    probe_sof[p] = -1;
    pulse_at[p] = cyc + 4;
    wait_cycles(40);
    pulse_delay = probe_sof[p] - pulse_at[p];
    if (started[p] - flits_before != 1 || probe_sof[p] < 0)
      fail($sformatf("port %0d: one credit pulse gave %0d flits", p, started[p] - flits_before));
    pulse_at[p] = NO_PULSE;

    // a load alone
    reset_to_no_credit(p);
    credit_trial(p, 2, NO_PULSE, setup, first, flits);
    load_delay = first - setup;
    if (flits != 2 || first < 0) fail($sformatf("port %0d: PHY_CREDIT 2 gave %0d flits", p, flits));
    $display("port %0d: first beat %0d cycles after a credit pulse, %0d after the setup phase of a PHY_CREDIT write",
             p, pulse_delay, load_delay);

    // Pulse two edges and one edge before, on and after the load edge. A flit that starts
    // before the load edge keeps the count from loading. One that starts on it is charged
    // to the loaded count, and a pulse on it is lost.
    for (int d = -2; d <= 1; d++) begin
      reset_to_no_credit(p);
      credit_trial(p, 2, load_delay - pulse_delay + d, setup, first, flits);
      expected_flits = (d == -2) ? 1 : (d == 1) ? 3 : 2;
      expected_first = setup + load_delay + ((d < 0) ? d : 0);
      if (flits != expected_flits)
        fail_late($sformatf("port %0d: PHY_CREDIT 2 with a pulse counted %0d edge(s) %s the load gave %0d flits, expected %0d",
                       p, (d < 0) ? -d : d, (d < 0) ? "before" : (d == 0) ? "on" : "after", flits, expected_flits));
      if (first != expected_first)
        fail($sformatf("port %0d: first beat %0d cycles after the setup phase with the pulse at offset %0d, expected %0d",
                       p, first - setup, d, expected_first - setup));
    end

    reset_to_no_credit(p);
    credit_trial(p, 2, NO_PULSE, setup, first, flits);
    if (flits != 2 || first - setup != load_delay)
      fail($sformatf("port %0d: a second PHY_CREDIT 2 gave %0d flits after %0d cycles, the first after %0d; the edge tests could not be placed",
                     p, flits, first - setup, load_delay));
    port_write(p, REG_CTRL, 32'h0, 4'hF);
  endtask

  // ------------------------------------------------------------------------
  // STATUS, DROPS and FLITS read in traffic lie between the values before and after the
  // read. The fields of one read share a clock edge, so OCCUPIED is NEXT_SEQ - ACK_PTR.

  task automatic read_during_traffic();
    logic [31:0] data;
    int p;
    int index;
    int seen;
    int ack_before;
    int new_before;
    int replay_before;
    int window_before;
    int nak_before;
    int reads;
    reads = 0;
    while (!reading_done) begin
      p = rand_range(RNG_READ, 0, PORTS - 1);
      index = rand_range(RNG_READ, REG_STATUS, REG_FLITS);
      seen = next_seen[p];
      ack_before = ack_ptr[p];
      new_before = new_count[p];
      replay_before = replay_count[p];
      window_before = (exp_drop_window[p] > 65535) ? 65535 : exp_drop_window[p];
      nak_before = (exp_drop_nak[p] > 65535) ? 65535 : exp_drop_nak[p];
      port_read(p, index, data);
      reads++;
      case (index)
        REG_STATUS: begin
          if (seq_distance(int'(wire_seq(ack_before)), int'(data[19:10])) > ack_ptr[p] - ack_before)
            fail($sformatf("port %0d: STATUS.ACK_PTR %0d in traffic, ACKs sent from %0d to %0d", p, data[19:10], ack_before, ack_ptr[p]));
          if (32'(data[26:20]) != 32'(seq_distance(int'(data[19:10]), int'(data[9:0]))) || data[26:20] > 7'd64)
            fail_late($sformatf("port %0d: STATUS %h in traffic, OCCUPIED %0d with NEXT_SEQ %0d and ACK_PTR %0d",
                                p, data, data[26:20], data[9:0], data[19:10]));
          if (seq_distance(int'(wire_seq(seen)), int'(data[9:0])) > 64)
            fail($sformatf("port %0d: STATUS.NEXT_SEQ %0d in traffic, flit %0d already seen", p, data[9:0], seen - 1));
          if (data[30:27] != 0 || data[31] != port_enabled[p])
            fail($sformatf("port %0d: STATUS %h in traffic, ENABLED should be %0d", p, data, port_enabled[p]));
        end
        REG_DROPS: begin
          if (int'(data[15:0]) < window_before || int'(data[15:0]) > exp_drop_window[p])
            fail($sformatf("port %0d: DROPS.WINDOW %0d in traffic, between %0d and %0d expected", p, data[15:0], window_before, exp_drop_window[p]));
          if (int'(data[31:16]) < nak_before || int'(data[31:16]) > exp_drop_nak[p])
            fail($sformatf("port %0d: DROPS.NAK %0d in traffic, between %0d and %0d expected", p, data[31:16], nak_before, exp_drop_nak[p]));
        end
        default: begin
          // a flit started before the read edge has left the pins by the time the data
          // cross back; the slack covers the sampling
          if (int'(data[15:0] - 16'(new_before)) > new_count[p] - new_before + 2)
            fail($sformatf("port %0d: FLITS.SENT %0d in traffic, %0d to %0d seen", p, data[15:0], new_before, new_count[p]));
          if (int'(data[31:16] - 16'(replay_before)) > replay_count[p] - replay_before + 2)
            fail($sformatf("port %0d: FLITS.REPLAYED %0d in traffic, %0d to %0d seen", p, data[31:16], replay_before, replay_count[p]));
        end
      endcase
      wait_cycles(rand_range(RNG_READ, 20, 200));
    end
    $display("%0d register reads in traffic", reads);
  endtask

  // ------------------------------------------------------------------------
  // register map

  task automatic test_apb_map();
    logic [31:0] data;
    logic [31:0] value;
    int started_before;
    int chain_cycle;
    int chain_pulses;
    watchdog_cycles = 40000;
    power_up();

    // global registers
    check_read(ADDR_ID, CLUSTER_ID, '1, 1'b0, "ID");
    check_read(ADDR_SCRATCH, 32'h0, '1, 1'b0, "SCRATCH reset value");
    check_write(ADDR_SCRATCH, 32'h1234_5678, 4'hF, 1'b0, "SCRATCH");
    check_read(ADDR_SCRATCH, 32'h1234_5678, '1, 1'b0, "SCRATCH");
    check_write(ADDR_SCRATCH, 32'hAABB_CCDD, 4'b0101, 1'b0, "SCRATCH bytes 0 and 2");
    check_read(ADDR_SCRATCH, 32'h12BB_56DD, '1, 1'b0, "SCRATCH after PSTRB 0101");
    check_write(ADDR_SCRATCH, 32'hFFFF_FFFF, 4'b0000, 1'b0, "SCRATCH no bytes");
    check_read(ADDR_SCRATCH, 32'h12BB_56DD, '1, 1'b0, "SCRATCH after PSTRB 0000");
    check_write(ADDR_SCRATCH, 32'h9900_0000, 4'b1000, 1'b0, "SCRATCH byte 3");
    check_read(ADDR_SCRATCH, 32'h99BB_56DD, '1, 1'b0, "SCRATCH after PSTRB 1000");
    check_read(ADDR_LINK_STATE, 32'h1, '1, 1'b0, "LINK_STATE");
    check_write(12'h007, 32'h0BAD_F00D, 4'hF, 1'b0, "SCRATCH at 0x007");
    check_read(12'h005, 32'h0BAD_F00D, '1, 1'b0, "SCRATCH at 0x005");
    check_write(ADDR_SCRATCH, 32'h99BB_56DD, 4'hF, 1'b0, "SCRATCH");

    // unmapped addresses
    check_read(12'h00C, 32'h0, '1, 1'b1, "global 0x00C");
    check_read(12'h010, 32'h0, '1, 1'b1, "global 0x010");
    check_read(12'h0FC, 32'h0, '1, 1'b1, "global 0x0FC");
    check_read(12'h200, 32'h0, '1, 1'b1, "0x200");
    check_read(12'hFFC, 32'h0, '1, 1'b1, "0xFFC");
    check_write(12'h00C, 32'hFFFF_FFFF, 4'hF, 1'b1, "global 0x00C");
    check_write(12'h800, 32'hFFFF_FFFF, 4'hF, 1'b1, "0x800");
    check_read(ADDR_SCRATCH, 32'h99BB_56DD, '1, 1'b0, "SCRATCH after unmapped writes");

    // reset values, decode and strobes of every port block
    for (int p = 0; p < PORTS; p++) begin
      check_read(port_address(p, REG_CTRL), 32'h0, '1, 1'b0, $sformatf("port %0d CTRL reset value", p));
      check_read(port_address(p, REG_STATUS), 32'h0, '1, 1'b0, $sformatf("port %0d STATUS reset value", p));
      port_write(p, REG_PHY_CREDIT, 32'hFFFF_FF00 | (32'h11 * (p + 1)), 4'b1110);
      port_write(p, REG_PHY_CREDIT, 32'hFFFF_FF00 | (32'h11 * (p + 1)), 4'b0001);
    end
    for (int p = 0; p < PORTS; p++)
      check_read(port_address(p, REG_PHY_CREDIT), 32'h11 * (p + 1), '1, 1'b0, $sformatf("port %0d PHY_CREDIT", p));

    // global and port accesses with no idle cycle between them
    chain_add(1'b1, ADDR_SCRATCH, 32'hA5A5_0001, 4'hF, 32'h0, 1'b0);
    chain_add(1'b0, ADDR_SCRATCH, 32'h0, 4'h0, 32'hA5A5_0001, 1'b0);
    chain_add(1'b0, ADDR_ID, 32'h0, 4'h0, CLUSTER_ID, 1'b0);
    chain_add(1'b1, port_address(2, REG_PHY_CREDIT), 32'h0000_0142, 4'hF, 32'h0, 1'b0);
    chain_add(1'b0, port_address(2, REG_PHY_CREDIT), 32'h0, 4'h0, 32'h42, 1'b0);
    chain_add(1'b0, port_address(2, REG_STATUS), 32'h0, 4'h0, 32'h0, 1'b0);
    chain_add(1'b0, 12'h0FC, 32'h0, 4'h0, 32'h0, 1'b1);
    chain_add(1'b0, port_address(7, REG_FLITS), 32'h0, 4'h0, 32'h0, 1'b0);
    chain_add(1'b0, port_address(1, REG_DROPS), 32'h0, 4'h0, 32'h0, 1'b0);
    chain_add(1'b0, port_address(6, 6), 32'h0, 4'h0, 32'h0, 1'b1);
    chain_add(1'b1, ADDR_SCRATCH, 32'h0000_7700, 4'b0010, 32'h0, 1'b0);
    chain_add(1'b0, ADDR_SCRATCH, 32'h0, 4'h0, 32'hA5A5_7701, 1'b0);
    chain_add(1'b1, port_address(2, REG_CTRL), 32'h0, 4'hF, 32'h0, 1'b0);
    chain_add(1'b0, port_address(5, REG_PHY_CREDIT), 32'h0, 4'h0, 32'h66, 1'b0);
    chain_add(1'b0, ADDR_LINK_STATE, 32'h0, 4'h0, 32'h1, 1'b0);
    chain_add(1'b1, 12'h300, 32'hFFFF_FFFF, 4'hF, 32'h0, 1'b1);
    chain_cycle = cyc;
    chain_pulses = pulses[2];
    credit_may_load(2, 32'h42, chain_pulses);
    apb_chain();
    shadow_credit[2] = 32'h42;
    credit_delivered(2, 32'h42, chain_cycle, chain_pulses);
    check_read(ADDR_SCRATCH, 32'hA5A5_7701, '1, 1'b0, "SCRATCH after the chained accesses");
    for (int p = 0; p < PORTS; p += 7) begin
      check_read(port_address(p, REG_DROPS), 32'h0, '1, 1'b0, $sformatf("port %0d DROPS reset value", p));
      check_read(port_address(p, REG_FLITS), 32'h0, '1, 1'b0, $sformatf("port %0d FLITS reset value", p));
      port_write(p, REG_CTRL, 32'hFFFF_FFFE, 4'hF);
      check_read(port_address(p, REG_CTRL), 32'h0, '1, 1'b0, $sformatf("port %0d CTRL", p));
      port_write(p, REG_CTRL, 32'h1, 4'b0000);
      check_read(port_address(p, REG_CTRL), 32'h0, '1, 1'b0, $sformatf("port %0d CTRL after PSTRB 0000", p));
      check_write(port_address(p, REG_STATUS), 32'hFFFF_FFFF, 4'hF, 1'b0, $sformatf("port %0d STATUS", p));
      check_write(port_address(p, REG_DROPS), 32'hFFFF_FFFF, 4'hF, 1'b0, $sformatf("port %0d DROPS", p));
      check_write(port_address(p, REG_FLITS), 32'hFFFF_FFFF, 4'hF, 1'b0, $sformatf("port %0d FLITS", p));
      check_read(port_address(p, REG_STATUS), 32'h0, '1, 1'b0, $sformatf("port %0d STATUS after a write", p));
      check_read(port_address(p, REG_DROPS), 32'h0, '1, 1'b0, $sformatf("port %0d DROPS after a write", p));
      for (int offset = 5; offset < 8; offset++) begin
        check_read(port_address(p, offset), 32'h0, '1, 1'b1, $sformatf("port %0d offset %h", p, offset * 4));
        check_write(port_address(p, offset), 32'hFFFF_FFFF, 4'hF, 1'b1, $sformatf("port %0d offset %h", p, offset * 4));
      end
    end

    // PHY_CREDIT written before the first flit loads the count, so exactly that many
    // flits leave without credit returns
    credit_mode[3] = CREDIT_STALL;
    port_write(3, REG_PHY_CREDIT, 32'h4, 4'hF);
    started_before = started[3];
    port_write(3, REG_CTRL, 32'h1, 4'b0001);
    check_read(port_address(3, REG_CTRL), 32'h1, '1, 1'b0, "port 3 CTRL after PSTRB 0001");
    check_read(port_address(3, REG_STATUS), 32'h8000_0000, '1, 1'b0, "port 3 STATUS enabled");
    wait_cycles(200);
    if (started[3] - started_before != 4) fail($sformatf("port 3 sent %0d flits on a PHY_CREDIT of 4", started[3] - started_before));

    // One credit back with the port disabled leaves three flits outstanding and a count of
    // one. A second PHY_CREDIT write of 4 leaves that count alone, so one more flit leaves.
    port_write(3, REG_CTRL, 32'h0, 4'hF);
    return_one_credit(3);
    port_write(3, REG_PHY_CREDIT, 32'h4, 4'hF);
    port_write(3, REG_CTRL, 32'h1, 4'hF);
    wait_cycles(200);
    if (started[3] - started_before != 5)
      fail($sformatf("port 3 sent %0d flits on a PHY_CREDIT of 4, one credit back, and PHY_CREDIT 4 written again", started[3] - started_before));
    check_read(port_address(3, REG_PHY_CREDIT), 32'h4, '1, 1'b0, "port 3 PHY_CREDIT shadow");

    // CTRL.ENABLE stops the port
    credit_mode[3] = CREDIT_AUTO;
    port_write(3, REG_CTRL, 32'h0, 4'hF);
    wait_cycles(16);
    started_before = started[3];
    check_read(port_address(3, REG_STATUS), 32'h0, '1, 1'b0, "port 3 STATUS disabled");
    wait_cycles(200);
    if (started[3] != started_before) fail("port 3 sent flits with CTRL.ENABLE clear");
    port_write(3, REG_CTRL, 32'h1, 4'hF);
    wait_cycles(100);
    if (started[3] == started_before) fail("port 3 did not restart with CTRL.ENABLE set");

    // pulses while disabled count, and the counter saturates at 255
    credit_mode[5] = CREDIT_STALL;
    port_write(5, REG_PHY_CREDIT, 32'd250, 4'hF);
    extra_credits[5] = 10;
    wait_cycles(30);
    started_before = started[5];
    port_write(5, REG_CTRL, 32'h1, 4'hF);
    wait_cycles(8 * 255 + 150);
    if (started[5] - started_before != 255)
      fail($sformatf("port 5 sent %0d flits on a PHY_CREDIT of 250 and 10 pulses", started[5] - started_before));
    port_write(5, REG_CTRL, 32'h0, 4'hF);

    // flit, replay and drop counters on port 4
    port_write(4, REG_PHY_CREDIT, 32'h8, 4'hF);
    port_write(4, REG_CTRL, 32'h1, 4'hF);
    auto_ack[4] = 1'b0;
    budget_dw[4] = 10 * FLIT_DW;
    fab_run[4] = 1'b1;
    wait_new_flits(4, 10, 2000);
    wait_cycles(20);
    send_ack_nak(4, KIND_NAK, 2, OUTCOME_QUEUED);
    send_ack_nak(4, KIND_NAK, 7, OUTCOME_QUEUED);
    send_ack_nak(4, KIND_NAK, 7, OUTCOME_DUPLICATE);
    send_ack_nak(4, KIND_ACK, 40, OUTCOME_WINDOW);
    send_ack_nak(4, KIND_ACK, 1000, OUTCOME_WINDOW);
    send_ack_nak(4, KIND_NAK, 30, OUTCOME_WINDOW);
    wait_replay(4, 7, 1, 400);
    data = 32'h8000_0000 | (32'd10 << 20) | 32'd10;
    check_read(port_address(4, REG_STATUS), data, '1, 1'b0, "port 4 STATUS with 10 flits outstanding");
    send_ack_nak(4, KIND_ACK, 5, OUTCOME_FREE);
    wait_cycles(20);
    data = 32'h8000_0000 | (32'd4 << 20) | (32'd6 << 10) | 32'd10;
    check_read(port_address(4, REG_STATUS), data, '1, 1'b0, "port 4 STATUS after ACK 5");
    check_read(port_address(4, REG_DROPS), {16'd1, 16'd3}, '1, 1'b0, "port 4 DROPS");
    check_read(port_address(4, REG_FLITS), {16'd2, 16'd10}, '1, 1'b0, "port 4 FLITS");
    drain(8'h18, 2000);
    check_port_registers(4);
    check_port_registers(3);
    credit_load_edges(6);
    report_ports();
  endtask

  // ------------------------------------------------------------------------
  // Directed replays of model-checker counterexamples and review cases. +test=cex runs
  // every case, each on its own port, and +case=NAME runs one on port 0. A new
  // counterexample gets its own task and an item in both lists below. The empty beat case
  // runs on every port, after the others.

  // NAK A, NAK B and an ACK of A on three cycles, at each phase of the flit, during
  // full-rate traffic. At one phase the boundary meets A's dead head, and it must wait
  // for B instead of starting a new flit.
  task automatic dead_head_wait(input int p);
    int first;
    int at;
    ack_lag[p] = 12;
    fab_run[p] = 1'b1;
    wait_new_flits(p, 20, 3000);
    for (int phase = 0; phase < 8; phase++) begin
      first = next_seen[p] - 6;
      at = last_sof_cycle[p] + 16 + phase;
      while (at <= cyc + 2) at += 8;
      inject(p, KIND_NAK, first, OUTCOME_QUEUED, at);
      inject(p, KIND_NAK, first + 2, OUTCOME_QUEUED, at + 1);
      inject(p, KIND_ACK, first, OUTCOME_FREE, at + 2);
      wait_injections(p);
      wait_replay(p, first + 2, 1, 400);
      wait_cycles(24);
      if (replays_of[p][first % 1024] > 1) fail($sformatf("port %0d: flit %0d replayed twice", p, first));
    end
  endtask

  // ------------------------------------------------------------------------
  // Model-checker scenarios at full size. Timing follows the pipeline table of the
  // specification: a message at the east pins in cycle e reaches the port input register
  // in e+2, a flit chosen there has its first beat at the pins in e+7, a flit whose first
  // beat is at the pins in cycle s has its reads granted in s-5 to s+2, and the next
  // boundary is s+3. Every case streams 16 DW TLPs with PHY credits returned at once.
  // The full-rate case (every boundary after the first payload flit starts a flit) is
  // the workload run.

  function automatic string offset_text(string anchor_name, int offset);
    return $sformatf("%s%s%0d", anchor_name, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  function automatic void expect_at(int p, string what, int actual, int anchor, string anchor_name, int offset);
    if (actual < 0)
      fail($sformatf("port %0d: %s never left, expected at %s", p, what, offset_text(anchor_name, offset)));
    else if (actual != anchor + offset)
      fail($sformatf("port %0d: %s at %s, expected at %s", p, what, offset_text(anchor_name, actual - anchor),
                     offset_text(anchor_name, offset)));
  endfunction

  function automatic void expect_replays(int p, int abs_seq, int count);
    if (replays_of[p][abs_seq % 1024] != count)
      fail($sformatf("port %0d: flit %0d replayed %0d times, expected %0d", p, abs_seq, replays_of[p][abs_seq % 1024], count));
  endfunction

  // A scenario is placed on the cycle of a flit's first beat, predicted three flits
  // ahead from a full-rate stream with no replay due. A number already too close is
  // moved on, and the prediction is checked once the flit has left.
  task automatic anchor_flit(input int p, inout int flit, output int sof);
    if (flit < next_seen[p] + 4) flit = next_seen[p] + 4;
    wait_new_flits(p, flit - 2, 4000);
    sof = new_sof[p][(flit - 3) % 1024] + 24;
    if (queued_count(p) != 0) fail($sformatf("port %0d: replay due when placing a scenario on flit %0d", p, flit));
    if (sof < cyc + 12) fail($sformatf("port %0d: flit %0d too close to place a scenario on", p, flit));
  endtask

  task automatic wait_payload_idle(input int p, input int max_cycles);
    int budget;
    budget = max_cycles;
    fab_stop[p] = 1'b1;
    while ((tlp_left[p] != 0 || beat_pending[p] || expect_count[p] != 0 || cyc - last_payload_cycle[p] < 40) && budget > 0)
      step($sformatf("port %0d to finish its payload", p), budget);
  endtask

  function automatic logic [31:0] status_word(int p, int ack);
    logic [31:0] value;
    value = '0;
    value[9:0] = wire_seq(next_seen[p]);
    value[19:10] = wire_seq(ack);
    value[26:20] = 7'(next_seen[p] - ack);
    value[31] = port_enabled[p];
    return value;
  endfunction

  // STATUS of a port in traffic: an exact ACK pointer
  task automatic check_status_ack(input int p, input int ack);
    logic [31:0] data;
    int seen;
    seen = next_seen[p];
    port_read(p, REG_STATUS, data);
    if (data[19:10] != wire_seq(ack)) fail($sformatf("port %0d: STATUS.ACK_PTR %0d, expected %0d", p, data[19:10], wire_seq(ack)));
    if (seq_distance(int'(wire_seq(seen)), int'(data[9:0])) > 64)
      fail($sformatf("port %0d: STATUS.NEXT_SEQ %0d, flit %0d already seen", p, data[9:0], seen - 1));
    if (data[31] != port_enabled[p]) fail($sformatf("port %0d: STATUS.ENABLED %0d", p, data[31]));
  endtask

  // NAKs 10 to 20 and 25 on the cycles after flit 30's first beat, then ACK 20 kills the
  // queue entries 12 to 20. The dead heads are popped one per cycle from the free on, and
  // the boundary after replay 11 waits for 25 rather than start flit 31.
  task automatic dead_head_before_live_nak(input int p);
    int flit;
    int s;
    set_traffic(p, 16, 16, 0, 0, 0);
    auto_ack[p] = 1'b0;
    fab_run[p] = 1'b1;
    flit = 30;
    anchor_flit(p, flit, s);
    if (flit != 30) fail($sformatf("port %0d: dead head case placed on flit %0d", p, flit));
    for (int i = 0; i <= 10; i++) inject(p, KIND_NAK, 10 + i, OUTCOME_QUEUED, s + i);
    inject(p, KIND_NAK, 25, OUTCOME_QUEUED, s + 11);
    inject(p, KIND_ACK, 20, OUTCOME_FREE, s + 12);
    wait_injections(p);
    wait_new_flits(p, 34, 2000);

    expect_at(p, "flit 30", new_sof[p][30], s, "s30", 0);
    expect_at(p, "replay of 10", replay_sof[p][10], s, "s30", 8);
    expect_at(p, "replay of 11", replay_sof[p][11], s, "s30", 16);
    for (int c = s + 24; c <= s + 28; c++) begin
      if (valid_seen[p][c % 256]) fail($sformatf("port %0d: phy_valid high at %s", p, offset_text("s30", c - s)));
    end
    expect_at(p, "replay of 25", replay_sof[p][25], s, "s30", 29);
    expect_at(p, "flit 31", new_sof[p][31], s, "s30", 37);
    expect_at(p, "flit 32", new_sof[p][32], s, "s30", 45);
    expect_at(p, "flit 33", new_sof[p][33], s, "s30", 53);
    expect_replays(p, 10, 1);
    expect_replays(p, 11, 1);
    expect_replays(p, 25, 1);
    for (int n = 12; n <= 20; n++) expect_replays(p, n, 0);

    wait_payload_idle(p, 2000);
    check_read(port_address(p, REG_STATUS), status_word(p, 21), '1, 1'b0, $sformatf("port %0d STATUS after the dead heads", p));
    check_read(port_address(p, REG_DROPS), 32'h0, '1, 1'b0, $sformatf("port %0d DROPS after the dead heads", p));
    check_read(port_address(p, REG_FLITS), {16'd3, 16'(new_count[p])}, '1, 1'b0, $sformatf("port %0d FLITS after the dead heads", p));
  endtask

  // NAK of flit N at 10 to 3 cycles before N's first beat, one offset per flit. The
  // window is judged on registered state: a NAK registered in the cycle N is chosen
  // (e = s-7) is still outside it, and from e = s-6 on it gives exactly one replay, at
  // the boundary right after N.
  task automatic nak_at_first_send(input int p);
    int flit;
    int s;
    int offset;
    set_traffic(p, 16, 16, 0, 0, 0);
    auto_ack[p] = 1'b0;
    fab_run[p] = 1'b1;
    flit = 40;
    for (int i = 0; i < 8; i++) begin
      offset = i - 10;
      anchor_flit(p, flit, s);
      inject_timed(p, KIND_NAK, flit, (offset <= -7) ? OUTCOME_WINDOW : OUTCOME_QUEUED, s + offset);
      wait_injections(p);
      wait_new_flits(p, flit + 3, 1000);
      expect_at(p, $sformatf("flit %0d", flit), new_sof[p][flit % 1024], s, "s", 0);
      if (offset <= -7) begin
        expect_replays(p, flit, 0);
        expect_at(p, $sformatf("flit %0d after NAK %0d at s%0d", flit + 1, flit, offset), new_sof[p][(flit + 1) % 1024], s, "s", 8);
      end else begin
        expect_replays(p, flit, 1);
        expect_at(p, $sformatf("replay of %0d after its NAK at s%0d", flit, offset), replay_sof[p][flit % 1024], s, "s", 8);
        expect_at(p, $sformatf("flit %0d", flit + 1), new_sof[p][(flit + 1) % 1024], s, "s", 16);
      end
      send_ack_nak(p, KIND_ACK, flit, OUTCOME_FREE);
      flit += 8;
    end
    check_read(port_address(p, REG_DROPS), {16'd0, 16'd4}, '1, 1'b0, $sformatf("port %0d DROPS after NAKs at the first send", p));
  endtask

  // NAK N-5 at s-6, ACK N-5 at s-5, then NAK N-3 from s-4 to s, one offset per flit.
  // The NAK at s-4 is pushed on the edge that pops the dead head N-5.
  task automatic push_on_dead_pop(input int p);
    int flit;
    int s;
    int offset;
    set_traffic(p, 16, 16, 0, 0, 0);
    auto_ack[p] = 1'b0;
    fab_run[p] = 1'b1;
    flit = 50;
    for (int i = 0; i < 5; i++) begin
      offset = i - 4;
      anchor_flit(p, flit, s);
      inject(p, KIND_NAK, flit - 5, OUTCOME_QUEUED, s - 6);
      inject(p, KIND_ACK, flit - 5, OUTCOME_FREE, s - 5);
      inject(p, KIND_NAK, flit - 3, OUTCOME_QUEUED, s + offset);
      wait_injections(p);
      wait_new_flits(p, flit + 3, 1000);
      expect_at(p, $sformatf("flit %0d", flit), new_sof[p][flit % 1024], s, "s", 0);
      expect_at(p, $sformatf("replay of %0d after its NAK at %s", flit - 3, offset_text("s", offset)),
                replay_sof[p][(flit - 3) % 1024], s, "s", 8);
      expect_at(p, $sformatf("flit %0d", flit + 1), new_sof[p][(flit + 1) % 1024], s, "s", 16);
      expect_replays(p, flit - 3, 1);
      expect_replays(p, flit - 5, 0);
      flit += 10;
    end
    check_read(port_address(p, REG_DROPS), 32'h0, '1, 1'b0, $sformatf("port %0d DROPS after pushes on dead pops", p));
  endtask

  // NAK N-10 at s-6, so its replay starts at the boundary after N, then ACK N-5 from s-1
  // to s+9, one offset per flit. An ACK freed by s+3 kills the replay; a later one lets
  // it leave whole, and the slot must be free for flit N+54 all the same. Offset 8 frees
  // the slot on the edge of the replay's last read grant.
  task automatic ack_during_replay(input int p, input int first_offset, input int last_offset);
    int flit;
    int s;
    int last_flit;
    int last_nak;
    set_traffic(p, 16, 16, 0, 0, 0);
    auto_ack[p] = 1'b0;
    fab_run[p] = 1'b1;
    flit = 30;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      anchor_flit(p, flit, s);
      inject(p, KIND_NAK, flit - 10, OUTCOME_QUEUED, s - 6);
      inject(p, KIND_ACK, flit - 5, OUTCOME_FREE, s + offset);
      wait_injections(p);
      wait_new_flits(p, flit + 3, 1000);
      expect_at(p, $sformatf("flit %0d", flit), new_sof[p][flit % 1024], s, "s", 0);
      if (offset <= 0) begin
        expect_replays(p, flit - 10, 0);
        // the free reaches the boundary at s+3 for offset 0, whose dead head takes a cycle
        expect_at(p, $sformatf("flit %0d after ACK %0d at %s", flit + 1, flit - 5, offset_text("s", offset)),
                  new_sof[p][(flit + 1) % 1024], s, "s", (offset == 0) ? 9 : 8);
      end else begin
        expect_replays(p, flit - 10, 1);
        expect_at(p, $sformatf("replay of %0d with ACK %0d at %s", flit - 10, flit - 5, offset_text("s", offset)),
                  replay_sof[p][(flit - 10) % 1024], s, "s", 8);
        expect_at(p, $sformatf("flit %0d", flit + 1), new_sof[p][(flit + 1) % 1024], s, "s", 16);
      end
      check_status_ack(p, flit - 4);
      last_flit = flit;
      last_nak = flit - 10;

      // the read may have waited behind other ports long enough to fill the ring
      if (next_seen[p] - 8 >= ack_ptr[p]) send_ack_nak(p, KIND_ACK, next_seen[p] - 8, OUTCOME_FREE);
      wait_new_flits(p, next_seen[p] + 4, 1000);
      flit += 12;
    end

    // keep ACKing behind, through the reuse of the NAKed slots
    ack_lag[p] = 20;
    auto_ack[p] = 1'b1;
    wait_new_flits(p, last_nak + 81, 4000);
    for (int n = last_flit + 2; n < last_nak + 80; n++) begin
      if (new_sof[p][(n + 1) % 1024] != new_sof[p][n % 1024] + 8)
        fail($sformatf("port %0d: flit %0d started %0d cycles after flit %0d, not at full rate",
                       p, n + 1, new_sof[p][(n + 1) % 1024] - new_sof[p][n % 1024], n));
    end
  endtask

  // NAK 60 and 61 on consecutive cycles while flit 66 leaves, with ACKs 8 flits behind.
  // Replay 61 and the new flits after it meet packer writes in their banks.
  task automatic same_bank_replays(input int p);
    int flit;
    int s;
    set_traffic(p, 16, 16, 0, 0, 0);
    ack_lag[p] = 8;
    fab_run[p] = 1'b1;
    flit = 66;
    anchor_flit(p, flit, s);
    inject(p, KIND_NAK, flit - 6, OUTCOME_QUEUED, s - 1);
    inject(p, KIND_NAK, flit - 5, OUTCOME_QUEUED, s);
    wait_injections(p);
    wait_new_flits(p, flit + 4, 1000);
    expect_at(p, $sformatf("replay of %0d", flit - 6), replay_sof[p][(flit - 6) % 1024], s, "s", 8);
    expect_at(p, $sformatf("replay of %0d", flit - 5), replay_sof[p][(flit - 5) % 1024], s, "s", 16);
    for (int i = 1; i <= 3; i++)
      expect_at(p, $sformatf("flit %0d", flit + i), new_sof[p][(flit + i) % 1024], s, "s", 16 + 8 * i);
  endtask

  // ACKs and NAKs outside the window: after reset with nothing sent, a repeated ACK, and
  // NAKs of the next unsent flit and of that number plus 5. Each is counted, none frees a
  // slot or gives a replay.
  task automatic outside_window(input int p);
    int flit;
    int s;
    wait_cycles(40);
    inject_timed(p, KIND_NAK, 0, OUTCOME_WINDOW, 0);
    inject_timed(p, KIND_ACK, 0, OUTCOME_WINDOW, 0);
    inject_timed(p, KIND_ACK, 1023, OUTCOME_WINDOW, 0);
    wait_injections(p);
    wait_cycles(8);
    check_read(port_address(p, REG_STATUS), 32'h8000_0000, '1, 1'b0, $sformatf("port %0d STATUS before any payload", p));
    check_read(port_address(p, REG_DROPS), {16'd0, 16'd3}, '1, 1'b0, $sformatf("port %0d DROPS before any payload", p));

    set_traffic(p, 16, 16, 0, 0, 0);
    auto_ack[p] = 1'b0;
    fab_run[p] = 1'b1;
    wait_new_flits(p, 12, 2000);
    send_ack_nak(p, KIND_ACK, 5, OUTCOME_FREE);
    send_ack_nak(p, KIND_ACK, 5, OUTCOME_WINDOW);
    flit = 0;
    anchor_flit(p, flit, s);
    // flit N is chosen in s-5, so a NAK registered in s-4 sees next_tx = N+1
    inject_timed(p, KIND_NAK, flit + 1, OUTCOME_WINDOW, s - 6);
    inject_timed(p, KIND_NAK, flit + 6, OUTCOME_WINDOW, s - 5);
    wait_injections(p);
    wait_new_flits(p, flit + 4, 1000);
    expect_at(p, $sformatf("flit %0d", flit + 1), new_sof[p][(flit + 1) % 1024], s, "s", 8);
    expect_replays(p, flit + 1, 0);
    expect_replays(p, flit + 6, 0);
    check_status_ack(p, 6);
    check_read(port_address(p, REG_DROPS), {16'd0, 16'd6}, '1, 1'b0, $sformatf("port %0d DROPS after stale and future messages", p));
  endtask

  // One TLP of 400 DW from the start of a flit N, with the fabric pausing inside it twice
  // for 300 cycles: first with 29 DWs of flit N+1 in the ring (three beats written), then
  // with 58 DWs of flit N+2 (seven beats written). The port streams NOP flits back to
  // back through each pause, and every NOP carries the number of the last flit sent, never
  // the one the packer gave the flit it is writing.
  task automatic pause_inside_tlp(input int p);
    int first;
    int nops_before;
    int holds [2];
    holds = '{88, 176};
    wait_payload_idle(p, 2000);
    first = next_seen[p];
    set_traffic(p, 4, 16, 0, 0, 0);
    forced_len[p] = 400;
    budget_dw[p] = 400;
    offered_dw[p] = 0;
    gap_check[p] = 1'b1;
    auto_ack[p] = 1'b1;
    fab_stop[p] = 1'b0;
    fab_run[p] = 1'b1;
    for (int i = 0; i < 2; i++) begin
      hold_at_dw[p] = holds[i];
      wait_new_flits(p, first + i + 1, 2000);
      wait_cycles(20);
      nops_before = nop_count[p];
      wait_cycles(300);
      if (next_seen[p] != first + i + 1)
        fail($sformatf("port %0d: flit %0d left while its TLP was paused", p, next_seen[p] - 1));
      if (nop_count[p] - nops_before < 300 / 8 - 1)
        fail($sformatf("port %0d: %0d NOP flits in 300 cycles of a pause inside a TLP", p, nop_count[p] - nops_before));
    end
    hold_at_dw[p] = -1;
    wait_new_flits(p, first + 7, 2000);
    wait_payload_idle(p, 2000);
    if (next_seen[p] != first + 7) fail($sformatf("port %0d: a 400 DW TLP took %0d flits", p, next_seen[p] - first));
    forced_len[p] = 0;
    budget_dw[p] = -1;
    gap_check[p] = 1'b0;
  endtask

  // NAK A one cycle before NAK B, with B registered one cycle before, on, and one cycle
  // after a flit boundary. On the boundary A is queued and starts, and B must be queued
  // behind it rather than taken straight from the input register.
  task automatic nak_behind_queued(input int p);
    int flit;
    int s;
    set_traffic(p, 16, 16, 0, 0, 0);
    ack_lag[p] = 8;
    auto_ack[p] = 1'b1;
    fab_stop[p] = 1'b0;
    fab_run[p] = 1'b1;
    flit = next_seen[p] + 10;
    for (int offset = -1; offset <= 1; offset++) begin
      anchor_flit(p, flit, s);
      inject(p, KIND_NAK, flit - 6, OUTCOME_QUEUED, s + offset);
      inject(p, KIND_NAK, flit - 5, OUTCOME_QUEUED, s + offset + 1);
      wait_injections(p);
      wait_new_flits(p, flit + 3, 1000);
      expect_at(p, $sformatf("flit %0d", flit), new_sof[p][flit % 1024], s, "s", 0);
      expect_at(p, $sformatf("replay of %0d after its NAK at %s", flit - 6, offset_text("s", offset)),
                replay_sof[p][(flit - 6) % 1024], s, "s", 8);
      expect_at(p, $sformatf("replay of %0d after its NAK at %s", flit - 5, offset_text("s", offset + 1)),
                replay_sof[p][(flit - 5) % 1024], s, "s", 16);
      expect_at(p, $sformatf("flit %0d", flit + 1), new_sof[p][(flit + 1) % 1024], s, "s", 24);
      flit += 12;
    end
  endtask

  // A beat with no TLP DW is taken and dropped, so outside a TLP a stream of them leaves the
  // packer with no TLP DW waiting, and the part-filled flit must close (Interfaces, Fabric
  // protocol). The bound runs from the cycle the last TLP DW is taken to the last beat of
  // its flit at the PHY: 5 edges into the packer (Ingress credit loop), 2 in its
  // accumulator, 8 ring writes, one flit time for the NOP flit leaving at the boundary,
  // 4 edges from the read grant to the pins (Pipeline and NAK latency) and 8 beats, 35
  // cycles. Three TLPs of 54 DW fill three flits, and the two ahead may each still hold
  // the port a flit time, 51 cycles in all. The bound is nearly twice that, and the
  // stretch of empty beats 20 times the bound.
  localparam int EMPTY_BOUND = 96;
  localparam int EMPTY_STRETCH = 2000;

  task automatic empty_beat_round(input int p, input int count, input int length);
    int budget;
    int taken;
    int latency;

    // TLPs with random gaps, then empty beats
    set_traffic(p, length, length, 0, 0, 20);
    budget_dw[p] = count * length;
    empty_pct[p] = 100;
    fab_stop[p] = 1'b0;
    fab_run[p] = 1'b1;

    // last TLP DW taken
    budget = 1000;
    while ((budget_dw[p] != 0 || tlp_left[p] != 0 || beat_expect_count[p] != 0) && budget > 0)
      step($sformatf("port %0d to take %0d TLPs of %0d DW", p, count, length), budget);
    taken = cyc;

    // every TLP DW at the PHY within the bound
    while (expect_count[p] != 0 && cyc - taken < EMPTY_BOUND) @(negedge clk_link);
    latency = cyc - taken;
    if (expect_count[p] != 0)
      fail($sformatf("port %0d: %0d of %0d TLP DWs not at the PHY %0d cycles after the last was taken, among empty beats",
                     p, expect_count[p], count * length, latency));
    else
      $display("port %0d: %0d x %0d DW of TLPs at the PHY %0d cycles after the last was taken, among empty beats",
               p, count, length, latency);

    // rest of the stretch
    wait_cycles(EMPTY_STRETCH - latency);
  endtask

  // Each port runs two rounds, so that its second TLPs follow empty beats. Across the table
  // the flit that closes holds 1 to 58 DW, some ending in beat 7 and some on a whole beat,
  // and one round fills its flit exactly.
  task automatic empty_beats(input int p, input int first_count, input int first_length,
                             input int second_count, input int second_length);
    gap_check[p] = 1'b1;
    empty_beat_round(p, first_count, first_length);
    empty_beat_round(p, second_count, second_length);
    fab_run[p] = 1'b0;
    empty_pct[p] = 0;
    gap_check[p] = 1'b0;
  endtask

  // every port side by side
  task automatic empty_beats_all();
    fork
      empty_beats(0, 1, 5, 1, 57);
      empty_beats(1, 1, 12, 2, 28);
      empty_beats(2, 1, 54, 3, 16);
      empty_beats(3, 2, 12, 1, 40);
      empty_beats(4, 2, 54, 2, 5);
      empty_beats(5, 3, 5, 1, 59);
      empty_beats(6, 3, 39, 3, 20);
      empty_beats(7, 3, 54, 2, 33);
    join
  endtask

  task automatic test_counterexample();
    watchdog_cycles = 30000;
    for (int p = 0; p < PORTS; p++) set_traffic(p, 4, 48, 10, 0, 0);
    power_up();
    configure_ports('1);
    case (case_name)
      "": fork
        ack_overtakes_nak(0);
        dead_head_wait(1);
        dead_head_before_live_nak(2);
        nak_at_first_send(3);
        push_on_dead_pop(4);
        ack_during_replay(5, -1, 9);
        same_bank_replays(6);
        outside_window(7);
      join
      "pause_inside_tlp": pause_inside_tlp(0);
      "nak_behind_queued": nak_behind_queued(0);
      "ack_overtakes_nak": ack_overtakes_nak(0);
      "dead_head_wait": dead_head_wait(0);
      "dead_head_before_live_nak": dead_head_before_live_nak(0);
      "nak_at_first_send": nak_at_first_send(0);
      "push_on_dead_pop": push_on_dead_pop(0);
      "ack_during_replay": ack_during_replay(0, -1, 9);
      "free_on_last_read": ack_during_replay(0, 8, 8);
      "same_bank_replays": same_bank_replays(0);
      "outside_window": outside_window(0);
      "empty_beats": empty_beats_all();
      default: fail($sformatf("no counterexample named \"%s\"", case_name));
    endcase
    drain('1, 4000);
    for (int p = 0; p < PORTS; p++) check_port_registers(p);

    // review cases on port 0, after the others
    if (case_name == "") begin
      pause_inside_tlp(0);
      nak_behind_queued(0);
      drain('1, 4000);
      check_port_registers(0);

      // TLPs followed by empty beats, every port
      empty_beats_all();
      drain('1, 4000);
      for (int p = 0; p < PORTS; p++) check_port_registers(p);
    end
    report_ports();
  endtask

  // ------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    seed_streams(seed);
    crc_build_table();
    crc_self_check();
    for (int p = 0; p < PORTS; p++) init_port(p);
    $display("test %s, seed %0d, clk_link %0.3f ns, STARTS_PER_BEAT %0d", test_name, seed, period_ns, S);

    case (test_name)
      "workload": test_workload();
      "nak": test_nak();
      "link_reset": test_link_reset();
      "apb_reset": test_apb_reset();
      "acknak": test_acknak();
      "stress": test_stress();
      "apb_map": test_apb_map();
      "wrap": test_wrap();
      "cex": test_counterexample();
      default: fail($sformatf("unknown test \"%s\"", test_name));
    endcase
    wait_cycles(8);
    finish_run();
  end

endmodule
