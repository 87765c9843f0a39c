// GMP mapper and lane buffer checks

  // Residue carries still possible, one bit per value
  static bit [7:0] residue_carries [4] = '{8'hFF, 8'hFF, 8'hFF, 8'hFF};

  // Check tallies
  static longint residue_exact_checks [4];
  static longint residue_pinned_checks [4];
  static longint law_exact_checks [4];

  // Check Cm against the law with W exact. In clean frames that got every grant S(k+1) = S(k) + A(k) - 96 Cm(k),
  // so W = S(i) - S(i-4) + 96 (Cm(i-4) + .. + Cm(i-1)) from OTN_LATENCY and the count words.
  static function automatic void law_exact(input int lane, input longint frame);
    longint f1;
    longint window;
    longint content;
    int expected;
    int cm_sum;
    f1 = frame - 1;

    // Take only settled frames with one configuration and the summed form of W
    if (f1 - 6 < 0 || !frame_content_read[lane][fr(f1)] || !frame_content_read[lane][fr(f1 - 4)] ||
        !frames_clean(lane, f1 - 6, frame) || frame_pulse_cycle[fr(frame)] - frame_pulse_cycle[fr(f1)] < 33) begin
      return;
    end
    for (longint f = f1 - 6; f <= frame; f++) begin
      if (!frame_count_seen[lane][fr(f)] || frame_full[lane][fr(f)] != FULL_NONE ||
          frame_depth_cfg[lane][fr(f)] != frame_depth_cfg[lane][fr(frame)] ||
          frame_slots_cfg[lane][fr(f)] != frame_slots_cfg[lane][fr(frame)] ||
          frame_cm_nominal_cfg[lane][fr(f)] != frame_cm_nominal_cfg[lane][fr(frame)]) begin
        return;
      end
    end

    // Sum Cm over the four frames of W
    cm_sum = 0;
    for (longint f = f1 - 4; f < f1; f++) begin
      if (frame_slots_got[lane][fr(f)] != frame_slots_cfg[lane][fr(f)] || frame_data_words[lane][fr(f)] != frame_cm[lane][fr(f)] ||
          frame_pulse_cycle[fr(f + 1)] - frame_pulse_cycle[fr(f)] < 33) begin
        return;
      end
      cm_sum += frame_cm[lane][fr(f)];
    end

    // Compare with the law
    content = frame_content_register[lane][fr(f1)];
    window = content - frame_content_register[lane][fr(f1 - 4)] + 96 * longint'(cm_sum);
    expected = cm_law(content, window, frame_cm[lane][fr(f1)], frame_depth_cfg[lane][fr(f1)],
                      frame_cm_nominal_cfg[lane][fr(f1)], frame_slots_cfg[lane][fr(f1)], 1'b0);
    if (frame_cm[lane][fr(frame)] != expected) begin
      fail($sformatf("lane %0d frame %0d Cm %0d, the law gives %0d from S %0d, W %0d from OTN_LATENCY over four frames, Cm %0d, depth %0d",
                     lane, frame, frame_cm[lane][fr(frame)], expected, content, window, frame_cm[lane][fr(f1)],
                     frame_depth_cfg[lane][fr(f1)]));
    end
    law_exact_checks[lane]++;
  endfunction

  // Check R against whole blocks. R(i+1) - R(i) + 12 Cm(i-1) is bytes(i-1) = floor((65 blocks + carry) / 8) modulo
  // 1024. Each carry fits at most one block count, because 65 > 8, so the carries left shrink to one.
  static function automatic void residue_exact(input int lane, input longint frame);
    longint raw;
    longint estimate;
    longint bytes;
    longint blocks;
    longint spare;
    bit [7:0] kept;

    // Forget the carry where the arrival estimate or a count word is missing
    if (frame - 4 < 0 || !frames_clean(lane, frame - 4, frame) || frame_full[lane][fr(frame - 2)] != FULL_NONE ||
        !frame_count_seen[lane][fr(frame - 1)] ||
        !frame_count_seen[lane][fr(frame - 2)] || frame_pulse_cycle[fr(frame - 1)] - frame_pulse_cycle[fr(frame - 2)] < 33) begin
      residue_carries[lane] = 8'hFF;
      return;
    end

    // Skip a close pulse, which keeps R and the carry
    if (frame_pulse_cycle[fr(frame)] - frame_pulse_cycle[fr(frame - 1)] < 33) begin
      return;
    end

    // Unwrap the byte count with the arrival estimate
    raw = (longint'(frame_residue[lane][fr(frame)]) - longint'(frame_residue[lane][fr(frame - 1)]) +
           12 * longint'(frame_cm[lane][fr(frame - 2)])) % 1024;
    raw = (raw + 1024) % 1024;
    estimate = arrivals_between(lane, frame - 2, frame - 1) / 8;
    bytes = estimate + ((raw - estimate) % 1024 + 1024 + 512) % 1024 - 512;

    // Keep the carries that fit
    kept = 8'h00;
    for (int carry = 0; carry < 8; carry++) begin
      if (residue_carries[lane][carry]) begin
        blocks = (8 * bytes - carry + 64) / 65;
        spare = 65 * blocks + carry - 8 * bytes;
        if (blocks >= 0 && spare >= 0 && spare <= 7) begin
          kept[spare] = 1'b1;
        end
      end
    end
    if (kept == 8'h00) begin
      fail($sformatf("lane %0d frame %0d R %0d after %0d: frame %0d's %0d bytes fit no whole number of 65-bit blocks with the carries %b that earlier frames left",
                     lane, frame, frame_residue[lane][fr(frame)], frame_residue[lane][fr(frame - 1)], frame - 2, bytes,
                     residue_carries[lane]));
      kept = 8'hFF;
    end
    if ($countones(residue_carries[lane]) == 1) begin
      residue_pinned_checks[lane]++;
    end
    residue_carries[lane] = kept;
    residue_exact_checks[lane]++;
  endfunction

  static function automatic void mapper_count_word(input int lane, input longint frame);
    law_exact(lane, frame);
    residue_exact(lane, frame);
  endfunction

  static function automatic void mapper_summary();
    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d: %0d exact law checks, %0d exact residue checks, %0d of them with one carry left", lane,
               law_exact_checks[lane], residue_exact_checks[lane], residue_pinned_checks[lane]);
    end
  endfunction

  // Frames of P = 200, which bring more than 256 blocks each
  static task automatic long_frames();
    longint law_before [4];
    note("P = 200 with a nominal count of 198, so that each frame brings about 293 blocks");
    @(frame_pulse_event);
    wait_otn_cycles(100);
    for (int lane = 0; lane < 4; lane++) begin
      law_before[lane] = law_exact_checks[lane];
      cfg_write_register(lane_address(lane, REG_SLOTS), 32'd200);
      cfg_write_register(lane_address(lane, REG_CM_NOMINAL), 32'd198);
    end
    odu_queue(13 * 200, 4 * 200, 0, 1'b0);
    wait_frames(12);
    wait_otn_cycles(100);
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("lane %0d: %0d exact law checks in frames of P = 200", lane, law_exact_checks[lane] - law_before[lane]));
      if (law_exact_checks[lane] - law_before[lane] < 3) begin
        fail($sformatf("lane %0d: only %0d exact law checks in frames of P = 200", lane, law_exact_checks[lane] - law_before[lane]));
      end
    end
  endtask

  // Underruns past 128 per lane. Dense frames at depth 8 with a nominal count of P - 1 underrun every few slots, and
  // each underrun is followed by exactly one restart after its refill, so the count must move by the restarts.
  static task automatic underrun_count_wrap();
    logic [31:0] data;
    logic [31:0] events_start [4];
    longint restarts_start [4];
    longint restarts;
    int frames;
    bit pending;
    wait_steady(2, 40);
    @(frame_pulse_event);
    wait_otn_cycles(100);

    // Note the counts
    for (int lane = 0; lane < 4; lane++) begin
      cfg_read(lane_address(lane, REG_OTN_EVENTS), events_start[lane]);
      restarts_start[lane] = count_restarts[lane];
      underrun_allowed[lane] = 1'b1;
    end

    // Drain the buffers
    note("dense frames at depth 8 with a nominal count of P - 1 until every lane has restarted 140 times");
    for (int lane = 0; lane < 4; lane++) begin
      cfg_write_register(lane_address(lane, REG_DEPTH), 32'd8);
      cfg_write_register(lane_address(lane, REG_CM_NOMINAL), 32'(run_slots - 1));
    end
    odu_queue(4 * run_slots, 4 * run_slots, 0, 1'b1);


    // Wait for the restarts
    frames = 0;
    pending = 1'b1;
    while (pending && frames < 80) begin
      @(frame_pulse_event);
      frames++;
      pending = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (count_restarts[lane] - restarts_start[lane] < 140) begin
          pending = 1'b1;
        end
      end
    end
    if (pending) begin
      fail($sformatf("lanes restarted only %0d %0d %0d %0d times in %0d dense frames", count_restarts[0] - restarts_start[0],
                     count_restarts[1] - restarts_start[1], count_restarts[2] - restarts_start[2],
                     count_restarts[3] - restarts_start[3], frames));
    end

    // Return to the run's frames, writing the configuration early in a long frame
    odu_queue(13 * run_slots, 4 * run_slots, 0, 1'b0);
    @(frame_pulse_event);
    wait_otn_cycles(20);
    for (int lane = 0; lane < 4; lane++) begin
      cfg_write_register(lane_address(lane, REG_DEPTH), 32'(run_depth));
      cfg_write_register(lane_address(lane, REG_CM_NOMINAL), 32'(run_cm_nominal));
    end
    wait_steady(3, 40);
    wait_otn_cycles(300);

    // Compare underruns with restarts
    for (int lane = 0; lane < 4; lane++) begin
      cfg_read(lane_address(lane, REG_OTN_EVENTS), data);
      restarts = count_restarts[lane] - restarts_start[lane];
      note($sformatf("lane %0d: %0d restarts after underruns, OTN_EVENTS underruns %0d then %0d", lane, restarts,
                     events_start[lane][7:0], data[7:0]));
      if (data[7:0] != 8'(longint'(events_start[lane][7:0]) + restarts)) begin
        fail($sformatf("lane %0d OTN_EVENTS counts %0d underruns over the dense frames, the lane restarted %0d times after them",
                       lane, 8'(data[7:0] - events_start[lane][7:0]), restarts));
      end
      underrun_allowed[lane] = 1'b0;
    end
  endtask

  // Content by the bench's count less S at a pulse. The bench counts a block whole from its last code group, so
  // the share of the next block already sent is added, as the lane's frac does.
  static function automatic bit content_offset(input int lane, input longint frame, output real offset);
    longint last;
    real pulse;
    offset = 0.0;
    if (!frame_content_bench_valid[lane][fr(frame)] || !frame_content_read[lane][fr(frame)] || !frames_clean(lane, frame, frame)) begin
      return 1'b0;
    end
    last = frame_blocks_sent[lane][fr(frame)] - 1;
    pulse = otn_negedge_time - real'(otn_cycle - frame_pulse_cycle[fr(frame)]) * otn_period;
    offset = real'(frame_content_bench[lane][fr(frame)]) - real'(frame_content_register[lane][fr(frame)]) +
             65.0 * (pulse - expected_time[lane][last % BLOCK_RING]) / (4.0 * rx_period_of(lane));
    return 1'b1;
  endfunction

  // Average the offset over the last frames
  static task automatic content_offsets(input int frames, output real mean [4], output real spread [4]);
    real offset;
    real low [4];
    real high [4];
    int taken [4];
    wait_frames(frames);
    wait_otn_cycles(1200);
    for (int lane = 0; lane < 4; lane++) begin
      mean[lane] = 0.0;
      taken[lane] = 0;
      low[lane] = 1.0e9;
      high[lane] = -1.0e9;
      for (longint f = frame_count - frames; f <= frame_count; f++) begin
        if (content_offset(lane, f, offset)) begin
          mean[lane] += offset;
          taken[lane]++;
          low[lane] = offset < low[lane] ? offset : low[lane];
          high[lane] = offset > high[lane] ? offset : high[lane];
        end
      end
      if (taken[lane] < frames - 1) begin
        fail($sformatf("lane %0d: content offset taken at only %0d pulses of %0d", lane, taken[lane], frames + 1));
      end
      mean[lane] = mean[lane] / real'(taken[lane] > 0 ? taken[lane] : 1);
      spread[lane] = high[lane] - low[lane];
    end
  endtask

  // Lost clocks at each edge of the block cycle. At one edge the first write after the restart reaches the read
  // side in the last cycle of the flush and must be dropped. The held latency is S / 7.987 Gb/s plus fixed delays,
  // so the bench's content less S must come back to its value before the stops. A kept block would add 65 bits.
  static task automatic lost_clock_phases();
    real base [4];
    real base_spread [4];
    real after [4];
    real after_spread [4];
    real started;
    note("clk_rx of every lane stopped for 100 ns after each of the four edges of a block");
    content_reader_on = 1'b1;

    // Take the offset before the stops
    content_offsets(8, base, base_spread);
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("lane %0d: content by the bench less S %0.1f bits, spread %0.1f over 8 pulses", lane, base[lane],
                     base_spread[lane]));
    end
    for (int position = 0; position < 4; position++) begin

      // Stop each clock after an edge at this position
      @(frame_pulse_event);
      wait_otn_cycles(random_range(300, 1200));
      started = $realtime;
      for (int lane = 0; lane < 4; lane++) begin
        disturb_begin(lane);
        do begin
          rx_rising_edge_of(lane);
        end while (rx_rises[lane] % 4 != position);
        rx_clock_run[lane] = 1'b0;
      end
      #(100.0);

      // Start the clocks and clear their lost-clock bits
      for (int lane = 0; lane < 4; lane++) begin
        rx_clock_run[lane] = 1'b1;
        disturb_end(lane, -1, loss_bound(lane, $realtime - started));
      end
      alarm_expected = alarm_expected | 16'hF000;
      #(300.0);
      cfg_write_register(ADDR_ALARM, 32'h0000_F000);
      for (int lane = 0; lane < 4; lane++) begin
        wait_restart(lane, 6000.0);
      end

      // Compare the offset after the restart
      wait_frames(2);
      content_offsets(6, after, after_spread);
      for (int lane = 0; lane < 4; lane++) begin
        note($sformatf("lane %0d stopped after edge %0d of 4: content by the bench less S %0.1f bits, spread %0.1f", lane,
                       position, after[lane], after_spread[lane]));
        if (after[lane] - base[lane] > 32.0 || after[lane] - base[lane] < -32.0) begin
          fail($sformatf("lane %0d after a stop at edge %0d of 4: content by the bench less S is %0.1f bits, %0.1f before the stops",
                         lane, position, after[lane], base[lane]));
        end
      end
    end
  endtask

  // Full-FIFO events with the grants stopped. Once a buffer holds 256 blocks nothing leaves its FIFO, so the FIFO
  // becomes full once and stays full until the grants resume.
  static task automatic full_fifo_events();
    logic [31:0] data;
    logic [7:0] earlier [4];
    for (int lane = 0; lane < 4; lane++) begin
      cfg_read(lane_address(lane, REG_OTN_RESIDUE), data);
      earlier[lane] = data[23:16];
    end
    note("grants stop for 3 us, so that every lane buffer and FIFO fills");
    odu_run = 1'b0;
    #(3000.0);
    for (int lane = 0; lane < 4; lane++) begin
      cfg_read(lane_address(lane, REG_OTN_RESIDUE), data);
      note($sformatf("lane %0d: full-FIFO events %0d, then %0d with the grants stopped", lane, earlier[lane], data[23:16]));
      if (data[23:16] != earlier[lane] + 8'd1) begin
        fail($sformatf("lane %0d OTN_RESIDUE counts %0d full-FIFO events while the grants are stopped, expected 1", lane,
                       8'(data[23:16] - earlier[lane])));
      end
    end
    odu_run = 1'b1;
  endtask

  // rst_otn_n with every clk_rx stopped in its last 100 ns. The lost counter starts from zero when the clk_otn logic
  // runs again, and each clock is back 5 ns after the release, so no lane finds its clock lost and no ALARM bit is
  // set. Each clock stops once at each level of its divide-by-2.
  static task automatic otn_reset_stopped_rx();
    logic [31:0] data;
    note("rst_otn_n with every clk_rx stopped in its last 100 ns, each clock back 5 ns after the release");
    cfg_write_register(ADDR_ALARM, 32'h0000_FFFF);
    #(200.0);
    alarm_expect(alarm_expected, "before the clk_otn resets");
    for (int parity = 0; parity < 2; parity++) begin

      // Hold the reset with every clock running, then stop the clocks
      set_otn_reset(1'b0);
      #(RESET_MIN_NS + 50.0);
      for (int lane = 0; lane < 4; lane++) begin
        do begin
          rx_rising_edge_of(lane);
        end while (rx_rises[lane] % 2 != parity);
        rx_clock_run[lane] = 1'b0;
      end
      #(100.0);

      // Release, then start the clocks
      set_otn_reset(1'b1);
      #(5.0);
      for (int lane = 0; lane < 4; lane++) begin
        rx_clock_run[lane] = 1'b1;
      end
      #(400.0);

      // Check ALARM and the lost flags
      alarm_expect(alarm_expected, $sformatf("after rst_otn_n with the clocks stopped at level %0d", parity));
      cfg_write_register(ADDR_ALARM, 32'h0000_F000);
      for (int lane = 0; lane < 4; lane++) begin
        cfg_read(lane_address(lane, REG_OTN_STATUS), data);
        if (data[15]) begin
          fail($sformatf("lane %0d OTN_STATUS %h after rst_otn_n: clk_rx lost, though the clock ran 5 ns after the release",
                         lane, data));
        end
      end
    end
  endtask

  static task automatic clk_otn_restart_checks();
    full_fifo_events();
    otn_reset_stopped_rx();
  endtask

  // Exact law checks in short frames. Dense frames of P = 84 in 336 cycles leave time to read S of every lane in
  // each frame. The first one runs on the last long frame's Cm clamped to P - 1 and drains the buffers, so an
  // underrun is allowed while the lanes settle.
  static task automatic short_frames(input int frames);
    logic [31:0] data;
    longint law_before [4];
    longint frame;
    bit reader;
    note($sformatf("%0d dense frames of P = 84 in 336 cycles, with the stored content of every lane read in each", frames));
    reader = content_reader_on;

    // Extend the watchdog over the frames
    if (watchdog_ns < $realtime + real'(frames + 40) * 336.0 * otn_period + 20000.0) begin
      watchdog_ns = $realtime + real'(frames + 40) * 336.0 * otn_period + 20000.0;
    end

    // Switch to the short frames at the next pulse
    @(frame_pulse_event);
    wait_otn_cycles(100);
    for (int lane = 0; lane < 4; lane++) begin
      law_before[lane] = law_exact_checks[lane];
      underrun_allowed[lane] = 1'b1;
      cfg_write_register(lane_address(lane, REG_SLOTS), 32'd84);
      cfg_write_register(lane_address(lane, REG_CM_NOMINAL), 32'd25);
    end
    odu_queue(336, 336, 0, 1'b1);
    content_reader_on = 1'b0;

    // Read S of every lane in each frame
    @(frame_pulse_event);
    for (int count = 0; count < frames; count++) begin
      frame = frame_count;
      wait_otn_cycles(12);
      for (int lane = 0; lane < 4; lane++) begin
        cfg_read(lane_address(lane, REG_OTN_LATENCY), data);
        if (frame_count != frame) begin
          break;
        end
        frame_content_register[lane][fr(frame)] = longint'(data[15:0]);
        frame_content_read[lane][fr(frame)] = 1'b1;
      end
      if (count == 30) begin
        for (int lane = 0; lane < 4; lane++) begin
          underrun_allowed[lane] = 1'b0;
        end
      end
      if (frame_count == frame) begin
        @(frame_pulse_event);
      end
    end
    content_reader_on = reader;
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("lane %0d: %0d exact law checks in the short frames", lane, law_exact_checks[lane] - law_before[lane]));
      if (law_exact_checks[lane] - law_before[lane] < frames - 60) begin
        fail($sformatf("lane %0d: only %0d exact law checks in %0d short frames", lane, law_exact_checks[lane] - law_before[lane],
                       frames));
      end
    end
  endtask
