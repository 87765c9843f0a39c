// Runs of the testbench

  // Self-checks of the bench's own code tables
  static task automatic self_check_tables();
    int faults;
    logic rd;
    logic [79:0] symbols;
    logic [79:0] decoded;
    build_decode_tables(faults);
    if (faults != 0) begin
      fail($sformatf("8b/10b tables: %0d faults in the bench's own tables", faults));
    end

    // Check codes given by the specification
    if (encode_8b10b(1'b1, 8'hBC, 1'b0, rd) != 10'b0101111100 || rd != 1'b1) begin
      fail("8b/10b: K28.5 at RD- is not 0101111100 (j..a)");
    end
    if (encode_8b10b(1'b1, 8'hBC, 1'b1, rd) != ~10'b0101111100 || rd != 1'b0) begin
      fail("8b/10b: K28.5 at RD+ is not the complement");
    end
    if (encode_8b10b(1'b0, 8'hB5, 1'b0, rd) != 10'b0101010101 || rd != 1'b0) begin
      fail("8b/10b: D21.5 is not 1010101010");
    end

    // Eight error symbols make the replacement block
    for (int i = 0; i < 8; i++) begin
      symbols[10 * i +: 10] = 10'h200;
    end
    if (transcode(symbols) != REPLACEMENT) begin
      fail($sformatf("transcoder: eight errors give %h, not the replacement block", transcode(symbols)));
    end
    if (!untranscode(REPLACEMENT, decoded) || decoded != symbols) begin
      fail("transcoder: the replacement block does not decode to eight errors");
    end

    // Round trips over random symbol mixes
    for (int trial = 0; trial < 2000; trial++) begin
      for (int i = 0; i < 8; i++) begin
        case (random32() % 4)
          0: symbols[10 * i +: 10] = {2'b01, control_symbol(random_range(0, 11))};
          1: symbols[10 * i +: 10] = (random32() % 3 == 0) ? 10'h200 : {2'b00, 8'(random32())};
          default: symbols[10 * i +: 10] = {2'b00, 8'(random32())};
        endcase
      end
      if (!untranscode(transcode(symbols), decoded) || decoded != normal_symbols(symbols)) begin
        fail($sformatf("transcoder round trip of %h gives %h", symbols, decoded));
      end
    end
    check_vectors();
  endtask

  // Register read-back with what the bench knows of each register

  static task automatic check_all_registers(input string when);
    logic [31:0] data;
    longint frame;
    int position;
    cfg_expect(ADDR_ID, ID_VALUE, when);
    cfg_read(ADDR_PARAMS, data);
    if (int'(data) != fifo_entries) begin
      fail($sformatf("%s: PARAMS reads %h, earlier %0d", when, data, fifo_entries));
    end
    cfg_expect(ADDR_RESET_STATE, 32'd0, when);
    cfg_expect(ADDR_ALARM, 32'(alarm_expected), when);
    for (int lane = 0; lane < 4; lane++) begin
      cfg_expect(lane_address(lane, REG_DEPTH), 32'(cfg_depth[lane]), when);
      cfg_expect(lane_address(lane, REG_SLOTS), 32'(cfg_slots[lane]), when);
      cfg_expect(lane_address(lane, REG_CM_NOMINAL), 32'(cfg_cm_nominal[lane]), when);
      cfg_expect(lane_address(lane, REG_HF_LENGTH), 32'(cfg_hf_length[lane]), when);

      // Receive status: locked at the bench's bit offset
      cfg_read(lane_address(lane, REG_RX_STATUS), data);
      if (data[1:0] != 2'd2 || data[2] || int'(data[7:3]) != bit_offset[lane] || data[31:24] != 0) begin
        fail($sformatf("%s: lane %0d RX_STATUS %h, expected LOCK, no LOS, offset %0d", when, lane, data, bit_offset[lane]));
      end
      cfg_read(lane_address(lane, REG_RX_ERRORS), data);
      cfg_read(lane_address(lane, REG_RX_FIFO), data);
      if (rx_dropped_known[lane] && longint'(data[15:0]) != rx_dropped_base[lane]) begin
        fail($sformatf("%s: lane %0d RX_FIFO dropped blocks %0d, before %0d", when, lane, data[15:0], rx_dropped_base[lane]));
      end

      // Lane status on clk_otn
      frame = frame_count;
      position = odu_cycle_in_frame;
      cfg_read(lane_address(lane, REG_OTN_STATUS), data);
      if (data[14] || data[15] || int'(data[23:16]) != effective_depth(cfg_depth[lane]) || data[31:24] != 0) begin
        fail($sformatf("%s: lane %0d OTN_STATUS %h, expected RUN, clock present, depth %0d", when, lane, data,
                       effective_depth(cfg_depth[lane])));
      end
      if (frame == frame_count && position > 80 && frame_count_seen[lane][fr(frame)] &&
          int'(data[13:0]) != frame_cm[lane][fr(frame)]) begin
        fail($sformatf("%s: lane %0d OTN_STATUS Cm %0d, count word says %0d", when, lane, data[13:0], frame_cm[lane][fr(frame)]));
      end
      frame = frame_count;
      cfg_read(lane_address(lane, REG_OTN_LATENCY), data);
      if (frame == frame_count && frame_synced[lane][fr(frame - 1)] && int'(data[29:16]) != frame_slots_got[lane][fr(frame - 1)]) begin
        fail($sformatf("%s: lane %0d OTN_LATENCY slots %0d, the lane got %0d", when, lane, data[29:16],
                       frame_slots_got[lane][fr(frame - 1)]));
      end
      if (data[31:30] != 0) begin
        fail($sformatf("%s: lane %0d OTN_LATENCY unused bits %h", when, lane, data));
      end
      cfg_read(lane_address(lane, REG_OTN_EVENTS), data);
      if (data[15:8] != 0) begin
        fail($sformatf("%s: lane %0d OTN_EVENTS shows %0d parity errors", when, lane, data[15:8]));
      end
      frame = frame_count;
      position = odu_cycle_in_frame;
      cfg_read(lane_address(lane, REG_OTN_RESIDUE), data);
      if (frame == frame_count && position > 80 && frame_count_seen[lane][fr(frame)] &&
          int'(data[9:0]) != frame_residue[lane][fr(frame)]) begin
        fail($sformatf("%s: lane %0d OTN_RESIDUE R %0d, count word says %0d", when, lane, data[9:0], frame_residue[lane][fr(frame)]));
      end
      if (data[15:10] != 0 || data[31:24] != 0) begin
        fail($sformatf("%s: lane %0d OTN_RESIDUE unused bits %h", when, lane, data));
      end
    end
  endtask

  static task automatic note_dropped();
    logic [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      cfg_read(lane_address(lane, REG_RX_FIFO), data);
      rx_dropped_base[lane] = longint'(data[15:0]);
      rx_dropped_known[lane] = 1'b1;
    end
  endtask

  // Tell whether S at a pulse falls under the content bound: 0 when it does, 1 while the content settles, 2 when the
  // step or P - 1 bound may have set the Cm before it, 3 when S was not read. The bound needs six clean lane frames
  // with one configuration before the pulse, and clean output frames up to the pulse show them.
  static function automatic int content_settled(input int lane, input longint pulse);
    longint f;
    int slots;
    int cm_last;
    int nominal;
    longint target;
    if (!frame_content_read[lane][fr(pulse)]) begin
      return 3;
    end
    if (!frames_clean(lane, pulse - 6, pulse)) begin
      return 1;
    end
    for (f = pulse - 6; f < pulse; f++) begin
      if (frame_depth_cfg[lane][fr(f)] != frame_depth_cfg[lane][fr(pulse)] ||
          frame_slots_cfg[lane][fr(f)] != frame_slots_cfg[lane][fr(pulse)] || frame_measured(lane, f) != 0) begin
        return 1;
      end
    end
    if (!frame_count_seen[lane][fr(pulse - 1)] || !frame_count_seen[lane][fr(pulse - 2)]) begin
      return 1;
    end

    // Leave out a Cm one step from the last or from the nominal count, or at P - 1 where the bench's estimate of
    // the target reaches past it
    slots = frame_slots_cfg[lane][fr(pulse)];
    cm_last = frame_cm[lane][fr(pulse - 2)];
    nominal = frame_cm_nominal_cfg[lane][fr(pulse - 2)];
    if (frame_cm[lane][fr(pulse - 1)] >= cm_last + 64 || frame_cm[lane][fr(pulse - 1)] <= cm_last - 64 ||
        frame_cm[lane][fr(pulse - 1)] >= nominal + 64 || frame_cm[lane][fr(pulse - 1)] <= nominal - 64) begin
      return 2;
    end
    if (frame_cm[lane][fr(pulse - 1)] == slots - 1) begin
      if (!frame_content_read[lane][fr(pulse - 2)]) begin
        return 2;
      end
      target = cm_target(frame_content_register[lane][fr(pulse - 2)], arrivals_between(lane, pulse - 6, pulse - 2) + 40,
                         cm_last, frame_depth_cfg[lane][fr(pulse)]);
      if (target > longint'(slots - 1)) begin
        return 2;
      end
    end
    return 0;
  endfunction

  // Hold the stored content within the specification's bound of 65 bits at every settled pulse
  static function automatic void content_check(input int lane, input longint first, input longint last, input string run,
                                               output int taken);
    int depth_bits;
    longint deviation;
    longint largest;
    int state;
    int tally [4];
    largest = 0;
    tally = '{0, 0, 0, 0};
    for (longint f = first; f <= last; f++) begin
      state = content_settled(lane, f);
      tally[state] = tally[state] + 1;
      if (state == 0) begin
        depth_bits = 65 * effective_depth(frame_depth_cfg[lane][fr(f)]);
        deviation = frame_content_register[lane][fr(f)] - depth_bits;
        if ((deviation < 0 ? -deviation : deviation) > (largest < 0 ? -largest : largest)) begin
          largest = deviation;
        end
        if (deviation < -65 || deviation > 65) begin
          fail($sformatf("lane %0d frame %0d stored content %0d bits, %0d from the depth, outside -65..+65", lane, f,
                         frame_content_register[lane][fr(f)], deviation));
        end
      end
    end
    note($sformatf("lane %0d content bound checked at %0d pulses of %0d, %0d settling, %0d after a bounded Cm, %0d not read",
                   lane, tally[0], int'(last - first + 1), tally[1], tally[2], tally[3]));
    $display("FIGURE %s_lane%0d_content_largest_deviation_bits %0d", run, lane, largest);
    $display("FIGURE %s_lane%0d_content_pulses_checked %0d", run, lane, tally[0]);
    taken = tally[0];
  endfunction

  // Disturbance tasks

  // Blocks a disturbance of this length may lose, with the buffer and FIFO content on top
  static function automatic longint loss_bound(input int lane, input real duration_ns);
    int depth;

    // Take the deepest depth of the last frames, because the content follows a depth change over a few frames
    depth = effective_depth(run_depth);
    for (longint f = frame_count - 8; f <= frame_count; f++) begin
      if (f >= 0 && effective_depth(frame_depth_cfg[lane][fr(f)]) > depth) begin
        depth = effective_depth(frame_depth_cfg[lane][fr(f)]);
      end
    end
    return longint'(duration_ns / (4.0 * rx_period_nominal)) + longint'(depth) + longint'(fifo_entries) + 24;
  endfunction

  // After a relock the first block delivered is the one that starts the confirming hyperframe. Follow the lock
  // states over the hyperframe starts sent from the disturbance on: a K28.5 in HUNT starts VERIFY, and the next
  // hyperframe start confirms lock with its K28.5 or returns to HUNT without it. K28.5 is held back from the start
  // of the disturbance, so the first one sent after it starts VERIFY.
  static function automatic longint relock_block(input int lane, input longint from_index);
    bit verify;
    verify = 1'b0;
    for (longint index = from_index; index < block_index[lane]; index++) begin
      if (expected_hf_start[lane][index % BLOCK_RING]) begin
        if (verify && expected_k285[lane][index % BLOCK_RING]) begin
          return index;
        end
        verify = !verify && expected_k285[lane][index % BLOCK_RING];
      end
    end
    return -1;
  endfunction

  static task automatic expect_relock(input int lane, input longint from_index, input real started);
    longint first;
    first = -1;
    while (first < 0) begin
      #(rx_period_nominal);
      first = relock_block(lane, from_index);
    end
    disturb_end(lane, first, loss_bound(lane, $realtime - started));
  endtask

  // Wait for a lane to relock after a receive reset; if it does not, tell which HF_LENGTH the lane holds
  static task automatic wait_relock(input int lane, input string when);
    logic [31:0] data;
    logic [31:0] reset_state;
    real start;
    start = $realtime;
    while (disturb_state[lane] != 0 && $realtime - start < 6000.0) begin
      #(20.0);
    end
    if (disturb_state[lane] == 0) begin
      return;
    end
    cfg_read(lane_address(lane, REG_RX_STATUS), data);
    cfg_read(ADDR_RESET_STATE, reset_state);
    fail($sformatf("%s: lane %0d delivers nothing 6 us after its reset, RX_STATUS %h, RESET_STATE %h", when, lane, data,
                   reset_state));

    // A loss of signal forces HUNT, which takes the lane's HF_LENGTH at once
    disturb_end(lane, -1, NEVER);
    los_request[lane] = 1'b1;
    #(100.0);
    k285_quiet_until[lane] = $realtime + 100.0;
    los_request[lane] = 1'b0;
    relock_wait(lane, start);
    if (disturb_state[lane] == 0) begin
      fail($sformatf("%s: lane %0d locks after a loss of signal, so it held HF_LENGTH %0d and took the bundle sent after its reset only after VERIFY had started",
                     when, lane, cfg_hf_length[lane]));
      return;
    end
    cfg_write_register(lane_address(lane, REG_HF_LENGTH), 32'(cfg_hf_length[lane]));
    los_request[lane] = 1'b1;
    #(100.0);
    k285_quiet_until[lane] = $realtime + 100.0;
    los_request[lane] = 1'b0;
    relock_wait(lane, start);
    if (disturb_state[lane] == 0) begin
      fail($sformatf("%s: lane %0d locks only once HF_LENGTH is written again, so the bundle sent after its reset was lost", when, lane));
    end else begin
      fail($sformatf("%s: lane %0d does not lock even after HF_LENGTH is written again", when, lane));
      disturb_state[lane] = 0;
    end
  endtask

  static task automatic relock_wait(input int lane, input real started);
    real start;
    start = $realtime;
    while ($realtime - start < 3000.0 && disturb_state[lane] != 0) begin
      #(20.0);
    end
  endtask

  // Wait until a lane delivers client blocks again
  static task automatic wait_restart(input int lane, input real limit_ns);
    real start;
    start = $realtime;
    while (disturb_state[lane] != 0 && $realtime - start < limit_ns) begin
      #(20.0);
    end
    if (disturb_state[lane] != 0) begin
      fail($sformatf("lane %0d does not deliver client blocks again within %0.0f ns", lane, limit_ns));
      disturb_state[lane] = 0;
    end
  endtask

  static task automatic rx_reset_pulse(input int lane, input real length_ns, input real quiet_ns, input bit early_comma);
    real started;
    longint mark;
    disturb_begin(lane);
    started = $realtime;

    // Hold K28.5 back from the fall, because the first comma search after release takes words sampled in reset
    k285_quiet_until[lane] = 1.0e18;
    mark = block_index[lane] + 1;
    set_rx_reset(lane, 1'b0);
    #(length_ns);

    // Start a hyperframe at the next block boundary when asked, so that its K28.5 reaches the lane before the
    // register file can send the configuration again
    if (early_comma) begin
      hf_position[lane] = hf_words[lane] - (4 - block_word[lane]);
      k285_quiet_until[lane] = $realtime;
      set_rx_reset(lane, 1'b1);
      return;
    end
    k285_quiet_until[lane] = $realtime + quiet_ns;
    set_rx_reset(lane, 1'b1);
    fork
      expect_relock(lane, mark, started);
    join_none
  endtask

  // After a receive reset the lane's own HF_LENGTH is the default until the register file sends the programmed
  // one. A K28.5 found before that starts VERIFY with the default length, so the lane cannot confirm lock within
  // the short hyperframes. A loss of signal then makes it hunt again with the length that has arrived meanwhile.
  static task automatic relock_after_default_length(input int lane, input real started);
    logic [31:0] data;
    longint mark;
    #(1000.0);
    cfg_read(lane_address(lane, REG_RX_STATUS), data);
    if (data[1:0] != 2'd1 || int'(data[7:3]) != bit_offset[lane]) begin
      fail($sformatf("lane %0d RX_STATUS %h 1 us after a K28.5 that came before the configuration sent after its reset: expected VERIFY with the default hyperframe length at offset %0d",
                     lane, data, bit_offset[lane]));
    end
    k285_quiet_until[lane] = 1.0e18;
    mark = block_index[lane] + 1;
    los_request[lane] = 1'b1;
    #(100.0);
    k285_quiet_until[lane] = $realtime + 100.0;
    los_request[lane] = 1'b0;
    fork
      expect_relock(lane, mark, started);
    join_none
  endtask

  // Runs
  static task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "ppm": test_ppm();
      "reset_each": test_reset_each();
      "reset_all": test_reset_all();
      "outage": test_outage();
      "errors": test_errors();
      "registers": test_registers();
      "min_depth": test_min_depth();
      "slots": test_slots();
      "calendar": test_calendar();
      "stopped_clock": test_stopped_clock();
      "otn_release": test_otn_release();
      "config_timing": test_config_timing();
      "rx_reset_comma": test_rx_reset_comma();
      "otn_reset_start": test_otn_reset_start();
      "close_pulse": test_close_pulse();
      "grant_stop": test_grant_stop();
      "refill_level": test_refill_level();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run(0);
      end
    endcase
  endtask

  // Sustained traffic, throughput, content and latency figures
  static task automatic test_workload();
    longint window_start;
    longint window_end;
    int frames;
    real blocks_per_frame;
    real lowest;
    real figure;
    longint clients;
    longint rx;
    longint content_min;
    longint content_max;
    real content_sum;
    longint bench_min;
    longint bench_max;
    longint settled_min;
    longint settled_max;
    real bench_sum;
    int bench_frames;
    int read_frames;
    real latency_min;
    real latency_max;
    real latency_sum;
    real spread;
    int taken;
    logic [31:0] events_before [4];
    logic [31:0] fifo_before [4];
    logic [31:0] status_before [4];
    logic [31:0] errors_before [4];
    longint sent_before [4];
    longint hyperframes_before [4];
    logic [31:0] data;
    int remainders;
    int depth_bits;
    watchdog_ns = 250000.0;
    bring_up();
    content_reader_on = 1'b1;
    content_reader_status = 1'b1;
    wait_steady(3, 40);
    wait_frames(4);
    note("lanes steady; window opens at the next pulse");

    // Counters at the window start
    for (int lane = 0; lane < 4; lane++) begin
      cfg_read(lane_address(lane, REG_OTN_EVENTS), events_before[lane]);
      cfg_read(lane_address(lane, REG_RX_FIFO), fifo_before[lane]);
      sent_before[lane] = block_index[lane];
      cfg_read(lane_address(lane, REG_RX_STATUS), status_before[lane]);
      cfg_read(lane_address(lane, REG_RX_ERRORS), errors_before[lane]);
      hyperframes_before[lane] = hyperframes_sent[lane];
    end
    @(frame_pulse_event);
    window_start = frame_count;
    blocks_per_frame = real'(odu_frame_length) * otn_period / (4.0 * rx_period_nominal);
    frames = int'(16000.0 / blocks_per_frame) + 2;
    note($sformatf("window of %0d frames from frame %0d, %0.1f blocks per frame", frames, window_start, blocks_per_frame));
    for (int i = 0; i < frames; i++) begin
      @(frame_pulse_event);
      if (i % 10 == 9) begin
        note($sformatf("window frame %0d of %0d", i + 1, frames));
      end
    end
    window_end = frame_count;
    wait_otn_cycles(40);

    // Throughput per lane over the window
    lowest = 1.0e9;
    depth_bits = 65 * effective_depth(run_depth);
    for (int lane = 0; lane < 4; lane++) begin
      clients = 0;
      content_min = 1 << 30;
      content_max = -(1 << 30);
      content_sum = 0.0;
      bench_min = 1 << 30;
      bench_max = -(1 << 30);
      settled_min = 1 << 30;
      settled_max = -(1 << 30);
      bench_sum = 0.0;
      bench_frames = 0;
      read_frames = 0;
      latency_min = 1.0e9;
      latency_max = -1.0e9;
      latency_sum = 0.0;
      spread = 0.0;
      for (longint f = window_start; f < window_end; f++) begin
        clients += frame_clients[lane][fr(f)];
        if (frame_replacements[lane][fr(f)] != 0) begin
          fail($sformatf("lane %0d: %0d replacement blocks in window frame %0d", lane, frame_replacements[lane][fr(f)], f));
        end
        if (frame_latency_max[lane][fr(f)] - frame_latency_min[lane][fr(f)] > spread) begin
          spread = frame_latency_max[lane][fr(f)] - frame_latency_min[lane][fr(f)];
        end
        if (frame_latency_min[lane][fr(f)] < latency_min) begin
          latency_min = frame_latency_min[lane][fr(f)];
        end
        if (frame_latency_max[lane][fr(f)] > latency_max) begin
          latency_max = frame_latency_max[lane][fr(f)];
        end
        latency_sum += frame_latency_sum[lane][fr(f)];
      end
      for (longint f = window_start; f <= window_end; f++) begin
        if (frame_content_read[lane][fr(f)]) begin
          read_frames++;
          content_sum += real'(frame_content_register[lane][fr(f)]);
          if (frame_content_register[lane][fr(f)] < content_min) begin
            content_min = frame_content_register[lane][fr(f)];
          end
          if (frame_content_register[lane][fr(f)] > content_max) begin
            content_max = frame_content_register[lane][fr(f)];
          end
        end
        if (frame_content_bench_valid[lane][fr(f)]) begin
          bench_frames++;
          bench_sum += real'(frame_content_bench[lane][fr(f)]);
          if (frame_content_bench[lane][fr(f)] < bench_min) begin
            bench_min = frame_content_bench[lane][fr(f)];
          end
          if (frame_content_bench[lane][fr(f)] > bench_max) begin
            bench_max = frame_content_bench[lane][fr(f)];
          end
          if (content_settled(lane, f) == 0) begin
            settled_min = frame_content_bench[lane][fr(f)] < settled_min ? frame_content_bench[lane][fr(f)] : settled_min;
            settled_max = frame_content_bench[lane][fr(f)] > settled_max ? frame_content_bench[lane][fr(f)] : settled_max;
          end
        end
      end
      rx = frame_rx_cycles[lane][fr(window_end)] - frame_rx_cycles[lane][fr(window_start)];
      figure = 1000.0 * real'(clients) / real'(rx);
      if (figure < lowest) begin
        lowest = figure;
      end
      if (clients < 16000) begin
        fail($sformatf("lane %0d window holds %0d blocks, fewer than 16000", lane, clients));
      end
      if (read_frames < (window_end - window_start) - 2 || bench_frames < (window_end - window_start) - 2) begin
        fail($sformatf("lane %0d content taken at %0d register and %0d bench pulses of %0d", lane, read_frames, bench_frames,
                       window_end - window_start + 1));
      end
      // Allow the bound's 130 bits at settled pulses, up to 65 for the bench's count in whole blocks, and 16 more
      if (settled_max - settled_min > 130 + 65 + 16) begin
        fail($sformatf("lane %0d bench count of the content swings %0d..%0d bits at settled pulses", lane, settled_min,
                       settled_max));
      end
      remainders = 0;
      for (int r = 0; r < 65; r++) begin
        remainders += (data_remainders_seen[lane][r] != 0) ? 1 : 0;
      end
      $display("FIGURE lane%0d_blocks_per_kcycle %0.3f", lane, figure);
      $display("FIGURE lane%0d_window_blocks %0d", lane, clients);
      $display("FIGURE lane%0d_content_register_bits %0.1f", lane, content_sum / real'(read_frames > 0 ? read_frames : 1));
      $display("FIGURE lane%0d_content_register_min_bits %0d", lane, content_min);
      $display("FIGURE lane%0d_content_register_max_bits %0d", lane, content_max);
      $display("FIGURE lane%0d_content_bench_bits %0.1f", lane, bench_sum / real'(bench_frames > 0 ? bench_frames : 1));
      $display("FIGURE lane%0d_content_bench_min_bits %0d", lane, bench_min);
      $display("FIGURE lane%0d_content_bench_max_bits %0d", lane, bench_max);
      $display("FIGURE lane%0d_latency_mean_ns %0.2f", lane, latency_sum / real'(clients > 0 ? clients : 1));
      $display("FIGURE lane%0d_latency_min_ns %0.2f", lane, latency_min);
      $display("FIGURE lane%0d_latency_max_ns %0.2f", lane, latency_max);
      $display("FIGURE lane%0d_latency_spread_ns %0.2f", lane, spread);
      $display("FIGURE lane%0d_latency_spread_blocks %0.2f", lane, spread / (4.0 * rx_period_nominal));
      content_check(lane, window_start, window_end, "workload", taken);
      if (taken < window_end - window_start - 2) begin
        fail($sformatf("lane %0d content bound checked at only %0d pulses of the window", lane, taken));
      end
      $display("lane %0d: %0d of 65 gearbox remainders seen", lane, remainders);
    end
    $display("FIGURE lane_blocks_per_kcycle %0.3f", lowest);
    $display("FIGURE depth_bits %0d", depth_bits);

    // Counters over the window
    for (int lane = 0; lane < 4; lane++) begin
      cfg_read(lane_address(lane, REG_OTN_EVENTS), data);
      if (data[7:0] != events_before[lane][7:0] || data[15:8] != 0 || data[23:16] != events_before[lane][23:16] ||
          data[31:24] != events_before[lane][31:24]) begin
        fail($sformatf("lane %0d OTN_EVENTS %h at the window end, %h at its start", lane, data, events_before[lane]));
      end
      cfg_read(lane_address(lane, REG_RX_FIFO), data);
      if (data[15:0] != 0 || data[15:0] != fifo_before[lane][15:0]) begin
        fail($sformatf("lane %0d RX_FIFO dropped blocks %0d", lane, data[15:0]));
      end
      if ((longint'(data[31:16]) - longint'(fifo_before[lane][31:16]) - (block_index[lane] - sent_before[lane]) + 65536 + 8) % 65536 > 16) begin
        fail($sformatf("lane %0d RX_FIFO written count moved %0d, the bench sent %0d", lane,
                       (longint'(data[31:16]) - longint'(fifo_before[lane][31:16]) + 65536) % 65536, block_index[lane] - sent_before[lane]));
      end
      cfg_read(lane_address(lane, REG_RX_STATUS), data);
      if (data[15:8] != status_before[lane][15:8]) begin
        fail($sformatf("lane %0d lost lock in the window (lock losses %0d to %0d)", lane, status_before[lane][15:8], data[15:8]));
      end
      if ((longint'(data[23:16]) - longint'(status_before[lane][23:16]) - (hyperframes_sent[lane] - hyperframes_before[lane]) + 256 + 2) % 256 > 4) begin
        fail($sformatf("lane %0d hyperframe counter moved %0d, the bench sent %0d", lane,
                       (longint'(data[23:16]) - longint'(status_before[lane][23:16]) + 256) % 256,
                       hyperframes_sent[lane] - hyperframes_before[lane]));
      end
      cfg_read(lane_address(lane, REG_RX_ERRORS), data);
      if (data != errors_before[lane]) begin
        fail($sformatf("lane %0d RX_ERRORS %h at the window end, %h at its start, with clean traffic", lane, data, errors_before[lane]));
      end
    end
    check_all_registers("after the window");
    $display("FIGURE lost_blocks %0d", count_lost[0] + count_lost[1] + count_lost[2] + count_lost[3]);
    $display("FIGURE repeated_blocks %0d", count_repeated[0] + count_repeated[1] + count_repeated[2] + count_repeated[3]);
    $display("FIGURE cycles %0d", otn_cycle);
    finish_run(16000);
  endtask

  // Clock offsets and a slow sweep
  static task automatic test_ppm();
    int depth_bits;
    longint first_frame;
    int remainders;
    watchdog_ns = 200000.0;
    rx_ppm[0] = 100.0;
    rx_ppm[1] = -100.0;
    rx_ppm[2] = -100.0;
    rx_ppm[3] = 100.0;
    bring_up();
    content_reader_on = 1'b1;
    content_reader_status = 1'b1;

    // Sweep lanes 2 and 3 across the offset range while the run lasts
    fork
      begin
        for (int step = 0; step <= 400; step++) begin
          rx_ppm[2] = -100.0 + 0.5 * real'(step);
          rx_ppm[3] = 100.0 - 0.5 * real'(step);
          #(200.0);
        end
      end
    join_none
    wait_steady(3, 40);
    wait_frames(3);
    first_frame = frame_count;
    note("sweeping lanes 2 and 3 from -100 to +100 ppm and back, lanes 0 and 1 at +100 and -100 ppm");
    wait_frames(42);
    wait_otn_cycles(40);
    depth_bits = 65 * effective_depth(run_depth);
    for (int lane = 0; lane < 4; lane++) begin
      int taken;
      content_check(lane, first_frame, frame_count, "ppm", taken);
      remainders = 0;
      for (int r = 0; r < 65; r++) begin
        remainders += (data_remainders_seen[lane][r] != 0) ? 1 : 0;
      end
      note($sformatf("lane %0d at %0.1f ppm: content taken at %0d pulses, %0d of 65 gearbox remainders", lane, rx_ppm[lane],
                     taken, remainders));
      if (remainders != 65) begin
        fail($sformatf("lane %0d passed %0d of the 65 gearbox remainders", lane, remainders));
      end
      if (taken < 38) begin
        fail($sformatf("lane %0d content read at only %0d pulses", lane, taken));
      end
      if (count_law_checks[lane] < 30) begin
        fail($sformatf("lane %0d Cm law checked in only %0d frames", lane, count_law_checks[lane]));
      end
    end
    long_frames();
    short_frames(500);
    finish_run(8000);
  endtask

  // Each reset alone, stepped over pointer values and handshake phases

  static task automatic reset_probe(input int domain, input int lane, input bit write, output logic [31:0] data,
                             output int cycles);
    bit aborted;
    logic [15:0] address;
    logic [31:0] value;
    case (domain)
      0: begin
        address = write ? lane_address(lane, REG_DEPTH) : lane_address(lane, REG_OTN_STATUS);
        value = 32'(cfg_depth[lane]);
      end
      1: begin
        address = write ? lane_address(lane, REG_HF_LENGTH) : lane_address(lane, REG_RX_STATUS);
        value = 32'(cfg_hf_length[lane]);
      end
      default: begin
        address = write ? lane_address(lane, REG_CM_NOMINAL) : lane_address(lane, REG_RX_FIFO);
        value = 32'(cfg_cm_nominal[lane]);
      end
    endcase
    cfg_access(write, address, value, data, cycles, aborted);
    if (write && !aborted) begin
      bundle_push(lane);
    end
  endtask

  // Judge a status read made around a domain reset: 0 while in reset, else a real value
  static function automatic void judge_probe(input int domain, input int lane, input logic [31:0] data, input string when);
    if (data === 32'hFFFF_FFFF) begin
      fail($sformatf("%s: status read of lane %0d timed out (0xFFFFFFFF) although its clock runs", when, lane));
    end else if (data !== 32'd0) begin
      if (domain == 0 && (int'(data[23:16]) != effective_depth(cfg_depth[lane]) && int'(data[23:16]) != DEPTH_DEFAULT)) begin
        fail($sformatf("%s: lane %0d OTN_STATUS %h has no plausible depth", when, lane, data));
      end
      if (domain == 1 && (data[2] || (data[1:0] == 2'd2 && int'(data[7:3]) != bit_offset[lane]) || data[31:24] != 0)) begin
        fail($sformatf("%s: lane %0d RX_STATUS %h is not a plausible value", when, lane, data));
      end
    end
  endfunction

  static task automatic test_reset_each();
    string domains;
    int events;
    logic [31:0] data;
    logic [31:0] first_data;
    int cycles;
    int first_cycles;
    int entries2;
    real handshake_offset;
    real reset_start;
    real phase;
    int target;
    int lane;
    int domain;
    longint restart_mark;
    bit probe_write;
    bit early_comma;
    int covered;
    int rx_events;
    int otn_events;
    int cfg_events;
    real frame_ns;
    watchdog_ns = 100000.0;
    if (!$value$plusargs("domain=%s", domains)) begin
      domains = "all";
    end
    run_depth = 24;
    bring_up();
    wait_steady(2, 40);
    note_dropped();
    check_all_registers("before the resets");
    entries2 = 2 * fifo_entries;
    for (int i = 0; i < 32; i++) begin
      covered_otn_pointer[i] = 0;
      for (int l = 0; l < 4; l++) begin
        covered_pointer[l][i] = 0;
      end
    end
    for (int l = 0; l < 4; l++) begin
      fifo_restart[l] = restart_index[l];
    end
    rx_events = (domains == "all" || domains == "rx") ? entries2 + 4 : 0;
    otn_events = (domains == "all" || domains == "otn_cfg") ? entries2 : 0;
    cfg_events = (domains == "all" || domains == "otn_cfg") ? 12 : 0;
    events = 0;

    // Give the watchdog the planned events, whose number follows the FIFO depth
    frame_ns = real'(odu_frame_length) * otn_period;
    watchdog_ns = $realtime + 20000.0 + real'(rx_events) * RX_RESET_EVENT_NS +
                  real'(otn_events) * OTN_RESET_EVENT_FRAMES * frame_ns + real'(cfg_events) * CFG_RESET_EVENT_FRAMES * frame_ns;
    note($sformatf("%0d receive, %0d clk_otn and %0d clk_cfg resets planned, watchdog at %0.0f ns", rx_events, otn_events,
                   cfg_events, watchdog_ns));

    // clk_rx resets, one lane at a time, stepped through the write pointer values
    for (int k = 0; k < rx_events; k++) begin
      lane = (k < entries2) ? 0 : k - entries2;
      target = (k < entries2) ? k : random_range(0, entries2 - 1);
      handshake_offset = -60.0 + real'((k * 37) % 180);
      phase = real'((k * 7) % 23) * 0.35;
      probe_write = (k % 2 == 1);

      // Send K28.5 at once after the release in the last reset of each lane
      early_comma = (k >= entries2);

      // Place the reset where the lane has written the target count since its FIFO restarted
      restart_mark = fifo_restart[lane] + 2 * entries2 + target;
      while (block_index[lane] < restart_mark + 1) begin
        #(rx_period_nominal);
      end
      while ((block_index[lane] - 1 - fifo_restart[lane]) % entries2 != target) begin
        #(rx_period_nominal);
      end
      #(phase);
      reset_start = $realtime + (handshake_offset > 0.0 ? handshake_offset : 0.0);
      covered_pointer[lane][target]++;
      fork
        begin
          if (handshake_offset < 0.0) begin
            #(-handshake_offset);
          end
          reset_probe(1, lane, probe_write, data, cycles);
          if (!probe_write) begin
            judge_probe(1, lane, data, $sformatf("rx reset %0d probe", k));
          end
        end
        begin
          if (handshake_offset > 0.0) begin
            #(handshake_offset);
          end
          rx_reset_pulse(lane, RESET_MIN_NS, 200.0, early_comma);
        end
      join

      // Access in the first cycle after the reset ends
      reset_probe(1, lane, 1'b0, first_data, first_cycles);
      judge_probe(1, lane, first_data, $sformatf("rx reset %0d first access", k));
      if (early_comma) begin
        relock_after_default_length(lane, reset_start);
      end
      wait_relock(lane, $sformatf("rx reset %0d", k));
      fifo_restart[lane] = restart_index[lane];
      check_all_registers($sformatf("after rx reset %0d of lane %0d", k, lane));
      events++;
      note($sformatf("rx reset %0d on lane %0d at write pointer %0d, probe %0d ns %s", k, lane, target,
                     int'(handshake_offset), probe_write ? "write" : "read"));
    end

    // clk_otn resets inside the first part of a frame, stepped through lane 0's pointer values
    for (int k = 0; k < otn_events; k++) begin
      target = k;
      handshake_offset = -60.0 + real'((k * 41) % 180);
      phase = real'((k * 5) % 17) * 0.23;
      probe_write = (k % 2 == 0);
      @(frame_pulse_event);
      #(120.0);
      while ((block_index[0] - 1 - fifo_restart[0]) % entries2 != target) begin
        #(rx_period_nominal);
      end
      #(phase);
      covered_otn_pointer[target]++;
      for (int l = 0; l < 4; l++) begin
        disturb_begin(l);
      end
      fork
        begin
          if (handshake_offset < 0.0) begin
            #(-handshake_offset);
          end
          reset_probe(0, k % 4, probe_write, data, cycles);
          if (!probe_write) begin
            judge_probe(0, k % 4, data, $sformatf("otn reset %0d probe", k));
          end
        end
        begin
          if (handshake_offset > 0.0) begin
            #(handshake_offset);
          end
          set_otn_reset(1'b0);
          #(RESET_MIN_NS);
          set_otn_reset(1'b1);
          for (int l = 0; l < 4; l++) begin
            demap_sync_after_cycle[l] = otn_cycle + 20;
            disturb_end(l, -1, NEVER);
            restart_at_depth[l] = 1'b1;
          end
        end
      join
      reset_probe(0, k % 4, 1'b0, first_data, first_cycles);
      judge_probe(0, k % 4, first_data, $sformatf("otn reset %0d first access", k));
      for (int l = 0; l < 4; l++) begin
        wait_restart(l, 8000.0);
        fifo_restart[l] = restart_index[l];
      end
      wait_frames(1);
      check_all_registers($sformatf("after otn reset %0d", k));
      events++;
      note($sformatf("otn reset %0d at lane 0 pointer %0d, probe %0d ns %s", k, target, int'(handshake_offset),
                     probe_write ? "write" : "read"));
    end

    // clk_cfg resets just after a pulse, so the configuration is written again before the next one
    for (int k = 0; k < cfg_events; k++) begin
      handshake_offset = -40.0 + real'((k * 17) % 120);
      probe_write = (k % 2 == 1);
      @(frame_pulse_event);
      #(40.0 + real'(k) * 3.1);
      fork
        begin
          if (handshake_offset < 0.0) begin
            #(-handshake_offset);
          end
          reset_probe(2, k % 4, probe_write, data, cycles);
        end
        begin
          if (handshake_offset > 0.0) begin
            #(handshake_offset);
          end
          set_cfg_reset(1'b0);
          #(RESET_MIN_NS);
          set_cfg_reset(1'b1);
        end
      join

      // First-cycle access, defaults, then the configuration again
      cfg_expect(ADDR_ID, ID_VALUE, $sformatf("first access after cfg reset %0d", k));
      for (int l = 0; l < 4; l++) begin
        cfg_expect(lane_address(l, REG_SLOTS), 32'(SLOTS_DEFAULT), $sformatf("after cfg reset %0d", k));
        cfg_write_register(lane_address(l, REG_SLOTS), 32'(run_slots));
        cfg_expect(lane_address(l, REG_DEPTH), 32'(DEPTH_DEFAULT), $sformatf("after cfg reset %0d", k));
        cfg_write_register(lane_address(l, REG_DEPTH), 32'(run_depth));
        cfg_expect(lane_address(l, REG_CM_NOMINAL), 32'(CM_NOMINAL_DEFAULT), $sformatf("after cfg reset %0d", k));
        cfg_write_register(lane_address(l, REG_CM_NOMINAL), 32'(run_cm_nominal));
      end
      for (int l = 0; l < 4; l++) begin
        cfg_expect(lane_address(l, REG_HF_LENGTH), 32'(HF_LENGTH_DEFAULT), $sformatf("after cfg reset %0d", k));
        cfg_write_register(lane_address(l, REG_HF_LENGTH), 32'(run_hf));
      end
      wait_frames(1);
      check_all_registers($sformatf("after cfg reset %0d", k));
      events++;
      note($sformatf("cfg reset %0d, probe %0d ns %s", k, int'(handshake_offset), probe_write ? "write" : "read"));
    end

    // Coverage of the pointer values
    covered = 0;
    for (int i = 0; i < entries2; i++) begin
      covered += (covered_pointer[0][i] != 0) ? 1 : 0;
    end
    if (rx_events > 0) begin
      note($sformatf("lane 0 rx resets covered %0d of %0d write pointer values", covered, entries2));
      if (covered != entries2) begin
        fail("rx resets missed write pointer values");
      end
    end
    covered = 0;
    for (int i = 0; i < entries2; i++) begin
      covered += (covered_otn_pointer[i] != 0) ? 1 : 0;
    end
    if (otn_events > 0) begin
      note($sformatf("otn resets covered %0d of %0d lane 0 pointer values", covered, entries2));
      if (covered != entries2) begin
        fail("otn resets missed pointer values");
      end
    end
    note($sformatf("%0d resets done", events));
    finish_run(1000);
  endtask

  // All resets together from random points in the traffic
  static task automatic test_reset_all();
    logic [31:0] data;
    longint mark [4];
    int alignments [4];
    real started;
    watchdog_ns = 500000.0;
    bring_up();
    wait_steady(2, 40);
    for (int k = 0; k < 3; k++) begin
      #(random_real(100.0, 2000.0));
      note($sformatf("all resets together, event %0d", k));
      started = $realtime;
      for (int l = 0; l < 4; l++) begin
        disturb_begin(l);
        k285_quiet_until[l] = 1.0e18;
        mark[l] = block_index[l] + 1;
        alignments[l] = first_pulse_alignments[l];
      end
      set_otn_reset(1'b0);
      set_cfg_reset(1'b0);
      for (int l = 0; l < 4; l++) begin
        set_rx_reset(l, 1'b0);
      end
      #(RESET_MIN_NS);
      for (int l = 0; l < 4; l++) begin
        set_rx_reset(l, 1'b1);
      end
      set_cfg_reset(1'b1);
      set_otn_reset(1'b1);

      // Demap from the first pulse, which starts each stream on a block boundary
      for (int l = 0; l < 4; l++) begin
        demap_sync_after_cycle[l] = otn_cycle + 10;
      end

      // Reset values, read in the first cycles after the resets end
      cfg_expect(ADDR_ID, ID_VALUE, "after all resets");
      cfg_expect(ADDR_RESET_STATE, 32'd0, "after all resets");
      cfg_expect(ADDR_ALARM, 32'd0, "after all resets");
      for (int l = 0; l < 4; l++) begin
        cfg_expect(lane_address(l, REG_DEPTH), 32'(DEPTH_DEFAULT), "after all resets");
        cfg_expect(lane_address(l, REG_SLOTS), 32'(SLOTS_DEFAULT), "after all resets");
        cfg_expect(lane_address(l, REG_CM_NOMINAL), 32'(CM_NOMINAL_DEFAULT), "after all resets");
        cfg_expect(lane_address(l, REG_HF_LENGTH), 32'(HF_LENGTH_DEFAULT), "after all resets");
        cfg_read(lane_address(l, REG_OTN_EVENTS), data);
        if (data[23:0] != 0) begin
          fail($sformatf("lane %0d OTN_EVENTS %h after all resets", l, data));
        end
        cfg_read(lane_address(l, REG_OTN_RESIDUE), data);
        if (data != 0) begin
          fail($sformatf("lane %0d OTN_RESIDUE %h after all resets", l, data));
        end
        cfg_read(lane_address(l, REG_RX_STATUS), data);
        if (data[1:0] == 2'd2 || data[15:8] != 0) begin
          fail($sformatf("lane %0d RX_STATUS %h after all resets: no lock and no lock losses expected yet", l, data));
        end
      end

      // Program just after a pulse, so that no bundle reaches a lane close to the next one
      @(frame_pulse_event);
      wait_otn_cycles(20);
      program_all();

      // Expect the first client block to start the hyperframe that confirms lock, because the lanes hunt again
      release_hyperframes(60.0);
      for (int l = 0; l < 4; l++) begin
        automatic int lane = l;
        fork
          expect_relock(lane, mark[lane], started);
        join_none
      end
      for (int l = 0; l < 4; l++) begin
        wait_restart(l, 10000.0);
      end
      for (int l = 0; l < 4; l++) begin
        if (first_pulse_alignments[l] == alignments[l]) begin
          fail($sformatf("lane %0d: the block boundary was not checked at the first pulse after reset %0d", l, k));
        end
      end
      wait_frames(2);
      note_dropped();
      check_all_registers($sformatf("after all resets %0d", k));
    end
    alarm_reset_sweep();
    wait_frames(3);
    finish_run(2000);
  endtask

  // A 10 us receive reset and a loss of signal in mid-frame
  static task automatic test_outage();
    logic [31:0] events_before [4];
    logic [31:0] data;
    real started;
    longint mark;
    int disturbed;
    watchdog_ns = 200000.0;
    bring_up();
    content_reader_on = 1'b1;
    wait_steady(3, 40);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), events_before[l]);
    end

    // Receive reset of lane 1 for 10 us, started in mid-frame
    @(frame_pulse_event);
    wait_otn_cycles(random_range(300, 1500));
    note("rst_rx1_n low for 10 us");
    rx_reset_pulse(1, 10000.0, 200.0, 1'b0);
    wait_restart(1, 8000.0);
    note("lane 1 delivers client blocks again");
    wait_frames(4);

    // Loss of signal on lane 2 for 3 us, in mid-frame
    @(frame_pulse_event);
    wait_otn_cycles(random_range(300, 1500));
    note("loss of signal on lane 2 for 3 us");
    disturb_begin(2);
    started = $realtime;
    k285_quiet_until[2] = 1.0e18;
    mark = block_index[2] + 1;
    los_request[2] = 1'b1;
    #(3000.0);
    k285_quiet_until[2] = $realtime + 200.0;
    los_request[2] = 1'b0;
    fork
      expect_relock(2, mark, started);
    join_none
    wait_restart(2, 8000.0);
    note("lane 2 delivers client blocks again");
    wait_frames(6);

    // Events: disturbed frames counted, no underrun
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), data);
      disturbed = int'(data[31:24] - events_before[l][31:24]);
      if (data[7:0] != events_before[l][7:0]) begin
        fail($sformatf("lane %0d counted %0d underruns over the outages", l, data[7:0] - events_before[l][7:0]));
      end
      if ((l == 1 && disturbed < 5) || (l == 2 && disturbed < 2) || ((l == 0 || l == 3) && disturbed != 0)) begin
        fail($sformatf("lane %0d counted %0d disturbed frames", l, disturbed));
      end
      note($sformatf("lane %0d: %0d disturbed frames", l, disturbed));
    end

    // The receive reset leaves ALARM as it was, and the loss of signal on lane 2 set its lane alarm
    alarm_expected = alarm_expected | lock_bit(2);
    cfg_expect(ADDR_ALARM, 32'(alarm_expected), "ALARM after the outages");
    cfg_write_register(ADDR_ALARM, 32'(lock_bit(2)));
    alarm_lock_events();
    alarm_double_loss(1);
    lost_clock_phases();
    finish_run(3000);
  endtask

  // Line errors, loss of signal, loss and regain of hyperframe lock
  static task automatic test_errors();
    logic [31:0] errors_before [4];
    logic [31:0] status_before [4];
    logic [31:0] data;
    longint violations_before [4];
    longint disparity_before [4];
    longint hyperframes_before [4];
    real started;
    longint mark;
    longint mark2;
    longint hyperframes_skipped;
    watchdog_ns = 200000.0;
    bring_up();
    wait_steady(2, 40);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_RX_ERRORS), errors_before[l]);
      cfg_read(lane_address(l, REG_RX_STATUS), status_before[l]);
      violations_before[l] = violations_sent[l];
      disparity_before[l] = disparity_sent[l];
      hyperframes_before[l] = hyperframes_sent[l];
    end

    // Code violations on lane 0, disparity errors on lane 1, both on lane 3
    note("code violations and disparity errors");
    inject_violation[0] = 7;
    inject_disparity[1] = 7;
    inject_violation[3] = 4;
    inject_disparity[3] = 4;
    while (inject_violation[0] + inject_disparity[1] + inject_violation[3] + inject_disparity[3] > 0) begin
      #(100.0);
    end
    corrupt_k285[0] = 1;
    wait_frames(2);
    for (int l = 0; l < 4; l++) begin
      longint expected_violations;
      longint expected_disparity;
      cfg_read(lane_address(l, REG_RX_ERRORS), data);
      expected_violations = violations_sent[l] - violations_before[l];
      expected_disparity = disparity_sent[l] - disparity_before[l];
      if ((longint'(data[15:0]) - longint'(errors_before[l][15:0]) + 65536) % 65536 != expected_violations ||
          (longint'(data[31:16]) - longint'(errors_before[l][31:16]) + 65536) % 65536 != expected_disparity) begin
        fail($sformatf("lane %0d RX_ERRORS moved by %0d violations and %0d disparity errors, the line carried %0d and %0d",
                       l, (longint'(data[15:0]) - longint'(errors_before[l][15:0]) + 65536) % 65536,
                       (longint'(data[31:16]) - longint'(errors_before[l][31:16]) + 65536) % 65536,
                       expected_violations, expected_disparity));
      end
      note($sformatf("lane %0d: %0d violations and %0d disparity errors sent", l, expected_violations, expected_disparity));
    end
    if (violations_sent[0] - violations_before[0] != 8 || disparity_sent[1] - disparity_before[1] != 7 ||
        violations_sent[3] - violations_before[3] != 4 || disparity_sent[3] - disparity_before[3] != 4) begin
      fail("bench: injected errors were not decoded as intended by the bench's own decoder");
    end

    // One and two missing K28.5 keep lock; the corrupted one on lane 0 too
    note("one, then two missing K28.5 on lane 3");
    skip_k285[3] = 1;
    #(hf_words[3] * rx_period_nominal * 3.0);
    skip_k285[3] = 2;
    #(hf_words[3] * rx_period_nominal * 4.0);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_RX_STATUS), data);
      if (data[15:8] != status_before[l][15:8] || data[1:0] != 2'd2) begin
        fail($sformatf("lane %0d RX_STATUS %h: lock must survive one or two mismatches", l, data));
      end
    end

    // Three missing K28.5 lose lock; the lane hunts, finds the next K28.5, misses the one after it in VERIFY,
    // hunts again and locks
    note("three missing K28.5 on lane 3, then one more after the first found in HUNT");
    disturb_begin(3);
    started = $realtime;
    mark = block_index[3] + 1;
    skip_k285[3] = 3;
    while (skip_k285[3] > 0) begin
      #(rx_period_nominal);
    end
    hyperframes_skipped = hyperframes_sent[3];
    while (hyperframes_sent[3] == hyperframes_skipped) begin
      #(rx_period_nominal);
    end
    skip_k285[3] = 1;
    fork
      expect_relock(3, mark, started);
    join_none

    // Loss of signal on lane 2
    note("loss of signal on lane 2 for 600 ns");
    disturb_begin(2);
    started = $realtime;
    k285_quiet_until[2] = 1.0e18;
    mark2 = block_index[2] + 1;
    los_request[2] = 1'b1;
    #(300.0);
    cfg_read(lane_address(2, REG_RX_STATUS), data);
    if (data[2] != 1'b1 || data[1:0] != 2'd0) begin
      fail($sformatf("lane 2 RX_STATUS %h during loss of signal: expected LOS and HUNT", data));
    end

    // Write HF_LENGTH alone while the lane hunts, which takes it at once, and send hyperframes of that length
    cfg_write_register(lane_address(2, REG_HF_LENGTH), 32'd128);
    hf_words_next[2] = 128;
    #(300.0);
    k285_quiet_until[2] = $realtime + 150.0;
    los_request[2] = 1'b0;
    fork
      expect_relock(2, mark2, started);
    join_none
    wait_restart(2, 6000.0);
    wait_restart(3, 6000.0);
    wait_frames(2);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_RX_STATUS), data);
      if (int'(data[15:8] - status_before[l][15:8]) != ((l == 2 || l == 3) ? 1 : 0) || data[1:0] != 2'd2) begin
        fail($sformatf("lane %0d RX_STATUS %h: lock losses %0d before, expected %0d more", l, data, status_before[l][15:8],
                       (l == 2 || l == 3) ? 1 : 0));
      end
      if (l < 2 && (longint'(data[23:16]) - longint'(status_before[l][23:16]) - (hyperframes_sent[l] - hyperframes_before[l]) + 256 + 2) % 256 > 4) begin
        fail($sformatf("lane %0d hyperframe counter moved %0d, the bench sent %0d", l,
                       (longint'(data[23:16]) - longint'(status_before[l][23:16]) + 256) % 256, hyperframes_sent[l] - hyperframes_before[l]));
      end
    end
    note($sformatf("error symbols delivered as error codes: %0d", error_symbols_delivered));
    if (error_symbols_delivered < 20) begin
      fail($sformatf("only %0d error symbols came out", error_symbols_delivered));
    end

    // The loss by three missing K28.5 on lane 3 and the loss of signal on lane 2 each set their lane alarm
    alarm_expected = alarm_expected | lock_bit(2) | lock_bit(3);
    cfg_expect(ADDR_ALARM, 32'(alarm_expected), "ALARM after the lock losses");
    cfg_write_register(ADDR_ALARM, 32'(lock_bit(2) | lock_bit(3)));
    cfg_expect(ADDR_ALARM, 32'(alarm_expected), "ALARM after clearing the lock losses");
    line_control_checks();
    send_rule_trials();
    reset_comma_trials();
    finish_run(1500);
  endtask

  // Register port: reset values, access rules, domains in reset, clamping
  static task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    int cycles;
    logic [15:0] unmapped [$];
    watchdog_ns = 200000.0;

    // Idle line and no frames, so every status register keeps its reset value
    odu_run = 1'b0;
    for (int l = 0; l < 4; l++) begin
      traffic_mode[l] = MODE_IDLE;
    end
    set_otn_reset(1'b0);
    set_cfg_reset(1'b0);
    for (int l = 0; l < 4; l++) begin
      set_rx_reset(l, 1'b0);
    end
    #(RESET_MIN_NS + 50.0);
    otn_checks_on = 1'b1;
    cfg_checks_on = 1'b1;
    for (int l = 0; l < 4; l++) begin
      set_rx_reset(l, 1'b1);
    end
    set_cfg_reset(1'b1);
    set_otn_reset(1'b1);
    #(100.0);
    note("reset values");
    cfg_expect(ADDR_ID, ID_VALUE, "reset value");
    read_params();
    cfg_expect(ADDR_RESET_STATE, 32'd0, "reset value");
    cfg_expect(ADDR_ALARM, 32'd0, "reset value");
    for (int l = 0; l < 4; l++) begin
      cfg_expect(lane_address(l, REG_DEPTH), 32'd100, "reset value");
      cfg_expect(lane_address(l, REG_SLOTS), 32'd1281, "reset value");
      cfg_expect(lane_address(l, REG_CM_NOMINAL), 32'd1269, "reset value");
      cfg_expect(lane_address(l, REG_HF_LENGTH), 32'd32768, "reset value");
      cfg_expect(lane_address(l, REG_RX_STATUS), 32'd0, "reset value");
      cfg_expect(lane_address(l, REG_RX_ERRORS), 32'd0, "reset value");
      cfg_expect(lane_address(l, REG_RX_FIFO), 32'd0, "reset value");
      cfg_expect(lane_address(l, REG_OTN_STATUS), {8'd0, 8'd100, 1'b0, 1'b1, 14'd1269}, "reset value");
      cfg_expect(lane_address(l, REG_OTN_LATENCY), 32'd0, "reset value");
      cfg_expect(lane_address(l, REG_OTN_EVENTS), 32'd0, "reset value");
      cfg_expect(lane_address(l, REG_OTN_RESIDUE), 32'd0, "reset value");
    end

    // Write and read back with every bit set, then random values
    note("write and read-back");
    for (int l = 0; l < 4; l++) begin
      cfg_write_register(lane_address(l, REG_DEPTH), 32'hFFFF_FFFF);
      cfg_expect(lane_address(l, REG_DEPTH), 32'h0000_00FF, "read-back");
      cfg_write_register(lane_address(l, REG_SLOTS), 32'hFFFF_FFFF);
      cfg_expect(lane_address(l, REG_SLOTS), 32'h0000_3FFF, "read-back");
      cfg_write_register(lane_address(l, REG_CM_NOMINAL), 32'hFFFF_FFFF);
      cfg_expect(lane_address(l, REG_CM_NOMINAL), 32'h0000_3FFF, "read-back");
      cfg_write_register(lane_address(l, REG_HF_LENGTH), 32'hFFFF_FFFF);
      cfg_expect(lane_address(l, REG_HF_LENGTH), 32'h0000_FFFF, "read-back");
    end
    for (int trial = 0; trial < 3; trial++) begin
      for (int l = 0; l < 4; l++) begin
        value = random32();
        cfg_write_register(lane_address(l, REG_DEPTH), value);
        value = random32();
        cfg_write_register(lane_address(l, REG_SLOTS), value);
        value = random32();
        cfg_write_register(lane_address(l, REG_CM_NOMINAL), value);
        value = random32();
        cfg_write_register(lane_address(l, REG_HF_LENGTH), value);
      end
      for (int l = 0; l < 4; l++) begin
        cfg_expect(lane_address(l, REG_DEPTH), 32'(cfg_depth[l]), "random read-back");
        cfg_expect(lane_address(l, REG_SLOTS), 32'(cfg_slots[l]), "random read-back");
        cfg_expect(lane_address(l, REG_CM_NOMINAL), 32'(cfg_cm_nominal[l]), "random read-back");
        cfg_expect(lane_address(l, REG_HF_LENGTH), 32'(cfg_hf_length[l]), "random read-back");
      end
    end

    // Read-only registers ignore writes
    note("read-only and unmapped addresses");
    cfg_write_register(ADDR_ID, 32'hFFFF_FFFF);
    cfg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    cfg_write_register(ADDR_PARAMS, 32'hFFFF_FFFF);
    cfg_expect(ADDR_PARAMS, 32'(fifo_entries), "PARAMS after a write");
    cfg_write_register(ADDR_RESET_STATE, 32'hFFFF_FFFF);
    cfg_expect(ADDR_RESET_STATE, 32'd0, "RESET_STATE after a write");
    cfg_write_register(ADDR_ALARM, 32'hFFFF_FFFF);
    cfg_expect(ADDR_ALARM, 32'd0, "ALARM after a write of ones");
    for (int l = 0; l < 4; l++) begin
      int offsets [7] = '{REG_RX_STATUS, REG_RX_ERRORS, REG_RX_FIFO, REG_OTN_STATUS, REG_OTN_LATENCY, REG_OTN_EVENTS, REG_OTN_RESIDUE};
      foreach (offsets[i]) begin
        cfg_read(lane_address(l, offsets[i]), value);
        cfg_write_register(lane_address(l, offsets[i]), ~value);
        cfg_expect(lane_address(l, offsets[i]), value, "status register after a write");
      end
    end

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{16'h0004, 16'h0005, 16'h000F, 16'h0010, 16'h00FF, 16'h0104, 16'h010F, 16'h0113, 16'h011F, 16'h0120 + 16'h0004,
                 16'h0130, 16'h01FF, 16'h0500, 16'h0600, 16'h0900, 16'h1100, 16'h1000, 16'h8100, 16'h8000, 16'hFFFF,
                 16'h0424, 16'h0414, 16'h0204, 16'h0301 + 16'h1000};
    foreach (unmapped[i]) begin
      cfg_expect(unmapped[i], 32'd0, "unmapped address");
      cfg_write_register(unmapped[i], 32'hFFFF_FFFF);
      cfg_expect(unmapped[i], 32'd0, "unmapped address after a write");
    end
    for (int l = 0; l < 4; l++) begin
      cfg_expect(lane_address(l, REG_DEPTH), 32'(cfg_depth[l]), "config after unmapped writes");
      cfg_expect(lane_address(l, REG_SLOTS), 32'(cfg_slots[l]), "config after unmapped writes");
      cfg_expect(lane_address(l, REG_CM_NOMINAL), 32'(cfg_cm_nominal[l]), "config after unmapped writes");
      cfg_expect(lane_address(l, REG_HF_LENGTH), 32'(cfg_hf_length[l]), "config after unmapped writes");
    end
    cfg_expect(ADDR_ID, ID_VALUE, "ID after unmapped writes");

    // Back-to-back accesses, request low for one cycle between them
    note("back-to-back accesses");
    for (int trial = 0; trial < 24; trial++) begin
      int l;
      l = trial % 4;
      if (trial % 3 == 0) begin
        cfg_write_register(lane_address(l, REG_DEPTH), 32'(random_range(0, 255)));
      end else if (trial % 3 == 1) begin
        cfg_expect(lane_address(l, REG_DEPTH), 32'(cfg_depth[l]), "back-to-back");
      end else begin
        cfg_expect(lane_address(l, REG_RX_FIFO), 32'd0, "back-to-back status");
      end
    end

    // A request held high after its acknowledge must not be served twice
    note("request held after the acknowledge");
    @(negedge clk_cfg);
    cfg_busy = 1'b1;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = ADDR_ID;
    cfg_access_write = 1'b0;
    cycles = 0;
    while (cfg_ack !== 1'b1 && cycles < 50) begin
      @(negedge clk_cfg);
      cycles++;
    end
    if (cfg_rdata !== ID_VALUE) begin
      fail($sformatf("held request: ID reads %h", cfg_rdata));
    end
    for (int i = 0; i < 8; i++) begin
      @(negedge clk_cfg);
      if (cfg_ack === 1'b1) begin
        fail("the port served a request that stayed high after its acknowledge");
      end
    end
    cfg_req = 1'b0;
    cfg_busy = 1'b0;
    cfg_expect(ADDR_ID, ID_VALUE, "after a held request");

    // Each reset seen in RESET_STATE while its pin is low
    note("RESET_STATE");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (bit_index == 0) begin
        set_otn_reset(1'b0);
      end else begin
        set_rx_reset(bit_index - 1, 1'b0);
      end
      #(60.0);
      cfg_expect(ADDR_RESET_STATE, 32'(1 << bit_index), "RESET_STATE during a reset");
      if (bit_index == 0) begin
        cfg_expect(lane_address(1, REG_OTN_STATUS), 32'd0, "otn status read while clk_otn logic is in reset");
      end else begin
        cfg_expect(lane_address(bit_index - 1, REG_RX_STATUS), 32'd0, "rx status read while clk_rx logic is in reset");
      end
      #(RESET_MIN_NS);
      if (bit_index == 0) begin
        set_otn_reset(1'b1);
      end else begin
        set_rx_reset(bit_index - 1, 1'b1);
      end
      #(60.0);
      cfg_expect(ADDR_RESET_STATE, 32'd0, "RESET_STATE after a reset");
    end

    // Depth clamping seen in OTN_STATUS after a frame pulse
    note("depth clamping and writes to domains in reset");
    run_slots = 160;
    for (int l = 0; l < 4; l++) begin
      cfg_write_register(lane_address(l, REG_SLOTS), 32'd160);
      cfg_write_register(lane_address(l, REG_CM_NOMINAL), 32'd158);
      cfg_write_register(lane_address(l, REG_HF_LENGTH), 32'd64);
    end
    odu_nominal(160);
    odu_cycle_in_frame = 0;
    odu_run = 1'b1;
    begin
      int depths [6] = '{250, 241, 240, 3, 0, 8};
      foreach (depths[i]) begin
        cfg_write_register(lane_address(0, REG_DEPTH), 32'(depths[i]));
        cfg_expect(lane_address(0, REG_DEPTH), 32'(depths[i]), "depth read-back");
        wait_frames(2);
        cfg_read(lane_address(0, REG_OTN_STATUS), data);
        if (int'(data[23:16]) != clamp_int(depths[i], 8, 240)) begin
          fail($sformatf("depth %0d: OTN_STATUS effective depth %0d, expected %0d", depths[i], data[23:16], clamp_int(depths[i], 8, 240)));
        end
      end
    end

    // SLOTS written as 0 is used as 1, which leaves only the count word and Cm 0
    cfg_write_register(lane_address(3, REG_SLOTS), 32'd0);
    cfg_expect(lane_address(3, REG_SLOTS), 32'd0, "SLOTS written as 0");
    wait_frames(3);
    cfg_read(lane_address(3, REG_OTN_STATUS), data);
    if (data[13:0] != 0) begin
      fail($sformatf("SLOTS 0: lane 3 OTN_STATUS Cm %0d, expected 0", data[13:0]));
    end
    cfg_write_register(lane_address(3, REG_SLOTS), 32'd160);

    // A write while clk_otn logic is in reset is applied after it
    set_otn_reset(1'b0);
    #(60.0);
    cfg_write_register(lane_address(1, REG_DEPTH), 32'd37);
    cfg_expect(lane_address(1, REG_DEPTH), 32'd37, "depth written during otn reset");
    cfg_expect(lane_address(1, REG_OTN_STATUS), 32'd0, "otn status during otn reset");
    #(RESET_MIN_NS);
    set_otn_reset(1'b1);
    wait_frames(2);
    cfg_read(lane_address(1, REG_OTN_STATUS), data);
    if (int'(data[23:16]) != 37) begin
      fail($sformatf("depth written during otn reset: OTN_STATUS effective depth %0d, expected 37", data[23:16]));
    end

    // A hyperframe length written while clk_rx logic is in reset is applied after it
    set_rx_reset(2, 1'b0);
    #(60.0);
    cfg_write_register(lane_address(2, REG_HF_LENGTH), 32'd128);
    hf_words_next[2] = 128;
    traffic_mode[2] = MODE_CPRI;
    k285_quiet_until[2] = 1.0e18;
    #(RESET_MIN_NS);
    cfg_expect(lane_address(2, REG_RX_STATUS), 32'd0, "rx status during rx reset");
    k285_quiet_until[2] = $realtime + 200.0;
    set_rx_reset(2, 1'b1);
    begin
      real start;
      start = $realtime;
      data = 0;
      while (data[1:0] != 2'd2 && $realtime - start < 3000.0) begin
        cfg_read(lane_address(2, REG_RX_STATUS), data);
      end
      if (data[1:0] != 2'd2) begin
        fail($sformatf("lane 2 not locked 3 us after its reset with 128-word hyperframes: RX_STATUS %h", data));
      end else begin
        note($sformatf("lane 2 locked %0.0f ns after its reset, hyperframe length 128 applied", $realtime - start));
      end
    end
    register_port_checks();

    // Put CPRI traffic of the run's hyperframe length on every line again for the refill level cases
    for (int l = 0; l < 4; l++) begin
      traffic_mode[l] = MODE_CPRI;
      hf_words[l] = run_hf;
      hf_words_next[l] = run_hf;
    end
    refill_levels();
    finish_run(0);
  endtask

  // The smallest depth with every block checked
  static task automatic test_min_depth();
    logic [31:0] events_before [4];
    logic [31:0] data;
    longint first_frame;
    int taken;
    watchdog_ns = 200000.0;
    run_depth = 5;
    bring_up();
    content_reader_on = 1'b1;
    content_reader_status = 1'b1;
    wait_steady(3, 40);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), events_before[l]);
    end
    first_frame = frame_count;
    wait_frames(24);
    wait_otn_cycles(40);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), data);
      if (data[7:0] != events_before[l][7:0] || data[31:24] != events_before[l][31:24]) begin
        fail($sformatf("lane %0d OTN_EVENTS %h, at the start %h: underruns or disturbed frames at depth 8", l, data, events_before[l]));
      end
      content_check(l, first_frame, frame_count, "min_depth", taken);
      if (taken < 20) begin
        fail($sformatf("lane %0d content read at only %0d pulses", l, taken));
      end
    end
    short_frames(500);
    finish_run(5000);
  endtask

  // Frames whose grants differ from P
  static task automatic test_slots();
    logic [31:0] events_before [4];
    logic [31:0] data;
    longint expected_before [4];
    int shapes [7] = '{162, 160, 157, 160, 161, 160, 160};
    watchdog_ns = 200000.0;
    bring_up();
    content_reader_on = 1'b1;
    wait_steady(3, 40);
    @(frame_pulse_event);
    wait_otn_cycles(200);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), events_before[l]);
      expected_before[l] = mismatch_expected[l];
    end

    // More, fewer and uneven grants, each followed by nominal frames
    note("frames with more, fewer and uneven grants");
    foreach (shapes[i]) begin
      odu_queue(13 * shapes[i], i == 4 ? 4 * 160 + 2 : 4 * shapes[i], 0, 1'b0);
    end
    wait_frames(9);
    wait_otn_cycles(200);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), data);
      if (longint'(data[23:16] - events_before[l][23:16]) != mismatch_expected[l] - expected_before[l]) begin
        fail($sformatf("lane %0d slot mismatches moved by %0d, expected %0d", l, data[23:16] - events_before[l][23:16],
                       mismatch_expected[l] - expected_before[l]));
      end
      note($sformatf("lane %0d: %0d slot mismatch events", l, mismatch_expected[l] - expected_before[l]));
    end
    if (mismatch_expected[0] - expected_before[0] != 3 || mismatch_expected[2] - expected_before[2] != 2) begin
      fail("bench: the frame script did not make the intended mismatches");
    end
    wait_frames(3);
    burst_underrun();
    wait_frames(3);
    underrun_count_wrap();
    grant_stops();
    finish_run(3000);
  endtask

  // A frame whose grants come in every cycle drains the buffers faster than blocks arrive. Each lane counts one
  // underrun and sends replacement blocks until its content reaches the refill level, then continues with the
  // next client block, so no block is lost. The burst frame has no data slot after its grants, so the refill ends
  // at the first data slot of the next frame, where the level is the depth because the pulse that ends the burst
  // frame applies the nominal count. Both frames are disturbed, so the next three pulses apply the nominal count.
  // A nominal count written just after the pulse that closes the burst frame must wait for the pulse after that.
  static task automatic burst_underrun();
    logic [31:0] events_start [4];
    logic [31:0] data;
    longint burst_frame;
    longint pulse_cycle;
    int steps;
    note("a frame with a grant in every cycle");
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), events_start[l]);
      underrun_allowed[l] = 1'b1;
    end
    odu_queue(13 * 160, 4 * 160, 0, 1'b1);
    for (int i = 0; i < 3; i++) begin
      odu_queue(13 * 160, 4 * 160, 0, 1'b0);
    end
    @(frame_pulse_event);
    burst_frame = frame_count;
    wait_otn_cycles(4 * 160 + 20);
    cfg_read(lane_address(0, REG_OTN_STATUS), data);
    if (!data[14]) begin
      fail($sformatf("lane 0 OTN_STATUS %h after the burst: expected REFILL", data));
    end

    // End the burst frame 5 to 6 ns before a clk_cfg edge that takes a write of lane 0's nominal count
    @(negedge clk_cfg);
    steps = int'($ceil(($realtime + 5.0 - otn_negedge_time) / otn_period));
    odu_frame_length = odu_cycle_in_frame - 1 + steps;
    pulse_cycle = otn_cycle + longint'(steps);
    cfg_write_register(lane_address(0, REG_CM_NOMINAL), 32'(run_cm_nominal - 8));
    if (frame_count != burst_frame + 1 || frame_pulse_cycle[fr(frame_count)] != pulse_cycle) begin
      fail("bench: the burst frame did not end just before the nominal count was written");
    end
    wait_frames(1);
    wait_otn_cycles(300);
    cfg_write_register(lane_address(0, REG_CM_NOMINAL), 32'(run_cm_nominal));
    wait_frames(3);
    wait_otn_cycles(200);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), data);
      if (data[7:0] - events_start[l][7:0] != 8'd1) begin
        fail($sformatf("lane %0d counted %0d underruns over the burst, expected 1", l, data[7:0] - events_start[l][7:0]));
      end
      if (frame_replacements[l][fr(burst_frame)] < 3 || seq_in_refill[l]) begin
        fail($sformatf("lane %0d: %0d replacement blocks in the burst frame, refill %0d: the burst did not run as planned", l,
                       frame_replacements[l][fr(burst_frame)], seq_in_refill[l]));
      end
      underrun_allowed[l] = 1'b0;
      note($sformatf("lane %0d: %0d replacement blocks in the burst frame, %0d in the next", l,
                     frame_replacements[l][fr(burst_frame)], frame_replacements[l][fr(burst_frame + 1)]));
      restart_level_check(l, "after the burst", 1'b0);
    end
  endtask

  // Frame pulses with and without a coincident grant
  static task automatic test_calendar();
    logic [31:0] events_before [4];
    logic [31:0] data;
    longint expected_before [4];
    watchdog_ns = 200000.0;
    bring_up();
    content_reader_on = 1'b1;
    wait_steady(3, 40);
    @(frame_pulse_event);
    wait_otn_cycles(200);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), events_before[l]);
      expected_before[l] = mismatch_expected[l];
    end
    note("pulses without a coincident grant, in mid-pattern, right after a grant and 20 cycles apart");

    // Grants start one cycle after the pulse
    odu_queue(13 * 160 + 1, 4 * 160, 1, 1'b0);

    // Grants start five cycles after the pulse, and the last grant is the cycle before the next pulse
    odu_queue(13 * 160 + 5, 4 * 160, 5, 1'b0);

    // Coincident grant again
    odu_queue(13 * 160, 4 * 160, 0, 1'b0);

    // The next pulse cuts the pattern in the middle of a group
    odu_queue(13 * 160 - 6, 100000, 0, 1'b0);

    // The last grant of the frame is the cycle before the next pulse
    odu_queue(13 * 159 + 10, 100000, 0, 1'b0);

    // A pulse 20 cycles after the last one keeps Cm and R
    odu_queue(20, 100000, 0, 1'b0);

    for (int i = 0; i < 3; i++) begin
      odu_queue(13 * 160, 4 * 160, 0, 1'b0);
    end
    wait_frames(10);
    wait_otn_cycles(200);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), data);
      if (longint'(data[23:16] - events_before[l][23:16]) != mismatch_expected[l] - expected_before[l]) begin
        fail($sformatf("lane %0d slot mismatches moved by %0d, expected %0d", l, data[23:16] - events_before[l][23:16],
                       mismatch_expected[l] - expected_before[l]));
      end
    end
    if (close_pulse_checks < 4) begin
      fail($sformatf("the frame after the 20-cycle frame was checked on %0d lanes", close_pulse_checks));
    end
    wait_frames(3);
    short_frames(500);
    short_frame_trials();
    finish_run(3000);
  endtask

  // A lane clock that stops, and a stopped clk_otn
  static task automatic test_stopped_clock();
    logic [31:0] data;
    int cycles;
    real started;
    longint mark;
    logic [31:0] fifo_start [4];
    logic [31:0] fifo_end [4];
    longint sent_start [4];
    longint sent_end [4];
    longint dropped;
    longint expected;
    bit waiting;
    watchdog_ns = 600000.0;
    bring_up();
    wait_steady(2, 40);
    note_dropped();

    // Stop clk_rx2 in mid-frame
    @(frame_pulse_event);
    wait_otn_cycles(500);
    note("clk_rx2 stops");
    disturb_begin(2);
    started = $realtime;
    rx_clock_run[2] = 1'b0;
    #(200.0);
    cfg_read_timed(lane_address(2, REG_RX_STATUS), data, cycles);
    if (data !== 32'hFFFF_FFFF || cycles < STATUS_TIMEOUT || cycles > STATUS_TIMEOUT + 1) begin
      fail($sformatf("stopped lane: RX_STATUS reads %h after %0d cycles, expected 0xFFFFFFFF after the %0d-cycle timeout",
                     data, cycles, STATUS_TIMEOUT));
    end
    alarm_expected = alarm_expected | 16'h0004;
    cfg_read_timed(lane_address(1, REG_RX_STATUS), data, cycles);
    if (data[1:0] != 2'd2 || int'(data[7:3]) != bit_offset[1] || cycles > 20) begin
      fail($sformatf("lane 1 RX_STATUS %h after %0d cycles while lane 2 is stopped", data, cycles));
    end
    cfg_read_timed(lane_address(2, REG_RX_ERRORS), data, cycles);
    if (data !== 32'hFFFF_FFFF || cycles < STATUS_TIMEOUT || cycles > STATUS_TIMEOUT + 1) begin
      fail($sformatf("stopped lane: second read gives %h after %0d cycles", data, cycles));
    end
    alarm_expected = alarm_expected | lost_bit(2);
    cfg_expect(ADDR_ALARM, 32'(alarm_expected), "ALARM after a receive status timeout and a lost clk_rx2");
    cfg_read_timed(lane_address(0, REG_OTN_STATUS), data, cycles);
    if (data[14] || cycles > 20) begin
      fail($sformatf("lane 0 OTN_STATUS %h after %0d cycles while lane 2 is stopped", data, cycles));
    end
    cfg_read(lane_address(2, REG_OTN_STATUS), data);
    if (!data[15] || !data[14]) begin
      fail($sformatf("lane 2 OTN_STATUS %h: expected clk_rx lost and REFILL", data));
    end
    cfg_write_register(ADDR_ALARM, 32'h0000_0004);
    cfg_expect(ADDR_ALARM, 32'(lost_bit(2)), "ALARM after clearing the timeout");
    cfg_write_register(ADDR_ALARM, 32'(lost_bit(2)));
    cfg_expect(ADDR_ALARM, 32'h0000_0000, "ALARM after clearing");
    #(1000.0);

    // Start it again without a reset: the late acknowledge must not confuse later reads
    note("clk_rx2 runs again");
    rx_clock_run[2] = 1'b1;
    disturb_end(2, -1, loss_bound(2, $realtime - started));
    #(200.0);
    for (int i = 0; i < 3; i++) begin
      cfg_read_timed(lane_address(2, REG_RX_STATUS), data, cycles);
      if (data[1:0] != 2'd2 || int'(data[7:3]) != bit_offset[2] || data[2] || cycles > 20) begin
        fail($sformatf("lane 2 RX_STATUS %h after %0d cycles once its clock runs again", data, cycles));
      end
    end
    wait_restart(2, 6000.0);
    wait_frames(2);

    // Reset the lane while its clock is stopped
    note("rst_rx2_n while clk_rx2 is stopped");
    @(frame_pulse_event);
    wait_otn_cycles(300);
    disturb_begin(2);
    started = $realtime;
    rx_clock_run[2] = 1'b0;
    #(100.0);
    k285_quiet_until[2] = 1.0e18;
    mark = block_index[2] + 1;
    set_rx_reset(2, 1'b0);
    #(60.0);
    cfg_expect(ADDR_RESET_STATE, 32'h0000_0008, "RESET_STATE with rst_rx2_n low and clk_rx2 stopped");

    // The clock stopped 160 ns ago, which is a new lost clock
    alarm_expected = alarm_expected | lost_bit(2);
    cfg_expect(ADDR_ALARM, 32'(alarm_expected), "ALARM with clk_rx2 stopped again");
    cfg_read_timed(lane_address(2, REG_RX_STATUS), data, cycles);
    if (data !== 32'd0 || cycles > 10) begin
      fail($sformatf("lane 2 in reset: RX_STATUS %h after %0d cycles, expected 0 at once", data, cycles));
    end
    #(500.0);
    rx_clock_run[2] = 1'b1;
    #(RESET_MIN_NS);
    k285_quiet_until[2] = $realtime + 200.0;
    set_rx_reset(2, 1'b1);
    fork
      expect_relock(2, mark, started);
    join_none
    wait_restart(2, 6000.0);
    wait_frames(2);
    check_all_registers("after the lane clock stops");
    cfg_write_register(ADDR_ALARM, 32'(lost_bit(2)));
    alarm_lost_events();

    // Stop clk_otn: otn status reads time out, the port keeps serving the rest
    note("clk_otn stops; output checks end here");
    otn_checks_on = 1'b0;
    otn_clock_run = 1'b0;
    #(100.0);
    cfg_read_timed(lane_address(0, REG_OTN_LATENCY), data, cycles);
    if (data !== 32'hFFFF_FFFF || cycles < STATUS_TIMEOUT || cycles > STATUS_TIMEOUT + 1) begin
      fail($sformatf("stopped clk_otn: OTN_LATENCY reads %h after %0d cycles", data, cycles));
    end
    alarm_expected = alarm_expected | 16'h0010;
    cfg_read_timed(lane_address(3, REG_RX_STATUS), data, cycles);
    if (data[1:0] != 2'd2 || cycles > 20) begin
      fail($sformatf("lane 3 RX_STATUS %h after %0d cycles while clk_otn is stopped", data, cycles));
    end
    cfg_expect(ADDR_ALARM, 32'h0000_0010, "ALARM after an otn status timeout");
    cfg_expect(ADDR_ID, ID_VALUE, "ID while clk_otn is stopped");

    // Keep clk_otn stopped until each lane has dropped more than 32,768 blocks, so that the top bit of every
    // dropped count is set. This holds the run for about 270 us of simulated time.
    note($sformatf("clk_otn stays stopped for %0d blocks per lane; every FIFO is full and drops", DROP_TARGET));
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_RX_FIFO), fifo_start[l]);
      sent_start[l] = block_index[l];
    end
    waiting = 1'b1;
    while (waiting) begin
      #(1000.0);
      waiting = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (block_index[l] - sent_start[l] < longint'(DROP_TARGET)) begin
          waiting = 1'b1;
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_RX_FIFO), fifo_end[l]);
      sent_end[l] = block_index[l];
    end

    // Every block between the two reads is dropped and none is written
    for (int l = 0; l < 4; l++) begin
      dropped = (longint'(fifo_end[l][15:0]) - longint'(fifo_start[l][15:0]) + 65536) % 65536;
      expected = sent_end[l] - sent_start[l];
      note($sformatf("lane %0d: RX_FIFO %h, then %h after %0d blocks sent", l, fifo_start[l], fifo_end[l], expected));
      if (fifo_end[l][31:16] != fifo_start[l][31:16]) begin
        fail($sformatf("lane %0d wrote %0d blocks into its FIFO while clk_otn was stopped", l,
                       (longint'(fifo_end[l][31:16]) - longint'(fifo_start[l][31:16]) + 65536) % 65536));
      end
      if (dropped < expected - 4 || dropped > expected + 4) begin
        fail($sformatf("lane %0d dropped count moved by %0d while clk_otn was stopped, the bench sent %0d blocks", l,
                       dropped, expected));
      end
      if (longint'(fifo_start[l][15:0]) + expected < 32768 + 8 || longint'(fifo_start[l][15:0]) + expected > 65535 - 8) begin
        fail($sformatf("bench: lane %0d dropped count does not end between 32,768 and 65,535", l));
      end
    end
    otn_clock_run = 1'b1;
    #(500.0);
    cfg_read_timed(lane_address(3, REG_OTN_STATUS), data, cycles);
    if (data === 32'hFFFF_FFFF || cycles > 20 || int'(data[23:16]) != effective_depth(run_depth)) begin
      fail($sformatf("lane 3 OTN_STATUS %h after %0d cycles once clk_otn runs again", data, cycles));
    end
    clk_otn_restart_checks();
    finish_run(2000);
  endtask

  // Return within 0.1 ns after a falling edge of clk_rx0, once the source has put its next word on the line
  static task automatic rx_falling_edge();
    longint cycle;
    cycle = rx_cycles[0];
    while (rx_cycles[0] == cycle) begin
      #(0.1);
    end
  endtask

  // rst_otn_n released in each clk_rx cycle of a block, with the four lanes on one clock phase and one bit offset.
  // The lanes then see the same release edge, because no synchronizer goes metastable in simulation, and each
  // writes the same first block after it. A write end that starts one edge late loses that block when one
  // arrives in the first cycle after its release. The release comes about 300 ns before a frame pulse, so that
  // the content is still below the depth at the pulse and no block is dropped to hold it there. The lane then
  // refills from that pulse and sends the first block written after the release.
  static task automatic test_otn_release();
    longint released [4];
    longint first [4];
    longint earliest;
    longint latest;
    logic [31:0] data;
    bit differ;
    watchdog_ns = 150000.0;

    // Park the receive clocks, give every lane the line state of lane 0 and start the clocks together
    for (int l = 0; l < 4; l++) begin
      rx_clock_run[l] = 1'b0;
    end
    #(2.0 * rx_period_nominal);
    for (int l = 1; l < 4; l++) begin
      bit_offset[l] = bit_offset[0];
      line_bits[l] = line_bits[0];
      line_count[l] = line_count[0];
      line_rd[l] = line_rd[0];
      reference_rd[l] = reference_rd[0];
      hf_position[l] = hf_position[0];
      block_word[l] = block_word[0];
      block_symbols[l] = block_symbols[0];
      block_index[l] = block_index[0];
      block_hf_start[l] = block_hf_start[0];
      block_k285[l] = block_k285[0];
      rx_cycles[l] = rx_cycles[0];
    end
    for (int l = 0; l < 4; l++) begin
      rx_clock_run[l] = 1'b1;
    end
    bring_up();
    wait_steady(2, 40);

    // Check that the lanes run in step: their falling clk_rx edges are counted alike just after and just before
    // one of clk_rx0
    rx_falling_edge();
    for (int check = 0; check < 2; check++) begin
      for (int l = 1; l < 4; l++) begin
        if (rx_cycles[l] != rx_cycles[0]) begin
          fail($sformatf("bench: lane %0d has seen %0d clk_rx cycles, lane 0 %0d", l, rx_cycles[l], rx_cycles[0]));
        end
      end
      #(rx_period_nominal - 0.25);
    end
    for (int l = 1; l < 4; l++) begin
      if (block_index[l] != block_index[0] || block_word[l] != block_word[0] || hf_position[l] != hf_position[0]) begin
        fail($sformatf("bench: lane %0d source at block %0d word %0d, lane 0 at block %0d word %0d", l, block_index[l],
                       block_word[l], block_index[0], block_word[0]));
      end
    end

    earliest = NEVER;
    latest = -NEVER;
    for (int position = 0; position < 4; position++) begin
      @(frame_pulse_event);
      #(real'(odu_frame_length) * otn_period - RESET_MIN_NS - 320.0);
      for (int l = 0; l < 4; l++) begin
        disturb_begin(l);
      end
      set_otn_reset(1'b0);
      #(RESET_MIN_NS);

      // Release just after the falling clk_rx edge that puts word `position` of a block on the line, half a cycle
      // from the rising edges that sample the pin
      rx_falling_edge();
      while (block_word[0] != position) begin
        rx_falling_edge();
      end
      set_otn_reset(1'b1);
      for (int l = 0; l < 4; l++) begin
        released[l] = block_index[l];
        demap_sync_after_cycle[l] = otn_cycle + 20;
        disturb_end(l, -1, NEVER);
        disturb_latest_first[l] = block_index[l] + 5;
        restart_at_depth[l] = 1'b1;
      end
      for (int l = 0; l < 4; l++) begin
        wait_restart(l, 8000.0);
        first[l] = restart_index[l] - released[l];
      end

      // Expect the same first block in every lane
      differ = 1'b0;
      for (int l = 1; l < 4; l++) begin
        differ = differ || first[l] != first[0];
      end
      note($sformatf("release at block word %0d: first blocks %0d, %0d, %0d and %0d, counted from the source's block at the release",
                     position, first[0], first[1], first[2], first[3]));
      if (differ) begin
        fail($sformatf("release at block word %0d: the lanes restart with different blocks (%0d, %0d, %0d and %0d from the source's block at the release)",
                       position, first[0], first[1], first[2], first[3]));
      end
      earliest = first[0] < earliest ? first[0] : earliest;
      latest = first[0] > latest ? first[0] : latest;
    end

    // The four releases span one block, so one of them meets a block in the first cycle after the release
    if (latest - earliest != 1) begin
      fail($sformatf("bench: the first block moved by %0d over the four releases, not by one", latest - earliest));
    end

    // Check the registers, and that no block was dropped
    wait_frames(2);
    check_all_registers("after the releases");
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_RX_FIFO), data);
      if (data[15:0] != 0) begin
        fail($sformatf("lane %0d dropped %0d blocks over the releases", l, data[15:0]));
      end
    end
    nominal_start(64);
    otn_reset_starts();
    finish_run(2000);
  endtask

  // Configuration send rule

  // Find the last event that sent a lane's bundle of one domain: a write, the domain's reset release or that of
  // rst_cfg_n. A trial's write must come the quiet time after it.
  static function automatic real config_sent_last(input int lane, input bit otn);
    real last;
    last = otn ? otn_config_time[lane] : rx_config_time[lane];
    last = otn ? (otn_reset_rise_time > last ? otn_reset_rise_time : last) :
                 (rx_reset_rise_time[lane] > last ? rx_reset_rise_time[lane] : last);
    return cfg_reset_rise_time > last ? cfg_reset_rise_time : last;
  endfunction

  // Write a lane's register so that the clk_cfg edge at `planned` takes it, and return that edge
  static task automatic write_taken_at(input logic [15:0] address, input logic [31:0] data, input real planned,
                                       output real taken);
    if (cfg_busy || $realtime > planned - cfg_period + 0.5) begin
      fail($sformatf("bench: write of %h planned for the edge at %0.3f ns cannot be placed there", address, planned));
    end
    while ($realtime < planned - cfg_period - 0.5) begin
      @(posedge clk_cfg);
    end
    cfg_write_register(address, data);
    taken = cfg_rise_time;
    if (taken < planned - 0.01 || taken > planned + 0.01) begin
      fail($sformatf("bench: write of %h taken at %0.3f ns, planned for %0.3f ns", address, taken, planned));
    end
  endtask

  // HF_LENGTH trials of one lane. Each forces HUNT by a loss of signal on a line without K28.5, writes a new
  // length, and sends K28.5 from the first clk_rx edge at the bound, then once more the new length later and
  // not again. The lane reaches LOCK only if the first K28.5 started a hyperframe of the new length. The write of
  // each trial comes one clk_cfg cycle later after the last one than the one before, so the trials meet the
  // handshakes at different phases.
  static task automatic send_rule_rx(input int lane);
    logic [31:0] data;
    real started;
    real planned;
    real taken;
    real bound;
    real quiet;
    longint mark;
    longint first_cycle;
    longint k285_before;
    int length;
    int previous;
    note($sformatf("lane %0d: HF_LENGTH send rule, %0d trials", lane, RULE_RX_TRIALS));
    disturb_begin(lane);
    started = $realtime;
    planned = cfg_rise_time + real'(RULE_RX_SPACING) * cfg_period;
    for (int trial = 0; trial < RULE_RX_TRIALS; trial++) begin
      length = (trial % 2 == 0) ? 32 : 48;
      previous = cfg_hf_length[lane];

      // Hunt on a line without K28.5
      k285_quiet_until[lane] = 1.0e18;
      mark = block_index[lane] + 1;
      los_request[lane] = 1'b1;
      #(30.0);
      los_request[lane] = 1'b0;
      #(20.0);
      cfg_read(lane_address(lane, REG_RX_STATUS), data);
      if (data[1:0] != 2'd0 || data[2]) begin
        fail($sformatf("lane %0d trial %0d: RX_STATUS %h after a loss of signal on a line without K28.5, expected HUNT without LOS",
                       lane, trial, data));
      end

      // Write the new length after the quiet time
      if (trial > 0) begin
        planned = taken + real'(RULE_RX_SPACING + trial) * cfg_period;
      end
      quiet = planned - config_sent_last(lane, 1'b0);
      if (quiet < CONFIG_QUIET_NS) begin
        fail($sformatf("bench: lane %0d trial %0d writes HF_LENGTH %0.1f ns after the last send, under the quiet time",
                       lane, trial, quiet));
      end
      write_taken_at(lane_address(lane, REG_HF_LENGTH), 32'(length), planned, taken);
      hf_words[lane] = length;
      hf_words_next[lane] = length;
      bound = taken + CONFIG_RX_REACH_NS;
      k285_before = k285_sent[lane];
      k285_quiet_until[lane] = bound - ROUNDING_NS;
      hyperframe_at[lane] = bound - ROUNDING_NS;

      // Send K28.5 at the first clk_rx edge at the bound and once more the new length later
      while (hyperframe_at[lane] < 1.0e17) begin
        #(rx_period_nominal / 4.0);
      end
      first_cycle = hyperframe_made_cycle[lane];
      if (hyperframe_made_at[lane] < bound - ROUNDING_NS || hyperframe_made_at[lane] >= bound + rx_period_nominal) begin
        fail($sformatf("bench: lane %0d trial %0d: K28.5 put on the line at %0.3f ns, not at the first edge from %0.3f ns",
                       lane, trial, hyperframe_made_at[lane], bound));
      end
      while (rx_cycles[lane] < first_cycle + longint'(length)) begin
        #(rx_period_nominal / 2.0);
      end
      k285_quiet_until[lane] = 1.0e18;
      if (k285_sent[lane] - k285_before != 2) begin
        fail($sformatf("bench: lane %0d trial %0d sent %0d K28.5, not two", lane, trial, k285_sent[lane] - k285_before));
      end

      // Read the lock state while the lock made by the second K28.5 still holds
      while (rx_cycles[lane] < first_cycle + longint'(length) + 16) begin
        #(rx_period_nominal);
      end
      cfg_read(lane_address(lane, REG_RX_STATUS), data);
      note($sformatf("lane %0d trial %0d: HF_LENGTH %0d (was %0d) taken at %0.3f ns, %0.1f ns after the last send; K28.5 at %0.3f ns, bound + %0.3f ns; RX_STATUS %h",
                     lane, trial, length, previous, taken, quiet, hyperframe_made_at[lane], hyperframe_made_at[lane] - bound, data));
      if (data[1:0] != 2'd2 || int'(data[7:3]) != bit_offset[lane]) begin
        fail($sformatf("lane %0d trial %0d: RX_STATUS %h, expected LOCK at offset %0d. HF_LENGTH %0d (was %0d) was taken at %0.3f ns and K28.5 entered at %0.3f ns, at or after the bound at %0.3f ns, and %0d words later",
                       lane, trial, data, bit_offset[lane], length, previous, taken, hyperframe_made_at[lane], bound, length));
      end
    end

    // Keep K28.5 on the line, so that the last lock holds and the lane delivers blocks again
    k285_quiet_until[lane] = $realtime;
    expect_relock(lane, mark, started);
    wait_restart(lane, 8000.0);
  endtask

  // DEPTH trials, one lane a frame. The write is taken 7 to 17 ns before the frame's natural pulse, and the
  // frame is stretched or cut by a few cycles so that its closing pulse comes at the first clk_otn edge at the
  // bound. No grant is lost by that. OTN_STATUS must show the old depth before the write and the new one in the
  // frame that the pulse starts.
  static task automatic send_rule_otn();
    logic [31:0] data;
    int lane;
    int depth;
    int previous;
    int steps;
    int length;
    longint pulse_cycle;
    real pulse_time;
    real natural;
    real planned;
    real taken;
    real bound;
    real quiet;
    note($sformatf("DEPTH send rule, %0d trials over the lanes", RULE_OTN_TRIALS));
    @(frame_pulse_event);
    for (int trial = 0; trial < RULE_OTN_TRIALS; trial++) begin
      lane = trial % 4;
      previous = cfg_depth[lane];
      depth = (previous == run_depth) ? run_depth + 8 : run_depth;
      wait_otn_cycles(200);
      cfg_read(lane_address(lane, REG_OTN_STATUS), data);
      if (int'(data[23:16]) != effective_depth(previous)) begin
        fail($sformatf("lane %0d DEPTH trial %0d: OTN_STATUS %h before the write, expected depth %0d", lane, trial, data,
                       effective_depth(previous)));
      end

      // Find the clk_cfg edge that takes the write 7 to 17 ns before the natural pulse
      if (odu_next_length.size() != 0) begin
        fail("bench: frame shapes are queued before a DEPTH trial");
      end
      forever begin
        @(posedge clk_cfg);
        natural = otn_negedge_time + real'(odu_frame_length - odu_cycle_in_frame + 1) * otn_period;
        if (natural - $realtime - cfg_period < 17.0) begin
          break;
        end
      end
      planned = $realtime + cfg_period;
      if (natural - planned < 7.0) begin
        fail($sformatf("bench: DEPTH trial %0d found no clk_cfg edge 7 to 17 ns before the pulse at %0.3f ns", trial, natural));
      end
      quiet = planned - config_sent_last(lane, 1'b1);
      if (quiet < CONFIG_QUIET_NS) begin
        fail($sformatf("bench: lane %0d DEPTH trial %0d writes %0.1f ns after the last send, under the quiet time", lane,
                       trial, quiet));
      end
      write_taken_at(lane_address(lane, REG_DEPTH), 32'(depth), planned, taken);
      bound = taken + CONFIG_OTN_REACH_NS;
      bundle_sure_from(lane, bound);

      // Move the pulse to the first falling clk_otn edge at the bound, which drives it
      @(posedge clk_otn);
      steps = int'($ceil((bound - ROUNDING_NS - otn_negedge_time) / otn_period));
      length = odu_cycle_in_frame - 1 + steps;
      if (odu_cycle_in_frame == 0 || length < 13 * run_slots - 3 || length > 13 * run_slots + 12) begin
        fail($sformatf("bench: DEPTH trial %0d would make a frame of %0d cycles", trial, length));
      end
      odu_queue(13 * run_slots, 4 * run_slots, 0, 1'b0);
      odu_frame_length = length;
      pulse_cycle = otn_cycle + longint'(steps);
      @(frame_pulse_event);
      pulse_time = otn_negedge_time;
      if (otn_cycle != pulse_cycle || pulse_time < bound - ROUNDING_NS || pulse_time >= bound + otn_period ||
          frame_depth_cfg[lane][fr(frame_count)] != depth) begin
        fail($sformatf("bench: DEPTH trial %0d pulse at cycle %0d (%0.3f ns), planned %0d from %0.3f ns, bench depth %0d",
                       trial, otn_cycle, pulse_time, pulse_cycle, bound, frame_depth_cfg[lane][fr(frame_count)]));
      end

      // The frame that the pulse starts uses the new depth
      wait_otn_cycles(20);
      cfg_read(lane_address(lane, REG_OTN_STATUS), data);
      note($sformatf("lane %0d DEPTH trial %0d: %0d (was %0d) taken at %0.3f ns, %0.1f ns after the last send; pulse driven at %0.3f ns, bound + %0.3f ns; OTN_STATUS %h",
                     lane, trial, depth, previous, taken, quiet, pulse_time, pulse_time - bound, data));
      if (int'(data[23:16]) != effective_depth(depth)) begin
        fail($sformatf("lane %0d DEPTH trial %0d: OTN_STATUS %h shows depth %0d in the frame from the pulse at %0.3f ns, expected %0d. DEPTH %0d (was %0d) was taken at %0.3f ns, and the bound is %0.3f ns",
                       lane, trial, data, data[23:16], pulse_time, effective_depth(depth), depth, previous, taken, bound));
      end
    end
  endtask

  static task automatic send_rule_trials();
    wait_steady(2, 40);
    for (int lane = 0; lane < 4; lane++) begin
      send_rule_rx(lane);

      // Every trial forces HUNT from LOCK by a loss of signal
      alarm_expected = alarm_expected | lock_bit(lane);
      cfg_expect(ADDR_ALARM, 32'(alarm_expected), $sformatf("ALARM after the HF_LENGTH trials of lane %0d", lane));
      cfg_write_register(ADDR_ALARM, 32'(lock_bit(lane)));
    end
    send_rule_otn();
    wait_frames(2);
  endtask

  // The send rule of configuration bundles, alone; the errors run ends with the same trials
  static task automatic test_config_timing();
    watchdog_ns = 200000.0;
    bring_up();
    send_rule_trials();
    finish_run(1500);
  endtask
