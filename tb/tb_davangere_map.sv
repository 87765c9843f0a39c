// Davangere-MAP top-level testbench

`timescale 1ns/1ps

module tb_davangere_map;

  // Ports of the design
  logic        clk_otn;
  logic        rst_otn_n;
  logic        otn_frame;
  logic        otn_grant;
  logic [95:0] otn_data;
  logic [1:0]  otn_lane;
  logic        otn_valid;
  wire  [3:0]  clk_rx;
  logic [3:0]  rst_rx_n;
  wire  [19:0] rx_data [4];
  wire  [3:0]  rx_los;
  logic        clk_cfg;
  logic        rst_cfg_n;
  logic        cfg_req;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic        test_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  davangere_map dut (
    .clk_otn   (clk_otn),
    .rst_otn_n (rst_otn_n),
    .otn_frame (otn_frame),
    .otn_grant (otn_grant),
    .otn_data  (otn_data),
    .otn_lane  (otn_lane),
    .otn_valid (otn_valid),
    .clk_rx0   (clk_rx[0]),
    .clk_rx1   (clk_rx[1]),
    .clk_rx2   (clk_rx[2]),
    .clk_rx3   (clk_rx[3]),
    .rst_rx0_n (rst_rx_n[0]),
    .rst_rx1_n (rst_rx_n[1]),
    .rst_rx2_n (rst_rx_n[2]),
    .rst_rx3_n (rst_rx_n[3]),
    .rx0_data  (rx_data[0]),
    .rx1_data  (rx_data[1]),
    .rx2_data  (rx_data[2]),
    .rx3_data  (rx_data[3]),
    .rx0_los   (rx_los[0]),
    .rx1_los   (rx_los[1]),
    .rx2_los   (rx_los[2]),
    .rx3_los   (rx_los[3]),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .cfg_ack   (cfg_ack),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out));

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS = 16'h0001;
  localparam logic [15:0] ADDR_RESET_STATE = 16'h0002;
  localparam logic [15:0] ADDR_ALARM = 16'h0003;
  localparam int REG_DEPTH = 'h00;
  localparam int REG_SLOTS = 'h01;
  localparam int REG_CM_NOMINAL = 'h02;
  localparam int REG_HF_LENGTH = 'h03;
  localparam int REG_RX_STATUS = 'h10;
  localparam int REG_RX_ERRORS = 'h11;
  localparam int REG_RX_FIFO = 'h12;
  localparam int REG_OTN_STATUS = 'h20;
  localparam int REG_OTN_LATENCY = 'h21;
  localparam int REG_OTN_EVENTS = 'h22;
  localparam int REG_OTN_RESIDUE = 'h23;
  localparam logic [31:0] ID_VALUE = 32'h4D41_5034;

  // Defaults of the specification
  localparam int DEPTH_DEFAULT = 100;
  localparam int SLOTS_DEFAULT = 1281;
  localparam int CM_NOMINAL_DEFAULT = 1269;
  localparam int HF_LENGTH_DEFAULT = 32768;
  localparam real RESET_MIN_NS = 200.0;
  localparam int STATUS_TIMEOUT = 64;

  localparam int BLOCK_RING = 65536;
  localparam longint NEVER = 64'h0FFF_FFFF_FFFF_FFFF;
  localparam int FRAME_RING = 512;

  // Blocks dropped while clk_otn is stopped, enough to set the top bit of a 16-bit count
  localparam int DROP_TARGET = 32768 + 64;

  // Run control
  string test_name;
  int unsigned seed;
  real otn_period;
  real rx_period_nominal;
  real cfg_period;
  bit setup_done;
  int error_count;
  int errors_printed;
  int failure_kinds [string];
  longint unsigned random_state;
  longint unsigned lane_random_state [4];
  bit trace_frames;
  int fifo_entries;

  // Clocks
  real rx_ppm [4];
  real rx_phase [4];
  bit  rx_clock_run [4];
  bit  otn_clock_run;
  longint otn_cycle;
  longint cfg_cycle;
  longint rx_cycles [4];
  real rx_rise_time [4];
  longint rx_rises [4];

  // Reset pins and the windows in which outputs are not judged
  longint otn_reset_fall_cycle;
  longint otn_reset_rise_cycle;
  real otn_reset_rise_time;
  real rx_reset_rise_time [4];
  real cfg_reset_fall_time;
  real cfg_reset_rise_time;
  bit otn_checks_on;
  int prepulse_tag;
  bit cfg_checks_on;

  // Receive sources: CPRI-like 8b/10b traffic per lane
  localparam int MODE_IDLE = 0;
  localparam int MODE_CPRI = 1;

  int          traffic_mode [4];
  int          bit_offset [4];
  logic [63:0] line_bits [4];
  int          line_count [4];
  logic        line_rd [4];
  logic        reference_rd [4];
  int          hf_words [4];
  int          hf_words_next [4];
  int          hf_position [4];
  int          block_word [4];
  logic [79:0] block_symbols [4];
  longint      block_index [4];
  logic        block_hf_start [4];
  logic        block_k285 [4];
  real         k285_quiet_until [4];
  real         hyperframe_at [4];
  real         hyperframe_made_at [4];
  longint      hyperframe_made_cycle [4];
  longint      k285_sent [4];
  int          skip_k285 [4];
  int          corrupt_k285 [4];
  int          inject_violation [4];
  int          inject_disparity [4];
  int          control_rate;
  longint      violations_sent [4];
  longint      disparity_sent [4];
  longint      hyperframes_sent [4];
  logic        los_request [4];

  logic [64:0] expected_block [4][BLOCK_RING];
  logic [79:0] expected_symbols [4][BLOCK_RING];
  real         expected_time [4][BLOCK_RING];
  logic        expected_hf_start [4][BLOCK_RING];
  logic        expected_k285 [4][BLOCK_RING];
  logic        expected_cpri [4][BLOCK_RING];
  longint      block_lookup [longint unsigned];

  localparam logic [9:0] VIOLATION_PATTERNS [3] = '{10'b0000000000, 10'b1111111111, 10'b1111110000};

  // Configuration model: register copies and the values the lanes apply
  int cfg_depth [4];
  int cfg_slots [4];
  int cfg_cm_nominal [4];
  int cfg_hf_length [4];
  logic [15:0] alarm_expected;

  // History of the otn bundle each lane may hold: from when it may apply, from when it must, and its value
  real    bundle_time [4][$];
  real    bundle_sure [4][$];
  longint bundle_value [4][$];

  // Last write of each lane's bundles, by its taking edge
  real rx_config_time [4];
  real otn_config_time [4];

  // Value applied at a pulse; ambiguous when a different value arrived in the last 250 ns
  localparam real CONFIG_SETTLE_NS = 110.0;

  // Send rule of the bundles at the nominal clocks: quiet time before a write, and reach after its taking edge
  localparam real CONFIG_QUIET_NS = 100.0;
  localparam real CONFIG_RX_REACH_NS = 18.2;
  localparam real CONFIG_OTN_REACH_NS = 14.6;

  // Half the time precision, so that an edge that falls on a bound within rounding counts as at the bound
  localparam real ROUNDING_NS = 0.0005;

  // Send rule trials: HF_LENGTH writes per lane and their spacing in clk_cfg cycles, one cycle more each trial,
  // and DEPTH writes over all lanes
  localparam int RULE_RX_TRIALS = 8;
  localparam int RULE_RX_SPACING = 40;
  localparam int RULE_OTN_TRIALS = 12;

  // Allow each reset event in the watchdog more than it takes, which is about 3.3 us for a receive reset and
  // about four and three frames for clk_otn and clk_cfg resets
  localparam real RX_RESET_EVENT_NS = 5000.0;
  localparam real OTN_RESET_EVENT_FRAMES = 5.5;
  localparam real CFG_RESET_EVENT_FRAMES = 4.5;

  // Bounds from a lane event to its ALARM bit, and the clk_otn edges from the last clk_rx edge to the rise of clk_rx
  // lost. The early end counts three synchronizer stages and 32 cycles, the late end one more edge for a metastable
  // first stage and one for the flag's register.
  localparam real LOCK_ALARM_NS = 61.0;
  localparam real LOST_ALARM_NS = 62.0;
  localparam int LOST_FLAG_EARLY_EDGES = 35;
  localparam int LOST_FLAG_LATE_EDGES = 37;

  // Phase steps of the reset pins over a clk_cfg period in the lane alarm sweep
  localparam int ALARM_RESET_STEPS = 10;

  // ODU4 multiplexer side: frame pulses and grants
  bit  odu_run;
  int  odu_offsets [5];
  int  odu_period;
  bit  odu_hold_grants;
  int  odu_hold_frames;
  bit  odu_holding;
  int  odu_frame_length;
  int  odu_grants;
  int  odu_grant_start;
  int  odu_cycle_in_frame;
  int  odu_grant_in_frame;
  int  odu_next_length [$];
  int  odu_next_grants [$];
  int  odu_next_start [$];
  bit  odu_next_dense [$];
  bit  odu_dense;
  real otn_negedge_time;
  real otn_rise_time;
  longint frame_count;
  event frame_pulse_event;

  // Per grant: what must come out eight cycles later
  bit     ring_grant [16];
  int     ring_lane [16];
  int     ring_slot [16];
  longint ring_frame [16];
  longint ring_cycle [16];
  bit     ring_pulse [16];

  // Per frame bookkeeping
  longint frame_pulse_cycle [FRAME_RING];
  longint frame_rx_cycles [4][FRAME_RING];
  longint frame_blocks_sent [4][FRAME_RING];
  int     frame_slots_cfg [4][FRAME_RING];
  int     frame_depth_cfg [4][FRAME_RING];
  int     frame_cm_nominal_cfg [4][FRAME_RING];
  bit     frame_cfg_ambiguous [4][FRAME_RING];
  int     frame_slots_got [4][FRAME_RING];
  bit     frame_after_otn_reset [FRAME_RING];
  int     frame_cm [4][FRAME_RING];
  int     frame_residue [4][FRAME_RING];
  bit     frame_count_seen [4][FRAME_RING];
  int     frame_data_words [4][FRAME_RING];
  int     frame_replacements [4][FRAME_RING];
  int     frame_clients [4][FRAME_RING];
  bit     frame_synced [4][FRAME_RING];
  bit     frame_disturbed_bench [4][FRAME_RING];
  longint frame_content_register [4][FRAME_RING];
  bit     frame_content_read [4][FRAME_RING];
  longint frame_content_bench [4][FRAME_RING];
  bit     frame_content_bench_valid [4][FRAME_RING];
  real    frame_latency_min [4][FRAME_RING];
  real    frame_latency_max [4][FRAME_RING];
  real    frame_latency_sum [4][FRAME_RING];

  // Whether a lane's FIFO was full in a frame, as the run that stops the grants knows it
  localparam int FULL_NONE = 0;
  localparam int FULL_SURE = 1;
  localparam int FULL_MAYBE = 2;
  int     frame_full [4][FRAME_RING];
  int     full_marking [4];

  // Blocks that the bench may have sent beyond the refill level when a lane delivers its restart block, with the
  // 13-cycle slot period of the frames that check it. The slot that ends REFILL finds at most 2 blocks above the
  // level, because the lane's data slot before it, which found less, lies at most two slot periods earlier. Up to
  // 2 more sit in the receive front and the FIFO synchronizer, and up to 4 more arrive while the restart block
  // passes the read pipeline and, when the gearbox still held part of a replacement block, waits for the next data
  // word. A restart in the first data word of a frame may follow a count slot and a stuff slot, so it is allowed 2
  // blocks more.
  localparam int RESTART_SPARE = 8;

  // Expected slot mismatch events per lane, as the lanes must count them
  longint mismatch_expected [4];
  bit     mismatch_compare [4];

  // Demapper: count words, Cm data words, 65-bit stream, blocks
  bit          demap_synced [4];
  longint      demap_sync_after_cycle [4];
  longint      demap_frame [4];
  int          demap_cm [4];
  logic [511:0] stream_bits [4];
  int          stream_count [4];
  bit          stream_aligned [4];
  longint      stream_appended [4];
  longint      stream_consumed [4];
  int          data_remainders_seen [4][65];

  // Block sequence checking
  longint seq_next [4];
  bit     seq_in_refill [4];
  int     disturb_state [4];
  longint disturb_first_expected [4];
  longint disturb_max_gap [4];
  bit     underrun_allowed [4];
  longint restart_index [4];
  longint restart_position [4];
  bit     restart_valid [4];
  int     demap_slot [4];
  longint demap_word_frame [4];
  longint restart_held [4];
  int     restart_slot [4];
  longint restart_frame [4];
  longint restart_replaced [4];
  longint count_clients [4];
  longint count_replacements [4];
  longint count_lost [4];
  longint count_repeated [4];
  longint count_unknown [4];
  longint count_own_loss [4];
  longint count_restarts [4];
  longint count_count_words [4];
  longint count_stuff_words [4];
  longint count_data_words [4];
  longint count_law_checks [4];
  longint count_law_forms [4][4];
  longint count_residue_checks [4];
  longint error_symbols_delivered;
  longint close_pulse_checks;
  int     frames_since_sync [4];
  bit     sync_first_pulse [4];
  int     first_pulse_alignments [4];
  longint disturb_latest_first [4];
  bit     restart_at_depth [4];
  bit     restart_unmarked [4];
  real    drop_allowed_until [4];
  longint count_dropped [4];
  longint dropped_at_restart [4];
  longint released_block [4];

  // Register port: host driver and protocol monitor
  bit cfg_busy;
  bit cfg_access_write;
  bit cfg_ack_previous;
  bit cfg_request_low_seen;
  longint cfg_accesses;
  real cfg_rise_time;
  real cfg_request_time;

  // Common sequences
  int run_depth;
  int run_slots;
  int run_cm_nominal;
  int run_hf;

  // Read each lane's stored content once per frame while the run lasts
  bit content_reader_on;
  bit content_reader_status;

  // Watchdog and the end of a run
  real watchdog_ns;

  // Reference tables and run records
  logic        decode_valid [2][1024];
  logic [8:0]  decode_symbol [2][1024];
  logic        decode_end_rd [2][1024];
  localparam logic [64:0] REPLACEMENT = 65'h1_8D9D_ADBD_CDDD_ED7D;
  longint rx_dropped_base [4];
  bit     rx_dropped_known [4];
  int covered_pointer [4][32];
  int covered_otn_pointer [32];
  longint fifo_restart [4];

  // Model vectors
  logic [30:0]   vector_line_code [268];
  logic [12:0]   vector_line_decode [2048];
  logic [235:0]  vector_blocks [64];
  logic [141:0]  vector_count_words [64];
  logic [1311:0] vector_slot_patterns [12];
  logic [115:0]  vector_cm_control [64];
  logic [115:0]  vector_cm_window [64];

  // Bench procedures, as class methods so that the simulator compiles each once
  class tb;
    `include "tb_line_code.svh"
    `include "tb_block_code.svh"
    `include "tb_bench.svh"
    `include "tb_vectors.svh"
    `include "tb_tests.svh"
    `include "tb_alarms.svh"
    `include "tb_mapper_checks.svh"
    `include "tb_control_checks.svh"
    `include "tb_recovery.svh"
  endclass

  initial begin : otn_clock
    real next_edge;
    clk_otn = 1'b0;
    wait (setup_done);
    next_edge = $realtime;
    forever begin
      if (!otn_clock_run) begin
        clk_otn = 1'b0;
        wait (otn_clock_run);
        next_edge = $realtime;
      end
      next_edge = next_edge + otn_period / 2.0;
      #(next_edge - $realtime);
      clk_otn = ~clk_otn;
    end
  end

  initial begin : cfg_clock
    clk_cfg = 1'b0;
    wait (setup_done);
    #(cfg_period * 0.37);
    forever begin
      #(cfg_period / 2.0);
      clk_cfg = ~clk_cfg;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    logic clock;
    assign clk_rx[lane] = clock;
    always @(posedge clock) begin
      rx_rise_time[lane] = $realtime;
      rx_rises[lane] = rx_rises[lane] + 1;
    end
    initial begin
      real next_edge;
      clock = 1'b0;
      wait (setup_done);
      next_edge = $realtime + rx_phase[lane];
      forever begin
        if (!rx_clock_run[lane]) begin
          clock = 1'b0;
          wait (rx_clock_run[lane]);
          next_edge = $realtime;
        end
        next_edge = next_edge + rx_period_nominal / (1.0 + rx_ppm[lane] * 1.0e-6) / 2.0;
        #(next_edge - $realtime);
        clock = ~clock;
      end
    end
  end

  always @(posedge clk_otn) begin
    otn_rise_time = $realtime;
  end

  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_rise_time = $realtime;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_source
    logic [19:0] data;
    logic los;
    assign rx_data[lane] = data;
    assign rx_los[lane] = los;
    initial begin
      data = 20'd0;
      los = 1'b0;
    end
    always @(negedge clk_rx[lane]) begin
      data <= tb::line_word(lane);
      los <= los_request[lane];
    end
  end

  always @(negedge clk_otn) begin
    logic frame;
    logic grant;
    int index;
    otn_cycle = otn_cycle + 1;
    otn_negedge_time = $realtime;

    // Judge this cycle's output against the grant of eight cycles before
    index = int'(otn_cycle % 16);
    tb::check_output(index);
    ring_grant[index] = 1'b0;
    ring_pulse[index] = 1'b0;

    // Drive the next inputs and book what they must produce
    tb::drive_odu(frame, grant);
    otn_frame <= frame;
    otn_grant <= grant;
    index = int'((otn_cycle + 8) % 16);
    ring_grant[index] = grant;
    ring_pulse[index] = frame;
    ring_cycle[index] = otn_cycle;
    ring_frame[index] = frame_count;
    ring_lane[index] = odu_grant_in_frame % 4;
    ring_slot[index] = odu_grant_in_frame / 4;
    if (grant) begin
      frame_slots_got[odu_grant_in_frame % 4][tb::fr(frame_count)]++;
      odu_grant_in_frame++;
    end
    if (frame) begin
      -> frame_pulse_event;
    end
  end

  always @(posedge clk_cfg) begin
    #(cfg_period * 0.3);
    if (cfg_checks_on) begin
      if (cfg_ack === 1'b1) begin
        if (cfg_ack_previous) begin
          tb::fail("cfg_ack high for more than one cycle");
        end
        if (cfg_req !== 1'b1) begin
          tb::fail("cfg_ack without a request");
        end
        if (!cfg_request_low_seen) begin
          tb::fail("cfg_ack for a request that was not seen low since the last acknowledge");
        end
        if (cfg_access_write && cfg_rdata !== 32'd0) begin
          tb::fail($sformatf("cfg_rdata %h on a write acknowledge", cfg_rdata));
        end
        if ($realtime > cfg_reset_fall_time + 3.0 * cfg_period && $realtime < cfg_reset_rise_time + 1.5 * cfg_period) begin
          tb::fail("cfg_ack while clk_cfg logic is in reset");
        end
        cfg_request_low_seen = 1'b0;
      end else if (cfg_rdata !== 32'd0) begin
        tb::fail($sformatf("cfg_rdata %h outside an acknowledge", cfg_rdata));
      end
      if (cfg_req !== 1'b1 || !rst_cfg_n) begin
        cfg_request_low_seen = 1'b1;
      end
      cfg_ack_previous = (cfg_ack === 1'b1);
    end
  end

  initial begin : watchdog
    wait (setup_done);
    while ($realtime < watchdog_ns) begin
      #(1000.0);
    end
    $display("ERROR watchdog: run %s still going at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Start
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    odu_offsets = '{0, 3, 6, 9, -1};
    odu_period = 13;
    odu_hold_grants = 1'b0;
    odu_hold_frames = 0;
    odu_holding = 1'b0;
    trace_frames = $test$plusargs("trace_frames");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", otn_period)) begin
      otn_period = 0.916;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(tb::random32());
    rx_period_nominal = 1000.0 / 491.52;
    cfg_period = 10.0;
    watchdog_ns = 400000.0;
    error_count = 0;
    errors_printed = 0;
    control_rate = 24;
    otn_cycle = 0;
    cfg_cycle = 0;
    otn_clock_run = 1'b1;
    fifo_entries = 8;
    alarm_expected = 16'h0000;
    error_symbols_delivered = 0;
    close_pulse_checks = 0;

    // Ports at rest, every reset asserted
    rst_otn_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_rx_n = 4'b0000;
    otn_frame = 1'b0;
    otn_grant = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 16'h0000;
    cfg_wdata = 32'h0000_0000;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 10'd0;
    otn_checks_on = 1'b0;
    cfg_checks_on = 1'b0;
    prepulse_tag = 0;
    cfg_busy = 1'b0;
    cfg_ack_previous = 1'b0;
    cfg_request_low_seen = 1'b1;
    cfg_access_write = 1'b0;
    cfg_accesses = 0;
    otn_reset_fall_cycle = 0;
    otn_reset_rise_cycle = NEVER;
    otn_reset_rise_time = 0.0;
    cfg_rise_time = 0.0;
    cfg_request_time = 0.0;
    cfg_reset_fall_time = 0.0;
    cfg_reset_rise_time = 1.0e18;
    frame_count = 0;
    odu_run = 1'b1;
    odu_cycle_in_frame = 0;
    odu_grant_in_frame = 0;
    odu_dense = 1'b0;
    otn_negedge_time = 0.0;
    otn_rise_time = 0.0;
    content_reader_on = 1'b0;
    content_reader_status = 1'b0;
    for (int i = 0; i < 16; i++) begin
      ring_grant[i] = 1'b0;
      ring_pulse[i] = 1'b0;
      ring_lane[i] = 0;
      ring_slot[i] = 0;
      ring_frame[i] = 0;
      ring_cycle[i] = 0;
    end
    for (int f = 0; f < FRAME_RING; f++) begin
      frame_pulse_cycle[f] = 0;
      frame_after_otn_reset[f] = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        frame_synced[lane][f] = 1'b0;
        frame_count_seen[lane][f] = 1'b0;
        frame_replacements[lane][f] = 0;
        frame_clients[lane][f] = 0;
        frame_data_words[lane][f] = 0;
        frame_cfg_ambiguous[lane][f] = 1'b0;
        frame_slots_got[lane][f] = 0;
        frame_content_read[lane][f] = 1'b0;
        frame_content_bench_valid[lane][f] = 1'b0;
        frame_disturbed_bench[lane][f] = 1'b0;
        frame_full[lane][f] = FULL_NONE;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      rx_ppm[lane] = 0.0;
      rx_phase[lane] = tb::random_real(0.0, rx_period_nominal);
      rx_clock_run[lane] = 1'b1;
      rx_cycles[lane] = 0;
      rx_rise_time[lane] = 0.0;
      rx_rises[lane] = 0;
      los_request[lane] = 1'b0;
      traffic_mode[lane] = MODE_CPRI;
      bit_offset[lane] = tb::random_range(0, 19);
      lane_random_state[lane] = random_state ^ (64'(lane + 1) * 64'h9E37_79B9_7F4A_7C15);
      line_bits[lane] = 64'(tb::random32()) & ((64'd1 << bit_offset[lane]) - 64'd1);
      line_count[lane] = bit_offset[lane];
      line_rd[lane] = 1'b0;
      reference_rd[lane] = 1'b0;
      hf_words[lane] = 64;
      hf_words_next[lane] = 64;
      hf_position[lane] = 0;
      block_word[lane] = 0;
      block_symbols[lane] = '0;
      block_index[lane] = 0;
      block_hf_start[lane] = 1'b0;
      block_k285[lane] = 1'b0;
      k285_quiet_until[lane] = 1.0e18;
      hyperframe_at[lane] = 1.0e18;
      hyperframe_made_at[lane] = 0.0;
      hyperframe_made_cycle[lane] = 0;
      k285_sent[lane] = 0;
      rx_reset_rise_time[lane] = 0.0;
      rx_config_time[lane] = 0.0;
      otn_config_time[lane] = 0.0;
      skip_k285[lane] = 0;
      corrupt_k285[lane] = 0;
      inject_violation[lane] = 0;
      inject_disparity[lane] = 0;
      violations_sent[lane] = 0;
      disparity_sent[lane] = 0;
      hyperframes_sent[lane] = 0;
      cfg_depth[lane] = DEPTH_DEFAULT;
      cfg_slots[lane] = SLOTS_DEFAULT;
      cfg_cm_nominal[lane] = CM_NOMINAL_DEFAULT;
      cfg_hf_length[lane] = HF_LENGTH_DEFAULT;
      demap_synced[lane] = 1'b0;
      demap_sync_after_cycle[lane] = NEVER;
      demap_frame[lane] = -1;
      demap_cm[lane] = 0;
      stream_bits[lane] = '0;
      stream_count[lane] = 0;
      stream_aligned[lane] = 1'b0;
      stream_appended[lane] = 0;
      stream_consumed[lane] = 0;
      for (int r = 0; r < 65; r++) begin
        data_remainders_seen[lane][r] = 0;
      end
      seq_next[lane] = -1;
      seq_in_refill[lane] = 1'b0;
      disturb_state[lane] = 0;
      disturb_first_expected[lane] = -1;
      disturb_max_gap[lane] = 0;
      disturb_latest_first[lane] = -1;
      restart_at_depth[lane] = 1'b0;
      restart_unmarked[lane] = 1'b0;
      drop_allowed_until[lane] = -1.0;
      count_dropped[lane] = 0;
      dropped_at_restart[lane] = 0;
      frames_since_sync[lane] = 0;
      sync_first_pulse[lane] = 1'b0;
      first_pulse_alignments[lane] = 0;
      underrun_allowed[lane] = 1'b0;
      restart_index[lane] = 0;
      restart_position[lane] = 0;
      restart_valid[lane] = 1'b0;
      demap_slot[lane] = 0;
      demap_word_frame[lane] = 0;
      restart_held[lane] = 0;
      restart_slot[lane] = 0;
      restart_frame[lane] = -1;
      restart_replaced[lane] = 0;
      count_clients[lane] = 0;
      count_replacements[lane] = 0;
      count_lost[lane] = 0;
      count_repeated[lane] = 0;
      count_unknown[lane] = 0;
      count_own_loss[lane] = 0;
      count_restarts[lane] = 0;
      count_count_words[lane] = 0;
      count_stuff_words[lane] = 0;
      count_data_words[lane] = 0;
      count_law_checks[lane] = 0;
      count_law_forms[lane] = '{0, 0, 0, 0};
      count_residue_checks[lane] = 0;
      mismatch_expected[lane] = 0;
      full_marking[lane] = FULL_NONE;
      mismatch_compare[lane] = 1'b0;
      bundle_time[lane].delete();
      bundle_sure[lane].delete();
      bundle_value[lane].delete();
    end
    run_depth = 64;
    run_slots = 160;
    run_cm_nominal = 158;
    run_hf = 64;
    tb::odu_nominal(run_slots);

    $display("run %s, seed %0d, clk_otn %0.4f ns, clk_rx %0.4f ns, clk_cfg %0.1f ns", test_name, seed, otn_period,
             rx_period_nominal, cfg_period);
    tb::self_check_tables();
    setup_done = 1'b1;
    fork
      tb::content_reader();
    join_none
    tb::run_test();
  end

endmodule
