// Recovery runs

  // Return within 0.1 ns after a falling edge of a lane's clk_rx, once the source has put its next word on the line
  static task automatic rx_word_edge(input int lane);
    longint cycle;
    cycle = rx_cycles[lane];
    while (rx_cycles[lane] == cycle) begin
      #(0.1);
    end
  endtask

  // One receive reset whose first comma search finds K28.5 in the chosen form. The reset is released half a clk_rx
  // period after the edge that samples the word holding K28.5, so that the search of the lane's third edge takes
  // it. The front starts at negative running disparity, so the positive form is a disparity error and the
  // negative one is not.
  static task automatic reset_comma_trial(input int lane, input int trial, input bit plus);
    logic [31:0] data;
    real started;
    real released;
    longint mark;
    longint k285_before;
    int expected;
    disturb_begin(lane);
    started = $realtime;
    k285_quiet_until[lane] = 1.0e18;
    mark = block_index[lane] + 1;
    set_rx_reset(lane, 1'b0);
    #(RESET_MIN_NS);

    // Start a hyperframe with the next word that begins at the wanted running disparity
    do begin
      rx_word_edge(lane);
    end while (line_rd[lane] != plus);
    k285_before = k285_sent[lane];
    hyperframe_at[lane] = $realtime;
    k285_quiet_until[lane] = $realtime;
    rx_word_edge(lane);
    if (k285_sent[lane] != k285_before + 1 || hyperframe_at[lane] < 1.0e17) begin
      fail($sformatf("bench: lane %0d comma trial %0d: K28.5 not put on the line at the planned word", lane, trial));
    end

    // Release at the next falling edge, half a period after the rising edge that samples the comma word
    rx_word_edge(lane);
    set_rx_reset(lane, 1'b1);
    released = $realtime;
    if (released - started < RESET_MIN_NS) begin
      fail($sformatf("bench: lane %0d comma trial %0d: reset held for %0.1f ns only", lane, trial, released - started));
    end

    // Check the lock state and then the disparity errors counted from the comma on
    relock_after_default_length(lane, started);
    cfg_read(lane_address(lane, REG_RX_ERRORS), data);
    expected = plus ? 1 : 0;
    note($sformatf("lane %0d comma trial %0d: K28.5 sent as %s after rst_rx%0d_n, RX_ERRORS %h", lane, trial,
                   plus ? "10'h283" : "10'h17C", lane, data));
    if (int'(data[31:16]) != expected || data[15:0] != 0) begin
      fail($sformatf("lane %0d comma trial %0d: RX_ERRORS %h after rst_rx%0d_n and a first comma sent as %s, expected %0d disparity errors and no code violation",
                     lane, trial, data, lane, plus ? "10'h283" : "10'h17C", expected));
    end
    wait_relock(lane, $sformatf("comma trial %0d", trial));
  endtask

  // Both comma forms twice on every lane, the lanes side by side
  static task automatic reset_comma_trials();
    note("rst_rxN_n released just after a K28.5 of each form, so that the first comma search finds it");
    for (int trial = 0; trial < 4; trial++) begin
      fork
        reset_comma_trial(0, trial, trial % 2 == 0);
        reset_comma_trial(1, trial, trial % 2 == 0);
        reset_comma_trial(2, trial, trial % 2 == 0);
        reset_comma_trial(3, trial, trial % 2 == 0);
      join
      wait_frames(1);
    end
    check_all_registers("after the comma trials");
  endtask

  static task automatic test_rx_reset_comma();
    watchdog_ns = 100000.0;
    bring_up();
    wait_steady(2, 40);
    note_dropped();
    reset_comma_trials();
    finish_run(500);
  endtask

  // Start the design again from all resets with the run's configuration and frames, following each lane's blocks
  // across the restart as after a receive reset
  static task automatic fresh_start();
    longint mark [4];
    real started;
    bit reader;

    // Let a read of the content reader end before the register port is reset
    reader = content_reader_on;
    content_reader_on = 1'b0;
    do begin
      #(cfg_period);
    end while (cfg_busy);
    started = $realtime;
    for (int l = 0; l < 4; l++) begin
      disturb_begin(l);
      mark[l] = block_index[l] + 1;
    end
    bring_up();

    // Allow for the blocks that the resets flush, up to a full buffer after a stop of the grants
    for (int l = 0; l < 4; l++) begin
      automatic int lane = l;
      fork
        begin
          expect_relock(lane, mark[lane], started);
          disturb_max_gap[lane] += 256;
        end
      join_none
    end
    for (int l = 0; l < 4; l++) begin
      wait_restart(l, 10000.0);
    end
    content_reader_on = reader;
  endtask

  // Set the frame shape that the multiplexer repeats: its length, its grants and their pattern. An offset of -1
  // leaves that place of the pattern unused.
  static function automatic void odu_shape(input int length, input int grants, input int period, input int offsets [5],
                                           input bit dense);
    odu_next_length.delete();
    odu_next_grants.delete();
    odu_next_start.delete();
    odu_next_dense.delete();
    odu_frame_length = length;
    odu_grants = grants;
    odu_grant_start = 0;
    odu_period = period;
    odu_offsets = offsets;
    odu_dense = dense;
  endfunction

  // Switch to the nominal frame at a depth, from all resets when the run already has traffic
  static task automatic nominal_start(input int depth);
    run_depth = depth;
    run_slots = SLOTS_DEFAULT;
    run_cm_nominal = CM_NOMINAL_DEFAULT;
    odu_shape(13 * run_slots, 4 * run_slots, 13, '{0, 3, 6, 9, -1}, 1'b0);
    if (otn_checks_on) begin
      fresh_start();
    end else begin
      bring_up();
    end
    content_reader_on = 1'b1;
    note($sformatf("nominal frames of %0d cycles, P %0d, depth %0d", odu_frame_length, run_slots, depth));
  endtask

  // Read S of every lane some cycles after a pulse, and check it against 65 x depth, each lane within its own
  // bounds
  static task automatic lane_content_near_depth(input longint frame, input int low [4], input int high [4],
                                                input string when);
    logic [31:0] data;
    int deviation;
    for (int lane = 0; lane < 4; lane++) begin
      cfg_read(lane_address(lane, REG_OTN_LATENCY), data);
      deviation = int'(data[15:0]) - 65 * effective_depth(frame_depth_cfg[lane][fr(frame)]);
      note($sformatf("lane %0d %s: S %0d bits, %0d from 65 x depth", lane, when, data[15:0], deviation));
      if (frame_count != frame) begin
        fail($sformatf("bench: S of lane %0d %s read after the next pulse", lane, when));
      end else begin
        frame_content_register[lane][fr(frame)] = longint'(data[15:0]);
        frame_content_read[lane][fr(frame)] = 1'b1;
      end
      if (deviation < low[lane] || deviation > high[lane]) begin
        fail($sformatf("lane %0d %s: S %0d bits, %0d from 65 x depth %0d, expected %0d..%0d", lane, when, data[15:0],
                       deviation, effective_depth(frame_depth_cfg[lane][fr(frame)]), low[lane], high[lane]));
      end
    end
  endtask

  static task automatic content_near_depth(input longint frame, input int low, input int high, input string when);
    lane_content_near_depth(frame, '{low, low, low, low}, '{high, high, high, high}, when);
  endtask

  // rst_otn_n at a random point of a nominal frame, released 1.5 to 3 us and then 4 to 13 us before the next
  // pulse. Until that pulse the lane holds its content at the depth by dropping the oldest blocks in its buffer,
  // so S at the pulse is 65 x depth plus at most one block that arrived since the last drop and the fraction
  // term, and the lane sends the oldest block held from its first data slot on. Nothing is dropped at the FIFO.
  static task automatic otn_reset_starts();
    logic [31:0] data;
    real lead_ns;
    longint first;
    if (watchdog_ns < $realtime + 200000.0) begin
      watchdog_ns = $realtime + 200000.0;
    end
    wait_steady(2, 40);
    for (int trial = 0; trial < 2; trial++) begin
      lead_ns = trial == 0 ? random_real(1500.0, 3000.0) : random_real(4000.0, 13000.0);
      @(frame_pulse_event);
      #(real'(odu_frame_length) * otn_period - lead_ns - RESET_MIN_NS);
      note($sformatf("rst_otn_n for 200 ns, released %0.0f ns before the next pulse", lead_ns));
      for (int l = 0; l < 4; l++) begin
        disturb_begin(l);
      end
      set_otn_reset(1'b0);
      #(RESET_MIN_NS);
      set_otn_reset(1'b1);
      for (int l = 0; l < 4; l++) begin
        demap_sync_after_cycle[l] = otn_cycle + 20;
        disturb_end(l, -1, NEVER);
        restart_at_depth[l] = 1'b1;
      end

      // S at the first pulse and at the next
      @(frame_pulse_event);
      first = frame_count;
      wait_otn_cycles(200);
      content_near_depth(first, -65, 130, $sformatf("at the first pulse after reset %0d", trial));
      for (int l = 0; l < 4; l++) begin
        wait_restart(l, 8000.0);
      end
      @(frame_pulse_event);
      wait_otn_cycles(200);
      content_near_depth(first + 1, -65, 130 + 96, $sformatf("one frame later, after reset %0d", trial));

      // No block dropped at the FIFO since the reset cleared the counters, and no underrun
      for (int l = 0; l < 4; l++) begin
        cfg_read(lane_address(l, REG_RX_FIFO), data);
        if (data[15:0] != 0) begin
          fail($sformatf("lane %0d RX_FIFO counts %0d blocks dropped since rst_otn_n %0d", l, data[15:0], trial));
        end
        cfg_read(lane_address(l, REG_OTN_EVENTS), data);
        if (data[7:0] != 0) begin
          fail($sformatf("lane %0d OTN_EVENTS counts %0d underruns since rst_otn_n %0d", l, data[7:0], trial));
        end
      end
    end
  endtask

  static task automatic test_otn_reset_start();
    watchdog_ns = 100000.0;
    nominal_start(64);
    otn_reset_starts();
    finish_run(500);
  endtask

  // One frame cut short among frames of the run's shape, with the grants going on in their pattern from its pulse.
  // The short frame moves the content by its arrivals less the data words that it carried, and the frame after it
  // still runs on the count from before. The short frame measures nothing, so the next count takes the nominal
  // count's arrivals, and from the third pulse on the content is back within the settling bound of the law with W
  // from the last frame (-73 to +72 bits), widened by one word for the frame whose W is the nominal count's. At
  // the first two pulses that bound is widened by the move, as the bench counts it, and 65 bits for its estimate.
  // No block may be lost or dropped, and the lane must not underrun.
  static task automatic short_frame_trial(input int length, input string what);
    logic [31:0] fifo_before [4];
    logic [31:0] events_before [4];
    logic [31:0] data;
    longint expected_before [4];
    longint short;
    longint move;
    int low [4];
    int high [4];
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_RX_FIFO), fifo_before[l]);
      cfg_read(lane_address(l, REG_OTN_EVENTS), events_before[l]);
      expected_before[l] = mismatch_expected[l];
    end
    odu_queue(length, 100000, 0, 1'b0);
    odu_queue(odu_frame_length, odu_grants, 0, 1'b0);
    @(frame_pulse_event);
    short = frame_count;
    note($sformatf("%s: frame %0d lasts %0d cycles, among frames of %0d", what, short, length, odu_next_length[0]));

    // S at the three pulses after the short frame
    for (int k = 1; k <= 3; k++) begin
      @(frame_pulse_event);
      wait_otn_cycles(200);
      for (int l = 0; l < 4; l++) begin
        move = arrivals_between(l, short, short + 1) - 96 * longint'(frame_data_words[l][fr(short)]);
        low[l] = k < 3 && move < 0 ? -170 + int'(move) - 65 : -170;
        high[l] = k < 3 && move > 0 ? 170 + int'(move) + 65 : 170;
      end
      lane_content_near_depth(short + k, low, high, $sformatf("%0d pulses after the %s", k, what));
    end

    // Nothing dropped and no underrun, one slot mismatch for each frame whose slots differ from P
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_RX_FIFO), data);
      if (data[15:0] != fifo_before[l][15:0]) begin
        fail($sformatf("lane %0d RX_FIFO counts %0d blocks dropped after the %s", l, 16'(data[15:0] - fifo_before[l][15:0]),
                       what));
      end
      cfg_read(lane_address(l, REG_OTN_EVENTS), data);
      if (data[7:0] != events_before[l][7:0]) begin
        fail($sformatf("lane %0d OTN_EVENTS counts %0d underruns after the %s", l, 8'(data[7:0] - events_before[l][7:0]), what));
      end
      if (longint'(8'(data[23:16] - events_before[l][23:16])) != mismatch_expected[l] - expected_before[l] ||
          mismatch_expected[l] == expected_before[l]) begin
        fail($sformatf("lane %0d slot mismatches moved by %0d after the %s, expected %0d", l,
                       8'(data[23:16] - events_before[l][23:16]), what, mismatch_expected[l] - expected_before[l]));
      end
    end
  endtask

  // A close pulse and a short frame among nominal frames at a random depth, then a close pulse among frames of
  // 2,600 cycles at depth 211
  static task automatic short_frame_trials();
    if (watchdog_ns < $realtime + 300000.0) begin
      watchdog_ns = $realtime + 300000.0;
    end
    nominal_start(random_range(20, 100));
    wait_steady(2, 40);
    wait_otn_cycles(400);
    short_frame_trial(random_range(2, 32), "close pulse");
    short_frame_trial(random_range(3060, 7257), "short frame");

    // Frames of 2,600 cycles with grants at 0, 2, 5 and 7 of every 10
    odu_shape(2600, 4 * 260, 10, '{0, 2, 5, 7, -1}, 1'b0);
    run_depth = 211;
    run_slots = 260;
    run_cm_nominal = 198;
    fresh_start();
    note($sformatf("frames of %0d cycles, P %0d, depth %0d", odu_frame_length, run_slots, run_depth));
    wait_steady(3, 40);
    wait_otn_cycles(400);
    short_frame_trial(random_range(2, 32), "close pulse in frames of 2,600 cycles");
  endtask

  static task automatic test_close_pulse();
    watchdog_ns = 100000.0;
    short_frame_trials();
    finish_run(500);
  endtask

  // Note each lane's RX_FIFO and the bench's count of blocks dropped, and allow drops until told otherwise
  static task automatic drops_open(output logic [31:0] fifo [4], output longint dropped [4]);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_RX_FIFO), fifo[l]);
      dropped[l] = count_dropped[l];
      drop_allowed_until[l] = 1.0e18;
    end
  endtask

  // Close the drops at a pulse. Every block dropped since they opened leaves one gap in the lane's stream, so once
  // the lanes have read past the gaps RX_FIFO[15:0] must have moved by the blocks missing from the stream, and must
  // not move again.
  static task automatic drops_close(input logic [31:0] fifo [4], input longint dropped [4], input int frames,
                                    input string what);
    logic [31:0] data;
    logic [31:0] closed [4];
    longint counted;
    for (int l = 0; l < 4; l++) begin
      drop_allowed_until[l] = $realtime;
    end
    wait_otn_cycles(100);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_RX_FIFO), closed[l]);
    end
    wait_frames(frames);
    wait_otn_cycles(100);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_RX_FIFO), data);
      counted = longint'(16'(closed[l][15:0] - fifo[l][15:0]));
      note($sformatf("lane %0d %s: %0d blocks dropped by RX_FIFO, %0d missing from the stream, %0d dropped later", l,
                     what, counted, count_dropped[l] - dropped[l], 16'(data[15:0] - closed[l][15:0])));
      if (counted == 0) begin
        fail($sformatf("bench: lane %0d %s: the FIFO dropped no block, so it never filled", l, what));
      end
      if (count_dropped[l] - dropped[l] != counted) begin
        fail($sformatf("lane %0d %s: RX_FIFO counts %0d blocks dropped, %0d are missing from the stream", l, what, counted,
                       count_dropped[l] - dropped[l]));
      end
      if (data[15:0] != closed[l][15:0]) begin
        fail($sformatf("lane %0d %s: RX_FIFO counts %0d more blocks dropped once grants were back", l, what,
                       16'(data[15:0] - closed[l][15:0])));
      end
    end
  endtask

  // S of a lane at a pulse as the content reader took it
  static function automatic longint content_at(input int lane, input longint frame);
    if (!frame_content_read[lane][fr(frame)]) begin
      fail($sformatf("bench: S of lane %0d at pulse %0d was not read", lane, frame));
    end
    return frame_content_register[lane][fr(frame)];
  endfunction

  // Mark the FIFO state of the frame under way and of the frames that follow
  static function automatic void mark_full(input int state);
    for (int l = 0; l < 4; l++) begin
      full_marking[l] = state;
      frame_full[l][fr(frame_count)] = state;
    end
  endfunction

  // Grants held low for 3,300 cycles inside a nominal frame at depth 100. The buffer and the FIFO fill within
  // about 1,500 cycles, and the FIFO drops blocks. The frame that holds the stop still runs on the count from
  // before it, which at best matches the client, so a FIFO that is full when grants return stays at its top
  // until that frame ends. Its closing pulse applies the drain count, P - 1 = 1,280, which reads only about 16
  // blocks a frame more than arrive, so the first slots of the next frame still find the FIFO at its top. Blocks
  // may therefore be dropped until the pulse that ends the first frame on the drain count, and never after it.
  // While S is more than 2,112 bits above D the law keeps P - 1 even with W of the nominal count, so S must fall
  // by 96 x 1,280 less the 121,845 bits that arrive, 1,035 bits less the fraction term, at each pulse.
  static task automatic grant_stop_nominal();
    logic [31:0] fifo [4];
    longint dropped [4];
    longint stop;
    longint earlier;
    longint later;
    int start;
    int depth_bits;
    int drain;
    nominal_start(100);
    wait_steady(3, 40);
    @(frame_pulse_event);
    stop = frame_count;
    drops_open(fifo, dropped);
    start = random_range(600, odu_frame_length - 3300 - 300);
    wait_otn_cycles(start - int'(otn_cycle - frame_pulse_cycle[fr(stop)]));
    note($sformatf("grants held low for 3,300 cycles from cycle %0d of frame %0d", odu_cycle_in_frame, stop));
    mark_full(FULL_MAYBE);
    for (int l = 0; l < 4; l++) begin
      frame_full[l][fr(stop)] = FULL_SURE;
    end
    odu_hold_grants = 1'b1;
    wait_otn_cycles(3300);
    odu_hold_grants = 1'b0;
    wait_frames(2);
    mark_full(FULL_NONE);
    drops_close(fifo, dropped, 2, "after grants held low for 3,300 cycles");
    wait_otn_cycles(600);

    // The drain count after the stop, and S falling at each pulse after it
    depth_bits = 65 * effective_depth(run_depth);
    for (int l = 0; l < 4; l++) begin
      drain = cm_drain(frame_cm[l][fr(stop)], run_cm_nominal, run_slots);
      if (!frame_count_seen[l][fr(stop + 1)] || frame_cm[l][fr(stop + 1)] != drain) begin
        fail($sformatf("lane %0d: Cm %0d after the frame with the stop, expected the drain count %0d", l,
                       frame_cm[l][fr(stop + 1)], drain));
      end
      for (longint k = stop + 2; k <= stop + 4; k++) begin
        earlier = content_at(l, k - 1);
        later = content_at(l, k);
        note($sformatf("lane %0d pulse %0d after the stop: Cm %0d, S %0d bits, %0d from 65 x depth", l, k - stop,
                       frame_cm[l][fr(k)], later, later - depth_bits));
        if (earlier - depth_bits > 2112 + 130 && later > earlier - 900) begin
          fail($sformatf("lane %0d: S %0d bits at pulse %0d after the stop, %0d at the one before; the drain count takes at least 970 bits a frame",
                         l, later, k - stop, earlier));
        end
      end
    end
  endtask

  // A 100 ns loss of signal in mid-traffic. The lane relocks as after any loss, and the flush may take a full
  // buffer of 256 blocks on top of what a loss at the depth costs.
  static task automatic los_flush(input int lane);
    real started;
    longint mark;
    disturb_begin(lane);
    started = $realtime;
    drop_allowed_until[lane] = started;
    k285_quiet_until[lane] = 1.0e18;
    mark = block_index[lane] + 1;
    los_request[lane] = 1'b1;
    #(100.0);
    k285_quiet_until[lane] = $realtime + 100.0;
    los_request[lane] = 1'b0;
    expect_relock(lane, mark, started);
    disturb_max_gap[lane] += 256;
  endtask

  // Grants held low for 3,300 cycles from about cycle 4,000 of a nominal frame at depth 8, so that every FIFO
  // fills, then a 100 ns loss of signal on lanes 0 and 2 at about cycle 9,000 of the same frame. The loss flushes
  // the buffer, which then refills only to the refill level, so it also clears the frame's full mark. The pulse
  // that ends the frame applies the nominal count on lanes 0 and 2, whose frame is disturbed, and the drain count
  // on lanes 1 and 3, whose FIFO stays full. On lanes 0 and 2 the next pulse applies the nominal count too, no
  // underrun follows, and replacement blocks come only until the lane restarts after the loss, which is no
  // earlier than the content reaches the refill level. The word that ends the refill may leave S up to two blocks
  // below the depth, and the next two frames run on the nominal count, not on one that the law set from S, so S
  // is held within 170 bits of 65 x depth (the settling bound widened by a word) only from the fourth pulse after
  // the stop, and within the content bound once six frames are clean. The flush hides the gaps of blocks dropped
  // before it, so RX_FIFO on these lanes is only checked to have moved before the loss and not after the restart.
  // The bench keeps the frame's full mark on every lane, which its law checks use only where frames are clean, and
  // the loss leaves this one disturbed.
  static task automatic grant_stop_los();
    logic [31:0] data;
    logic [31:0] fifo [4];
    logic [31:0] fifo_after [4];
    logic [31:0] events [4];
    longint dropped [4];
    longint replaced [4];
    longint replaced_after [4];
    longint stop;
    longint content;
    int start;
    int depth_bits;
    int nominal;
    int drain;
    int taken;
    bit los_lane [4] = '{1'b1, 1'b0, 1'b1, 1'b0};
    if (watchdog_ns < $realtime + 300000.0) begin
      watchdog_ns = $realtime + 300000.0;
    end
    nominal_start(8);
    wait_steady(3, 40);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), events[l]);
      replaced[l] = count_replacements[l];
    end

    // Stop the grants inside one frame
    @(frame_pulse_event);
    stop = frame_count;
    drops_open(fifo, dropped);
    start = random_range(3800, 4200);
    wait_otn_cycles(start - int'(otn_cycle - frame_pulse_cycle[fr(stop)]));
    note($sformatf("grants held low for 3,300 cycles from cycle %0d of frame %0d at depth 8", odu_cycle_in_frame, stop));
    mark_full(FULL_MAYBE);
    for (int l = 0; l < 4; l++) begin
      frame_full[l][fr(stop)] = FULL_SURE;
    end
    odu_hold_grants = 1'b1;
    wait_otn_cycles(3300);
    odu_hold_grants = 1'b0;

    // Lose the signal of lanes 0 and 2 later in the same frame
    wait_otn_cycles(random_range(8800, 9200) - int'(otn_cycle - frame_pulse_cycle[fr(stop)]));
    if (frame_count != stop) begin
      fail("bench: the loss of signal falls after the frame with the grant stop");
    end
    note($sformatf("loss of signal for 100 ns on lanes 0 and 2 at cycle %0d of frame %0d", odu_cycle_in_frame, stop));
    for (int l = 0; l < 4; l++) begin
      if (los_lane[l]) begin
        full_marking[l] = FULL_NONE;
      end
    end
    fork
      los_flush(0);
      los_flush(2);
    join
    alarm_expected = alarm_expected | lock_bit(0) | lock_bit(2);
    for (int l = 0; l < 4; l += 2) begin
      wait_restart(l, 8000.0);
      replaced_after[l] = count_replacements[l];
      restart_level_check(l, "after the loss of signal in the frame with the grant stop", 1'b1);
      cfg_read(lane_address(l, REG_RX_FIFO), fifo_after[l]);
    end
    cfg_write_register(ADDR_ALARM, 32'(lock_bit(0) | lock_bit(2)));

    // Close the drops of lanes 1 and 3 at the pulse that ends their first frame on the drain count
    wait_frames(2);
    for (int l = 0; l < 4; l++) begin
      full_marking[l] = FULL_NONE;
      frame_full[l][fr(frame_count)] = FULL_NONE;
      drop_allowed_until[l] = $realtime;
    end
    wait_frames(7);
    wait_otn_cycles(600);

    // Check the counts, the drops and the content of each lane
    depth_bits = 65 * effective_depth(run_depth);
    for (int l = 0; l < 4; l++) begin
      drain = cm_drain(frame_cm[l][fr(stop)], run_cm_nominal, run_slots);
      cfg_read(lane_address(l, REG_RX_FIFO), data);
      note($sformatf("lane %0d: %0d blocks dropped by RX_FIFO, %0d missing from the stream, Cm %0d then %0d after the frame",
                     l, 16'(data[15:0] - fifo[l][15:0]), count_dropped[l] - dropped[l], frame_cm[l][fr(stop + 1)],
                     frame_cm[l][fr(stop + 2)]));
      if (!frame_count_seen[l][fr(stop + 1)] || !frame_count_seen[l][fr(stop + 2)]) begin
        fail($sformatf("bench: lane %0d count words after the frame with the grant stop not seen", l));
        continue;
      end
      if (data[15:0] == fifo[l][15:0]) begin
        fail($sformatf("bench: lane %0d: the FIFO dropped no block, so it never filled", l));
      end

      // Lanes 1 and 3 apply the drain count, and every dropped block leaves a gap
      if (!los_lane[l]) begin
        if (count_dropped[l] - dropped[l] != longint'(16'(data[15:0] - fifo[l][15:0]))) begin
          fail($sformatf("lane %0d: RX_FIFO counts %0d blocks dropped, %0d are missing from the stream", l,
                         16'(data[15:0] - fifo[l][15:0]), count_dropped[l] - dropped[l]));
        end
        if (frame_cm[l][fr(stop + 1)] != drain) begin
          fail($sformatf("lane %0d: Cm %0d after the frame with the stop, expected the drain count %0d", l,
                         frame_cm[l][fr(stop + 1)], drain));
        end
        continue;
      end
      if (data[15:0] != fifo_after[l][15:0]) begin
        fail($sformatf("lane %0d: RX_FIFO counts %0d blocks dropped after the restart from the loss of signal", l,
                       16'(data[15:0] - fifo_after[l][15:0])));
      end

      // The nominal count at the pulse that ends the frame with the loss, and again at the next pulse
      nominal = cm_disturbed(run_cm_nominal, run_slots);
      if (drain == nominal) begin
        fail($sformatf("bench: lane %0d: the drain count %0d equals the nominal count", l, drain));
      end
      if (frame_cm[l][fr(stop + 1)] != nominal) begin
        fail($sformatf("lane %0d: Cm %0d at the pulse that ends the frame with a full FIFO and a loss of signal, expected the nominal count %0d, not the drain count %0d",
                       l, frame_cm[l][fr(stop + 1)], nominal, drain));
      end
      if (frame_cm[l][fr(stop + 2)] != cm_law(0, 0, frame_cm[l][fr(stop + 1)], run_depth, run_cm_nominal, run_slots, 1'b1)) begin
        fail($sformatf("lane %0d: Cm %0d at the pulse after the frame with the loss of signal, expected the nominal count %0d",
                       l, frame_cm[l][fr(stop + 2)], run_cm_nominal));
      end

      // No underrun, and replacement blocks only until the restart
      cfg_read(lane_address(l, REG_OTN_EVENTS), data);
      if (data[7:0] != events[l][7:0]) begin
        fail($sformatf("lane %0d: OTN_EVENTS counts %0d underruns after a full FIFO and a loss of signal in one frame",
                       l, 8'(data[7:0] - events[l][7:0])));
      end
      note($sformatf("lane %0d: %0d replacement blocks until the restart after the loss of signal, %0d after it", l,
                     replaced_after[l] - replaced[l], count_replacements[l] - replaced_after[l]));
      if (replaced_after[l] == replaced[l]) begin
        fail($sformatf("bench: lane %0d sent no replacement block after the loss of signal", l));
      end
      if (count_replacements[l] != replaced_after[l]) begin
        fail($sformatf("lane %0d: %0d replacement blocks after the restart from the loss of signal", l,
                       count_replacements[l] - replaced_after[l]));
      end

      // Hold S near the depth once the law has set the count again
      for (longint k = stop + 1; k <= frame_count; k++) begin
        content = content_at(l, k);
        if (k <= stop + 5) begin
          note($sformatf("lane %0d pulse %0d after the stop: Cm %0d, S %0d bits, %0d from 65 x depth", l, k - stop,
                         frame_cm[l][fr(k)], content, content - depth_bits));
        end
        if (k >= stop + 4 && (content - depth_bits > 170 || content - depth_bits < -170)) begin
          fail($sformatf("lane %0d: S %0d bits at pulse %0d after the stop and the loss of signal, %0d from 65 x depth, expected within 170",
                         l, content, k - stop, content - depth_bits));
        end
      end
      content_check(l, stop + 7, frame_count, "grant_stop_los", taken);
      if (taken < 2) begin
        fail($sformatf("lane %0d: content bound checked at only %0d pulses after the loss of signal", l, taken));
      end
    end
  endtask

  // Grants held low for 5,200 cycles from about cycle 3,000 of a nominal frame at depth 8, and a 100 ns loss of
  // signal on lanes 0 and 2 at a random point 100 to 1,500 cycles into the stop. No FIFO is full yet at the loss,
  // and lanes 0 and 2 relock and fill their buffer and FIFO again while the grants are still stopped, so every
  // FIFO is full after the last cause of the frame. The pulse that ends the frame must apply the drain count on
  // every lane, although the frame is disturbed on lanes 0 and 2, and on those lanes the next pulse applies the
  // nominal count or, where the FIFO was still full, the drain count again. The refill of lanes 0 and 2 ends at
  // the first data slot after the grants return, so they send no replacement block at all. Blocks may be dropped
  // until the pulse that ends the first frame on the drain count, every one counted in RX_FIFO[15:0] and missing
  // from the stream, and never after it. No lane underruns.
  static task automatic grant_stop_los_inside();
    logic [31:0] data;
    logic [31:0] fifo [4];
    logic [31:0] events [4];
    longint dropped [4];
    longint replaced [4];
    longint stop;
    longint stop_cycle;
    int start;
    int loss;
    int remaining;
    int drain;
    int nominal;
    bit steady;
    if (watchdog_ns < $realtime + 200000.0) begin
      watchdog_ns = $realtime + 200000.0;
    end

    // Go on from the nominal frames at depth 8 that grant_stop_los leaves, or start them. Lanes 1 and 3 may then
    // still run on P - 1 well above the depth, so that their count at the stop is the drain count either way.
    steady = run_depth == 8 && run_slots == SLOTS_DEFAULT && run_cm_nominal == CM_NOMINAL_DEFAULT &&
             odu_frame_length == 13 * SLOTS_DEFAULT;
    for (int l = 0; l < 4; l++) begin
      steady = steady && cfg_depth[l] == 8 && lane_steady(l, 3);
    end
    if (!steady) begin
      nominal_start(8);
      wait_steady(3, 40);
    end
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), events[l]);
    end

    // Stop the grants inside the frame under way, or the next one if it is too far on
    if (odu_cycle_in_frame > 2000) begin
      @(frame_pulse_event);
    end
    stop = frame_count;
    drops_open(fifo, dropped);
    for (int l = 0; l < 4; l++) begin
      replaced[l] = count_replacements[l];
    end
    start = random_range(2800, 3200) - int'(otn_cycle - frame_pulse_cycle[fr(stop)]);
    loss = random_range(100, 1500);
    if (start < 1) begin
      fail($sformatf("bench: the grant stop comes %0d cycles late", 1 - start));
      start = 1;
    end
    wait_otn_cycles(start);
    stop_cycle = otn_cycle;
    note($sformatf("grants held low for 5,200 cycles from cycle %0d of frame %0d at depth 8", odu_cycle_in_frame, stop));
    mark_full(FULL_MAYBE);
    for (int l = 0; l < 4; l++) begin
      frame_full[l][fr(stop)] = FULL_SURE;
    end
    odu_hold_grants = 1'b1;

    // Lose the signal of lanes 0 and 2 early in the stop. The bench knows a disturbed frame and a restart by the
    // replacement blocks, and this refill sends none, so mark both here. The lanes may drop blocks again once
    // they relock.
    wait_otn_cycles(loss);
    note($sformatf("loss of signal for 100 ns on lanes 0 and 2 at cycle %0d of frame %0d, %0d cycles into the grant stop",
                   odu_cycle_in_frame, frame_count, int'(otn_cycle - stop_cycle)));
    fork
      los_flush(0);
      los_flush(2);
    join
    alarm_expected = alarm_expected | lock_bit(0) | lock_bit(2);
    for (int l = 0; l < 4; l += 2) begin
      frame_disturbed_bench[l][fr(frame_count)] = 1'b1;
      restart_unmarked[l] = 1'b1;
      drop_allowed_until[l] = 1.0e18;
      cfg_read(lane_address(l, REG_RX_FIFO), data);
      if (data[15:0] != fifo[l][15:0]) begin
        fail($sformatf("bench: lane %0d dropped %0d blocks before the loss of signal, so its FIFO filled before the cause",
                       l, 16'(data[15:0] - fifo[l][15:0])));
      end
    end

    // Give the grants back within the same frame
    remaining = 5200 - int'(otn_cycle - stop_cycle);
    if (remaining < 2700) begin
      fail($sformatf("bench: lanes 0 and 2 relock only %0d cycles before the grants return, too late to fill again",
                     remaining));
    end
    wait_otn_cycles(remaining);
    odu_hold_grants = 1'b0;
    for (int l = 0; l < 4; l += 2) begin
      wait_restart(l, 8000.0);
      restart_level_check(l, "after the loss of signal inside the grant stop", 1'b0);
    end
    if (frame_count != stop) begin
      fail($sformatf("bench: the grants return or lanes 0 and 2 restart after frame %0d of the stop", stop));
    end
    cfg_write_register(ADDR_ALARM, 32'(lock_bit(0) | lock_bit(2)));

    // Close the drops at the pulse that ends the first frame on the drain count
    wait_frames(2);
    mark_full(FULL_NONE);
    drops_close(fifo, dropped, 1, "after a loss of signal inside a grant stop");

    // Check the counts, underruns and replacement blocks
    for (int l = 0; l < 4; l++) begin
      drain = cm_drain(frame_cm[l][fr(stop)], run_cm_nominal, run_slots);
      note($sformatf("lane %0d: Cm %0d in the frame with the grant stop, then %0d and %0d, drain count %0d", l,
                     frame_cm[l][fr(stop)], frame_cm[l][fr(stop + 1)], frame_cm[l][fr(stop + 2)], drain));
      if (drain == cm_disturbed(run_cm_nominal, run_slots)) begin
        fail($sformatf("bench: lane %0d: the drain count %0d equals the nominal count", l, drain));
      end
      if (!frame_count_seen[l][fr(stop)] || !frame_count_seen[l][fr(stop + 1)] || frame_cm[l][fr(stop + 1)] != drain) begin
        fail($sformatf("lane %0d: Cm %0d at the pulse that ends the frame with the grant stop%s, expected the drain count %0d",
                       l, frame_cm[l][fr(stop + 1)], l % 2 == 0 ? " and the loss of signal" : "", drain));
      end
      cfg_read(lane_address(l, REG_OTN_EVENTS), data);
      if (data[7:0] != events[l][7:0]) begin
        fail($sformatf("lane %0d: OTN_EVENTS counts %0d underruns after a loss of signal inside a grant stop", l,
                       8'(data[7:0] - events[l][7:0])));
      end
      if (l % 2 == 1) begin
        continue;
      end
      nominal = cm_law(0, 0, frame_cm[l][fr(stop + 1)], run_depth, run_cm_nominal, run_slots, 1'b1);
      drain = cm_drain(frame_cm[l][fr(stop + 1)], run_cm_nominal, run_slots);
      if (!frame_count_seen[l][fr(stop + 2)] || (frame_cm[l][fr(stop + 2)] != nominal && frame_cm[l][fr(stop + 2)] != drain)) begin
        fail($sformatf("lane %0d: Cm %0d at the pulse after the frame with the loss of signal, expected the nominal count %0d or the drain count %0d",
                       l, frame_cm[l][fr(stop + 2)], nominal, drain));
      end
      note($sformatf("lane %0d: %0d replacement blocks from the loss of signal on", l, count_replacements[l] - replaced[l]));
      if (count_replacements[l] != replaced[l]) begin
        fail($sformatf("lane %0d: %0d replacement blocks after a loss of signal inside a grant stop, which refills before any data slot",
                       l, count_replacements[l] - replaced[l]));
      end
    end
  endtask

  // Grants stopped for twelve whole frames of 1,205 cycles with a grant in every cycle but the last, P = 301,
  // CM_NOMINAL = 91 and depth 40. Every stopped frame has a full FIFO from the second on and applies the drain
  // count, which climbs to nominal + 64 = 155, so the first frame with grants runs on it and reads about 93 blocks
  // more than arrive. Blocks may be dropped until the pulse that ends that frame. The content then falls to the
  // depth within four pulses of the grants' return (about 2.4 frames at the drain count, and the law's prediction
  // two pulses ahead) and stays within 170 bits of it, the settling bound widened by a word, and within the
  // content bound wherever the six frames before a pulse were clean.
  static task automatic grant_stop_short_frames();
    logic [31:0] fifo [4];
    longint dropped [4];
    longint back;
    longint content;
    int depth_bits;
    int taken;
    odu_shape(1205, 4 * 301, 13, '{0, 3, 6, 9, -1}, 1'b1);
    run_depth = 40;
    run_slots = 301;
    run_cm_nominal = 91;
    fresh_start();
    note($sformatf("frames of %0d cycles with a grant in every cycle, P %0d, depth %0d", odu_frame_length, run_slots,
                   run_depth));
    wait_steady(3, 40);
    @(frame_pulse_event);
    drops_open(fifo, dropped);
    odu_hold_frames = 12;
    mark_full(FULL_NONE);
    for (int l = 0; l < 4; l++) begin
      full_marking[l] = FULL_MAYBE;
    end
    wait_frames(3);
    mark_full(FULL_SURE);
    wait_frames(10);
    back = frame_count;
    note($sformatf("grants stopped for twelve frames, back from frame %0d", back));
    mark_full(FULL_MAYBE);
    wait_frames(1);
    mark_full(FULL_NONE);
    drops_close(fifo, dropped, 2, "after grants stopped for twelve frames");
    wait_frames(14);
    wait_otn_cycles(600);

    // The drain count in the first frame back, then S at the depth from the fourth pulse after the return
    depth_bits = 65 * effective_depth(run_depth);
    for (int l = 0; l < 4; l++) begin
      if (!frame_count_seen[l][fr(back)] || frame_cm[l][fr(back)] != cm_drain(run_cm_nominal + 64, run_cm_nominal, run_slots)) begin
        fail($sformatf("lane %0d: Cm %0d in the first frame after the stopped frames, expected the drain count %0d", l,
                       frame_cm[l][fr(back)], cm_drain(run_cm_nominal + 64, run_cm_nominal, run_slots)));
      end
      for (longint k = back; k <= frame_count; k++) begin
        content = content_at(l, k);
        if (k <= back + 6) begin
          note($sformatf("lane %0d pulse %0d after the return: Cm %0d, S %0d bits, %0d from 65 x depth", l, k - back,
                         frame_cm[l][fr(k)], content, content - depth_bits));
        end
        if (k >= back + 4 && (content - depth_bits > 170 || content - depth_bits < -170)) begin
          fail($sformatf("lane %0d: S %0d bits at pulse %0d after the return, %0d from 65 x depth, expected within 170", l,
                         content, k - back, content - depth_bits));
        end
      end
      content_check(l, back + 4, frame_count, "grant_stop", taken);
      if (taken < 5) begin
        fail($sformatf("lane %0d: content bound checked at only %0d pulses after the return", l, taken));
      end
    end
  endtask

  static task automatic grant_stops();
    if (watchdog_ns < $realtime + 300000.0) begin
      watchdog_ns = $realtime + 300000.0;
    end
    grant_stop_nominal();
    grant_stop_los();
    grant_stop_los_inside();
    grant_stop_short_frames();
  endtask

  static task automatic test_grant_stop();
    watchdog_ns = 100000.0;
    grant_stops();
    finish_run(500);
  endtask

  // Find the refill levels that may have ended a lane's last refill. The restart block may complete in the data
  // word after the slot that ended REFILL, and REFILL may go on past a pulse, so a restart found in the first data
  // word of a frame may belong to the level of that frame or of the one before. A level that the bench cannot
  // know is taken as 8 for the low end and 244 for the high end.
  static function automatic bit restart_levels(input int lane, input string what, output int low, output int high,
                                               output bit first_word);
    longint frame;
    int earlier;
    frame = restart_frame[lane];
    low = 8;
    high = 244;
    first_word = 1'b0;
    if (frame < 1 || !frame_count_seen[lane][fr(frame)]) begin
      fail($sformatf("bench: lane %0d restarts %s in frame %0d, whose count word was not seen", lane, what, frame));
      return 1'b0;
    end
    low = refill_level(frame_cm[lane][fr(frame)], frame_cm_nominal_cfg[lane][fr(frame)],
                       frame_slots_cfg[lane][fr(frame)], frame_depth_cfg[lane][fr(frame)]);
    high = low;
    first_word = 1'b1;
    for (int slot = 1; slot < restart_slot[lane]; slot++) begin
      if (slot_is_data(slot, frame_cm[lane][fr(frame)], frame_slots_cfg[lane][fr(frame)])) begin
        first_word = 1'b0;
      end
    end
    if (first_word) begin
      if (frame_count_seen[lane][fr(frame - 1)]) begin
        earlier = refill_level(frame_cm[lane][fr(frame - 1)], frame_cm_nominal_cfg[lane][fr(frame - 1)],
                               frame_slots_cfg[lane][fr(frame - 1)], frame_depth_cfg[lane][fr(frame - 1)]);
        low = earlier < low ? earlier : low;
        high = earlier > high ? earlier : high;
      end else begin
        low = 8;
        high = 244;
      end
    end
    return 1'b1;
  endfunction

  // The restart after a refill comes no earlier than the content reaches the refill level. When the lane delivers
  // the restart block, the blocks that the bench has sent from it on are at least the content at the slot that
  // ended REFILL, because a block reaches the buffer only after the bench has sent it. Where the grants run in
  // their pattern while the lane refills, the restart also comes no later than RESTART_SPARE blocks above the
  // level, so a lane that refills to the depth where the level lies below it fails.
  static function automatic void restart_level_check(input int lane, input string what, input bit near_level);
    longint frame;
    int low;
    int high;
    int spare;
    bit first_word;
    if (!restart_levels(lane, what, low, high, first_word)) begin
      return;
    end
    frame = restart_frame[lane];
    note($sformatf("lane %0d restarts %s at slot %0d of frame %0d (Cm %0d): %0d blocks sent from the restart block on, refill level %0d%s, depth %0d",
                   lane, what, restart_slot[lane], frame, frame_cm[lane][fr(frame)], restart_held[lane], low,
                   high != low ? $sformatf(" or %0d", high) : "", effective_depth(frame_depth_cfg[lane][fr(frame)])));
    if (restart_held[lane] < longint'(low)) begin
      fail($sformatf("lane %0d restarts %s with %0d blocks sent from the restart block on, below the refill level %0d (depth %0d, Cm %0d, nominal %0d)",
                     lane, what, restart_held[lane], low, effective_depth(frame_depth_cfg[lane][fr(frame)]),
                     frame_cm[lane][fr(frame)], frame_cm_nominal_cfg[lane][fr(frame)]));
    end
    spare = first_word ? RESTART_SPARE + 2 : RESTART_SPARE;
    if (near_level && restart_held[lane] > longint'(high + spare)) begin
      fail($sformatf("lane %0d restarts %s with %0d blocks sent from the restart block on, more than %0d above the refill level %0d (depth %0d, Cm %0d, nominal %0d)",
                     lane, what, restart_held[lane], spare, high, effective_depth(frame_depth_cfg[lane][fr(frame)]),
                     frame_cm[lane][fr(frame)], frame_cm_nominal_cfg[lane][fr(frame)]));
    end
  endfunction

  // A 100 ns loss of signal on lanes 0 and 2 at a random cycle of the frame under way, and their restarts. A drop
  // window that is already closed stays closed.
  static task automatic refill_loss(input int first_cycle, input int last_cycle, input string what, output longint frame,
                                    output logic [31:0] fifo [4], output longint replaced [4], output longint dropped [4]);
    real closed [4];
    int cycles;
    frame = frame_count;
    cycles = random_range(first_cycle, last_cycle) - int'(otn_cycle - frame_pulse_cycle[fr(frame)]);
    if (cycles < 1) begin
      fail($sformatf("bench: the loss of signal %s comes %0d cycles late", what, 1 - cycles));
      cycles = 1;
    end
    wait_otn_cycles(cycles);
    if (frame_count != frame) begin
      fail($sformatf("bench: the loss of signal %s falls after frame %0d", what, frame));
    end
    note($sformatf("loss of signal for 100 ns on lanes 0 and 2 at cycle %0d of frame %0d, %s", odu_cycle_in_frame,
                   frame_count, what));
    for (int l = 0; l < 4; l++) begin
      closed[l] = drop_allowed_until[l];
    end
    fork
      los_flush(0);
      los_flush(2);
    join
    alarm_expected = alarm_expected | lock_bit(0) | lock_bit(2);
    for (int l = 0; l < 4; l++) begin
      if (l % 2 == 0) begin
        drop_allowed_until[l] = closed[l] < drop_allowed_until[l] ? closed[l] : drop_allowed_until[l];
        wait_restart(l, 8000.0);
        restart_level_check(l, $sformatf("after the loss of signal %s", what), 1'b1);
      end
      replaced[l] = l % 2 == 0 ? restart_replaced[l] : count_replacements[l];
      dropped[l] = l % 2 == 0 ? dropped_at_restart[l] : count_dropped[l];
    end
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_RX_FIFO), fifo[l]);
    end
    cfg_write_register(ADDR_ALARM, 32'(lock_bit(0) | lock_bit(2)));
  endtask

  // Check every lane after a loss of signal on lanes 0 and 2 in frame loss, whose count word carries P - 1. Lanes
  // 0 and 2 count no underrun, apply the nominal count at the two pulses after the loss, send replacement blocks
  // only until their restart and miss no block after it. Lanes 1 and 3 count no underrun, send no replacement
  // block, and while S is more than 2,112 bits above the depth it falls by at least 900 bits a frame from the
  // pulse of frame falling on. Events, replaced and lost are taken at the start of the case, the rest at the
  // restarts.
  static task automatic refill_case_checks(input longint loss, input longint falling, input logic [31:0] events [4],
                                           input longint replaced [4], input longint lost [4],
                                           input logic [31:0] fifo [4], input longint restarted [4],
                                           input longint dropped [4], input string what);
    logic [31:0] data;
    longint earlier;
    longint later;
    int depth_bits;
    int expected;
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), data);
      note($sformatf("lane %0d %s: %0d underruns, Cm %0d in the frame of the loss, then %0d and %0d", l, what,
                     8'(data[7:0] - events[l][7:0]), frame_cm[l][fr(loss)], frame_cm[l][fr(loss + 1)],
                     frame_cm[l][fr(loss + 2)]));
      if (data[7:0] != events[l][7:0]) begin
        fail($sformatf("lane %0d %s: OTN_EVENTS counts %0d underruns", l, what, 8'(data[7:0] - events[l][7:0])));
      end
      cfg_read(lane_address(l, REG_RX_FIFO), data);
      if (data[15:0] != fifo[l][15:0]) begin
        fail($sformatf("lane %0d %s: RX_FIFO counts %0d blocks dropped after the loss of signal", l, what,
                       16'(data[15:0] - fifo[l][15:0])));
      end
      if (count_lost[l] != lost[l]) begin
        fail($sformatf("lane %0d %s: %0d blocks missing from the stream", l, what, count_lost[l] - lost[l]));
      end

      // Lanes 0 and 2: the nominal count at two pulses, and client blocks only from the restart on
      if (l % 2 == 0) begin
        if (!frame_count_seen[l][fr(loss)] || !frame_count_seen[l][fr(loss + 1)] || !frame_count_seen[l][fr(loss + 2)]) begin
          fail($sformatf("bench: lane %0d %s: count words of the frames from the loss on not seen", l, what));
          continue;
        end
        if (frame_cm[l][fr(loss)] != frame_slots_cfg[l][fr(loss)] - 1) begin
          fail($sformatf("bench: lane %0d %s: Cm %0d in the frame of the loss, not P - 1", l, what, frame_cm[l][fr(loss)]));
        end
        for (longint k = loss + 1; k <= loss + 2; k++) begin
          expected = k == loss + 1 ? cm_disturbed(frame_cm_nominal_cfg[l][fr(loss)], frame_slots_cfg[l][fr(loss)]) :
                     cm_law(0, 0, frame_cm[l][fr(loss + 1)], frame_depth_cfg[l][fr(loss + 1)],
                            frame_cm_nominal_cfg[l][fr(loss + 1)], frame_slots_cfg[l][fr(loss + 1)], 1'b1);
          if (frame_cm[l][fr(k)] != expected) begin
            fail($sformatf("lane %0d %s: Cm %0d at pulse %0d after the loss of signal, expected the nominal count %0d from Cm %0d",
                           l, what, frame_cm[l][fr(k)], k - loss, expected, frame_cm[l][fr(k - 1)]));
          end
        end
        note($sformatf("lane %0d %s: %0d replacement blocks until the restart, %0d after it", l, what,
                       restarted[l] - replaced[l], count_replacements[l] - restarted[l]));
        if (restarted[l] == replaced[l]) begin
          fail($sformatf("bench: lane %0d %s sent no replacement block after the loss of signal", l, what));
        end
        if (count_replacements[l] != restarted[l]) begin
          fail($sformatf("lane %0d %s: %0d replacement blocks after the restart from the loss of signal", l, what,
                         count_replacements[l] - restarted[l]));
        end
        if (count_dropped[l] != dropped[l]) begin
          fail($sformatf("lane %0d %s: %0d blocks missing from the stream after the restart", l, what,
                         count_dropped[l] - dropped[l]));
        end
        continue;
      end

      // Lanes 1 and 3: no replacement, and S falling at P - 1
      if (count_replacements[l] != replaced[l] || count_dropped[l] != dropped[l]) begin
        fail($sformatf("lane %0d %s: %0d replacement blocks on a lane without a loss, %0d blocks missing from the stream after it",
                       l, what, count_replacements[l] - replaced[l], count_dropped[l] - dropped[l]));
      end
      depth_bits = 65 * effective_depth(run_depth);
      for (longint k = falling; k <= frame_count; k++) begin
        earlier = content_at(l, k - 1);
        later = content_at(l, k);
        if (k <= loss + 2) begin
          note($sformatf("lane %0d %s, pulse of frame %0d: Cm %0d, S %0d bits, %0d from 65 x depth", l, what, k,
                         frame_cm[l][fr(k)], later, later - depth_bits));
        end
        if (earlier - depth_bits > 2112 + 130 && later > earlier - 900) begin
          fail($sformatf("lane %0d %s: S %0d bits at the pulse of frame %0d, %0d at the one before; P - 1 takes at least 970 bits a frame",
                         l, what, later, k, earlier));
        end
      end
    end
  endtask

  // DEPTH at 100 for eight steady frames, then written to 8 on every lane, a fall of 92 blocks. From the second
  // pulse after the write the count words carry P - 1 while the content falls, and lanes 0 and 2 lose their
  // signal at a random cycle of the third frame after the write. The refill level of that frame is the depth plus
  // 1.5 blocks for each of the P - 1 - CM_NOMINAL = 11 words, 25 blocks at depth 8, so a restart at the depth
  // alone shows as too few blocks sent from the restart block on.
  static task automatic refill_after_depth_fall();
    logic [31:0] events [4];
    logic [31:0] fifo [4];
    longint replaced [4];
    longint lost [4];
    longint restarted [4];
    longint dropped [4];
    longint written;
    longint loss;
    nominal_start(100);
    wait_steady(8, 60);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), events[l]);
      replaced[l] = count_replacements[l];
      lost[l] = count_lost[l];
    end

    // Lower the depth early in a frame
    @(frame_pulse_event);
    wait_otn_cycles(300);
    written = frame_count;
    note($sformatf("DEPTH written from 100 to 8 on every lane in frame %0d", written));
    for (int l = 0; l < 4; l++) begin
      cfg_write_register(lane_address(l, REG_DEPTH), 32'd8);
    end
    run_depth = 8;
    wait_frames(3);
    refill_loss(600, odu_frame_length - 1200, "while the content falls to a lower depth", loss, fifo, restarted, dropped);
    while (frame_count < loss + 2) begin
      @(frame_pulse_event);
    end
    wait_otn_cycles(600);
    refill_case_checks(loss, written + 3, events, replaced, lost, fifo, restarted, dropped, "after the depth fall");
  endtask

  // Grants held low for 3,300 cycles inside a nominal frame at depth 8, so that every buffer and FIFO fills and
  // the next pulses apply the drain count, P - 1. Blocks may be dropped until the pulse that ends the first frame
  // on the drain count. Lanes 0 and 2 then lose their signal at a random cycle of the third frame after the stop,
  // whose count word still carries P - 1.
  static task automatic refill_after_grant_stop();
    logic [31:0] events [4];
    logic [31:0] fifo [4];
    logic [31:0] after [4];
    longint dropped [4];
    longint replaced [4];
    longint lost [4];
    longint restarted [4];
    longint kept [4];
    longint stop;
    longint loss;
    int start;
    int drain;
    nominal_start(8);
    wait_steady(3, 40);
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), events[l]);
      replaced[l] = count_replacements[l];
      lost[l] = count_lost[l];
    end

    // Stop the grants inside one frame
    @(frame_pulse_event);
    stop = frame_count;
    drops_open(fifo, dropped);
    start = random_range(600, odu_frame_length - 3300 - 300);
    wait_otn_cycles(start - int'(otn_cycle - frame_pulse_cycle[fr(stop)]));
    note($sformatf("grants held low for 3,300 cycles from cycle %0d of frame %0d at depth 8", odu_cycle_in_frame, stop));
    mark_full(FULL_MAYBE);
    for (int l = 0; l < 4; l++) begin
      frame_full[l][fr(stop)] = FULL_SURE;
    end
    odu_hold_grants = 1'b1;
    wait_otn_cycles(3300);
    odu_hold_grants = 1'b0;
    wait_frames(2);
    mark_full(FULL_NONE);
    drops_close(fifo, dropped, 1, "after grants held low for 3,300 cycles at depth 8");

    // Lose the signal in the third frame after the stop
    refill_loss(1000, odu_frame_length - 1200, "three frames after the grant stop", loss, after, restarted, kept);
    if (loss != stop + 3) begin
      fail($sformatf("bench: the loss of signal falls in frame %0d, %0d after the stop", loss, loss - stop));
    end
    while (frame_count < loss + 2) begin
      @(frame_pulse_event);
    end
    wait_otn_cycles(600);

    // The drain count after the stop on every lane, then the checks of the loss
    for (int l = 0; l < 4; l++) begin
      drain = cm_drain(frame_cm[l][fr(stop)], run_cm_nominal, run_slots);
      if (!frame_count_seen[l][fr(stop + 1)] || frame_cm[l][fr(stop + 1)] != drain) begin
        fail($sformatf("lane %0d: Cm %0d after the frame with the stop, expected the drain count %0d", l,
                       frame_cm[l][fr(stop + 1)], drain));
      end
    end
    refill_case_checks(loss, stop + 2, events, replaced, lost, after, restarted, kept, "after the grant stop");
  endtask

  // A 100 ns loss of signal on every lane at a random cycle of the frame under way, and the restarts. A drop window
  // that is already closed stays closed.
  static task automatic loss_on_every_lane(input int first_cycle, input int last_cycle, input string what,
                                           output longint frame);
    real closed [4];
    int cycles;
    frame = frame_count;
    cycles = random_range(first_cycle, last_cycle) - int'(otn_cycle - frame_pulse_cycle[fr(frame)]);
    if (cycles < 1) begin
      fail($sformatf("bench: the loss of signal %s comes %0d cycles late", what, 1 - cycles));
      cycles = 1;
    end
    wait_otn_cycles(cycles);
    if (frame_count != frame) begin
      fail($sformatf("bench: the loss of signal %s falls after frame %0d", what, frame));
    end
    note($sformatf("loss of signal for 100 ns on every lane at cycle %0d of frame %0d, %s", odu_cycle_in_frame,
                   frame_count, what));
    for (int l = 0; l < 4; l++) begin
      closed[l] = drop_allowed_until[l];
    end
    fork
      los_flush(0);
      los_flush(1);
      los_flush(2);
      los_flush(3);
    join
    alarm_expected = alarm_expected | lock_bit(0) | lock_bit(1) | lock_bit(2) | lock_bit(3);
    for (int l = 0; l < 4; l++) begin
      drop_allowed_until[l] = closed[l] < drop_allowed_until[l] ? closed[l] : drop_allowed_until[l];
      wait_restart(l, 8000.0);
      restart_level_check(l, $sformatf("after the loss of signal %s", what), 1'b1);
    end
    cfg_write_register(ADDR_ALARM, 32'(lock_bit(0) | lock_bit(1) | lock_bit(2) | lock_bit(3)));
  endtask

  // The nominal count near and above P - 1 at the pulse that ends a disturbed frame. Pulse i + 1 ends frame i and
  // applies the nominal count that pulse i applied, clamped to the P - 1 of frame i and to that of frame i + 1,
  // which pulse i + 1 applies itself. A write is in use from the first pulse that comes 100 ns or more after it,
  // and every write below comes microseconds before the pulse that is to apply it.
  //
  // Pulse a applies P = 1,284 (frames of 13 x 1,284 = 16,692 cycles), nominal 1,281 and depth 100. A loss of
  // signal on every lane disturbs frame a, and pulse a + 1 must apply 1,281. The nominal count with bit 2 set
  // would be 1,285, above P - 1 = 1,283, so a compare that reads that bit wrong shows as 1,283. The depth keeps
  // the lanes from underrunning while they read 1,281 words a frame against about 1,272 that arrive.
  //
  // Pulse a + 1 applies nominal 1,290, written in frame a, with P still 1,284. SLOTS = 1,300 is written in frame
  // a + 1 and applies at pulse a + 2, with frames of 16,900 cycles. A second loss disturbs frame a + 1, so pulse
  // a + 2 must apply 1,283, the P - 1 of frame a + 1, where the P - 1 of frame a + 2 alone would allow 1,290.
  static task automatic disturbed_nominal_near_limit();
    logic [31:0] events [4];
    logic [31:0] data;
    longint first;
    longint second;
    longint frame;
    int slots_plan [3] = '{1284, 1284, 1300};
    int nominal_plan [2] = '{1281, 1290};
    int slots_ending;
    int slots_next;
    int nominal;
    int expected;
    if (watchdog_ns < $realtime + 100000.0) begin
      watchdog_ns = $realtime + 100000.0;
    end

    // Switch every lane at the next pulse, leaving time for the writes to reach it
    if (odu_frame_length - odu_cycle_in_frame < 3000) begin
      @(frame_pulse_event);
      wait_otn_cycles(100);
    end
    run_depth = 100;
    run_slots = slots_plan[0];
    run_cm_nominal = nominal_plan[0];
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), events[l]);
      cfg_write_register(lane_address(l, REG_DEPTH), 32'(run_depth));
      cfg_write_register(lane_address(l, REG_SLOTS), 32'(run_slots));
      cfg_write_register(lane_address(l, REG_CM_NOMINAL), 32'(run_cm_nominal));
    end
    odu_queue(13 * run_slots, 4 * run_slots, 0, 1'b0);
    note($sformatf("frames of %0d cycles, P %0d, nominal count %0d, depth %0d from the next pulse", 13 * run_slots,
                   run_slots, run_cm_nominal, run_depth));
    @(frame_pulse_event);

    // Disturb the first frame, and raise the nominal count above P - 1 from its closing pulse on
    loss_on_every_lane(600, 3000, "with the nominal count 2 below P - 1", first);
    run_cm_nominal = nominal_plan[1];
    for (int l = 0; l < 4; l++) begin
      cfg_write_register(lane_address(l, REG_CM_NOMINAL), 32'(run_cm_nominal));
    end
    while (frame_count == first) begin
      @(frame_pulse_event);
    end

    // Disturb the second frame, and widen P from its closing pulse on
    loss_on_every_lane(600, 3000, "with the nominal count above P - 1", second);
    run_slots = slots_plan[2];
    for (int l = 0; l < 4; l++) begin
      cfg_write_register(lane_address(l, REG_SLOTS), 32'(run_slots));
    end
    odu_queue(13 * run_slots, 4 * run_slots, 0, 1'b0);
    note($sformatf("P %0d and frames of %0d cycles from the next pulse", run_slots, 13 * run_slots));
    while (frame_count == second) begin
      @(frame_pulse_event);
    end
    wait_otn_cycles(200);
    if (second != first + 1) begin
      fail($sformatf("bench: the second loss of signal falls in frame %0d, %0d after the first", second, second - first));
    end

    // Check the count at the pulse that ends each disturbed frame
    for (int l = 0; l < 4; l++) begin
      for (int step = 0; step < 2; step++) begin
        frame = first + step;
        slots_ending = frame_slots_cfg[l][fr(frame)];
        slots_next = frame_slots_cfg[l][fr(frame + 1)];
        nominal = frame_cm_nominal_cfg[l][fr(frame)];
        if (slots_ending != slots_plan[step] || slots_next != slots_plan[step + 1] || nominal != nominal_plan[step]) begin
          fail($sformatf("bench: lane %0d frame %0d runs on P %0d and nominal %0d before P %0d, planned %0d and %0d before %0d",
                         l, frame, slots_ending, nominal, slots_next, slots_plan[step], nominal_plan[step],
                         slots_plan[step + 1]));
        end
        expected = nominal;
        if (expected > slots_ending - 1) begin
          expected = slots_ending - 1;
        end
        if (expected > slots_next - 1) begin
          expected = slots_next - 1;
        end
        if (!frame_count_seen[l][fr(frame + 1)]) begin
          fail($sformatf("bench: lane %0d: count word of frame %0d not seen", l, frame + 1));
          continue;
        end
        note($sformatf("lane %0d: Cm %0d at the pulse that ends disturbed frame %0d (P %0d, then %0d, nominal %0d), %0d replacement blocks in it",
                       l, frame_cm[l][fr(frame + 1)], frame, slots_ending, slots_next, nominal,
                       frame_replacements[l][fr(frame)]));
        if (frame_cm[l][fr(frame + 1)] != expected) begin
          fail($sformatf("lane %0d: Cm %0d at the pulse that ends disturbed frame %0d, expected the nominal count %0d within P - 1 = %0d of that frame and %0d of the next",
                         l, frame_cm[l][fr(frame + 1)], frame, expected, slots_ending - 1, slots_next - 1));
        end
      end

      // No underrun on the nominal count
      cfg_read(lane_address(l, REG_OTN_EVENTS), data);
      if (data[7:0] != events[l][7:0]) begin
        fail($sformatf("lane %0d: OTN_EVENTS counts %0d underruns with the nominal count near P - 1", l,
                       8'(data[7:0] - events[l][7:0])));
      end
    end
  endtask

  // Bound on S at the three pulses after a lane's last restart, from the specification's No drop guarantee. The
  // content (FIFO count plus buffer fill) is at most level + 4 blocks at the restart. For E > 0 the rest of the
  // frame reads more than arrives, and for E <= 0 it raises the content by less than 96 x (|E| + 1) bits. The two
  // frames after it run on the nominal count and raise S by less than one word (96 bits) each. S adds the gearbox
  // fill (up to 64 bits) and the fraction term (up to 65 bits):
  //
  //   S < 65 x (level + 4) + 96 x (1 - E if E <= 0, else 0) + 2 x 96 + 64 + 65 bits.
  //
  // At the level's top of 244 that is 16,441 bits (252.9 blocks). A restart in the first data word of a frame may
  // belong to the frame before, so the larger bound of the two frames is taken. The bound leaves out how far an
  // E > 0 frame lowers the content after a restart, so it is loose for a restart early in such a frame.
  static function automatic longint restart_content_bound(input int lane);
    longint frame;
    longint top;
    longint bound;
    int excess;
    int low;
    int high;
    bit first_word;
    if (!restart_levels(lane, "before the content bound", low, high, first_word)) begin
      return 0;
    end
    frame = restart_frame[lane];
    bound = 0;
    for (longint f = first_word ? frame - 1 : frame; f <= frame; f++) begin
      if (!frame_count_seen[lane][fr(f)]) begin
        fail($sformatf("bench: lane %0d: count word of frame %0d not seen, so the content bound after the restart is unknown",
                       lane, f));
        return 0;
      end
      excess = refill_excess(frame_cm[lane][fr(f)], frame_cm_nominal_cfg[lane][fr(f)], frame_slots_cfg[lane][fr(f)]);
      top = 65 * longint'(refill_level(frame_cm[lane][fr(f)], frame_cm_nominal_cfg[lane][fr(f)],
                                       frame_slots_cfg[lane][fr(f)], frame_depth_cfg[lane][fr(f)]) + 4);
      if (excess <= 0) begin
        top += 96 * longint'(1 - excess);
      end
      bound = top > bound ? top : bound;
    end
    return bound + 2 * 96 + 64 + 65;
  endfunction

  // Write the frame shape's configuration to every lane and switch the multiplexer to the shape at the next pulse,
  // leaving the writes time to reach it
  static task automatic switch_frames(input int slots, input int cm_nominal, input int depth, input int length,
                                      input int grants, input int offsets [5]);
    if (odu_frame_length - odu_cycle_in_frame < 3000) begin
      @(frame_pulse_event);
      wait_otn_cycles(100);
    end
    run_slots = slots;
    run_cm_nominal = cm_nominal;
    run_depth = depth;
    for (int l = 0; l < 4; l++) begin
      cfg_write_register(lane_address(l, REG_DEPTH), 32'(depth));
      cfg_write_register(lane_address(l, REG_SLOTS), 32'(slots));
      cfg_write_register(lane_address(l, REG_CM_NOMINAL), 32'(cm_nominal));
    end
    @(frame_pulse_event);
    odu_shape(length, grants, 13, offsets, 1'b0);
    note($sformatf("frames of %0d cycles with %0d grants in pattern %0d %0d %0d %0d %0d of 13, P %0d, nominal count %0d, depth %0d from frame %0d",
                   length, grants, offsets[0], offsets[1], offsets[2], offsets[3], offsets[4], slots, cm_nominal, depth,
                   frame_count));
  endtask

  // Checks after the restarts of lanes 0 and 2, once the third pulse after the later one has passed: no underrun on
  // any lane since the case began, and on lanes 0 and 2 no block dropped or missing after the restart, no
  // replacement block after it and S at those three pulses below restart_content_bound
  static task automatic restart_content_checks(input logic [31:0] events [4], input logic [31:0] fifo [4],
                                               input longint replaced [4], input longint lost [4], input string what);
    logic [31:0] data;
    longint bound;
    longint content;
    longint frame;
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), data);
      if (data[7:0] != events[l][7:0]) begin
        fail($sformatf("lane %0d %s: OTN_EVENTS counts %0d underruns", l, what, 8'(data[7:0] - events[l][7:0])));
      end
      if (l % 2 == 1) begin
        continue;
      end
      cfg_read(lane_address(l, REG_RX_FIFO), data);
      note($sformatf("lane %0d %s: RX_FIFO counts %0d blocks dropped after the restart", l, what,
                     16'(data[15:0] - fifo[l][15:0])));
      if (data[15:0] != fifo[l][15:0]) begin
        fail($sformatf("lane %0d %s: RX_FIFO counts %0d blocks dropped after the restart", l, what,
                       16'(data[15:0] - fifo[l][15:0])));
      end
      if (count_lost[l] != lost[l] || count_replacements[l] != replaced[l]) begin
        fail($sformatf("lane %0d %s: %0d blocks missing from the stream and %0d replacement blocks after the restart", l,
                       what, count_lost[l] - lost[l], count_replacements[l] - replaced[l]));
      end
      frame = restart_frame[l];
      bound = restart_content_bound(l);
      for (longint k = frame + 1; k <= frame + 3; k++) begin
        content = content_at(l, k);
        note($sformatf("lane %0d %s, pulse %0d after the restart: Cm %0d, S %0d bits (%0.1f blocks), bound %0d",
                       l, what, k - frame, frame_cm[l][fr(k)], content, real'(content) / 65.0, bound));
        if (content >= bound) begin
          fail($sformatf("lane %0d %s: S %0d bits at pulse %0d after the restart in frame %0d (Cm %0d, nominal %0d, depth %0d), not below %0d",
                         l, what, content, k - frame, frame, frame_cm[l][fr(frame)], frame_cm_nominal_cfg[l][fr(frame)],
                         effective_depth(frame_depth_cfg[l][fr(frame)]), bound));
        end
      end
    end
  endtask

  // Wait for the third pulse after the later restart of lanes 0 and 2, and for S to be read there
  static task automatic wait_after_restarts();
    longint last;
    last = restart_frame[0] > restart_frame[2] ? restart_frame[0] : restart_frame[2];
    while (frame_count < last + 3) begin
      @(frame_pulse_event);
    end
    wait_otn_cycles(600);
  endtask

  // DEPTH raised by 189 blocks, from 8 to 197, on every lane with the nominal frame, so that the law runs the lanes
  // at nominal - 64 while the content rises. Lanes 0 and 2 lose their signal early in a frame whose count word
  // carries nominal - 64 (E = -64). Its refill level is the depth less 96 blocks, 101, and the rest of the frame
  // reads 64 words (about 95 blocks) fewer than the client brings, so the frame ends near the depth. A lane that
  // refilled to the depth would end it near 278 blocks, above the 272 that the buffer and a FIFO of 16 entries
  // hold. The case goes on from the nominal frames at depth 8 that refill_after_grant_stop leaves, whose lanes 0
  // and 2 run on the nominal count after their refill, or starts them.
  static task automatic refill_below_nominal();
    logic [31:0] events [4];
    logic [31:0] fifo_start [4];
    logic [31:0] fifo [4];
    logic [31:0] data;
    longint replaced [4];
    longint dropped [4];
    longint lost [4];
    longint written;
    longint loss;
    bit running;
    string what;
    what = "after a loss of signal in a frame on nominal - 64";
    running = run_depth == 8 && run_slots == SLOTS_DEFAULT && run_cm_nominal == CM_NOMINAL_DEFAULT &&
              odu_frame_length == 13 * SLOTS_DEFAULT;
    for (int l = 0; l < 4; l++) begin
      running = running && cfg_depth[l] == 8 && disturb_state[l] == 0 && !seq_in_refill[l] && seq_next[l] >= 0;
    end
    if (!running) begin
      nominal_start(8);
      wait_steady(3, 40);
    end
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), events[l]);
      cfg_read(lane_address(l, REG_RX_FIFO), fifo_start[l]);
      lost[l] = count_lost[l];
    end

    // Raise the depth early enough for the next pulse to apply it
    if (odu_frame_length - odu_cycle_in_frame < 3000) begin
      @(frame_pulse_event);
      wait_otn_cycles(100);
    end
    written = frame_count;
    run_depth = 197;
    for (int l = 0; l < 4; l++) begin
      cfg_write_register(lane_address(l, REG_DEPTH), 32'(run_depth));
    end
    note($sformatf("DEPTH written from 8 to %0d on every lane in frame %0d", run_depth, written));

    // Find the first frame whose count word carries nominal - 64 on lanes 0 and 2
    do begin
      @(frame_pulse_event);
      wait_otn_cycles(60);
    end while (frame_count < written + 4 &&
               !(frame_count_seen[0][fr(frame_count)] && frame_cm[0][fr(frame_count)] == run_cm_nominal - 64 &&
                 frame_count_seen[2][fr(frame_count)] && frame_cm[2][fr(frame_count)] == run_cm_nominal - 64));
    if (frame_cm[0][fr(frame_count)] != run_cm_nominal - 64 || frame_cm[2][fr(frame_count)] != run_cm_nominal - 64) begin
      fail($sformatf("bench: lanes 0 and 2 carry Cm %0d and %0d in frame %0d, %0d after the DEPTH write, not nominal - 64",
                     frame_cm[0][fr(frame_count)], frame_cm[2][fr(frame_count)], frame_count, frame_count - written));
    end
    refill_loss(200, 800, "early in a frame on nominal - 64", loss, fifo, replaced, dropped);
    for (int l = 0; l < 4; l += 2) begin
      if (restart_frame[l] != loss) begin
        fail($sformatf("bench: lane %0d restarts in frame %0d, after frame %0d of the loss of signal", l,
                       restart_frame[l], loss));
      end
    end
    wait_after_restarts();

    // Check underruns, drops and S, and that lanes 1 and 3 drop nothing
    restart_content_checks(events, fifo, replaced, lost, what);
    for (int l = 1; l < 4; l += 2) begin
      cfg_read(lane_address(l, REG_RX_FIFO), data);
      if (data[15:0] != fifo_start[l][15:0] || count_lost[l] != lost[l]) begin
        fail($sformatf("lane %0d %s on lanes 0 and 2: RX_FIFO counts %0d blocks dropped, %0d missing from the stream",
                       l, what, 16'(data[15:0] - fifo_start[l][15:0]), count_lost[l] - lost[l]));
      end
    end
  endtask

  // Grants held low for 3,300 cycles inside one frame of the run's shape, so that every buffer and FIFO fills and
  // drops blocks and the pulse that ends the frame applies the drain count. Lanes 0 and 2 then lose their signal
  // 2,700 to 4,000 cycles before the end of the frame on the drain count and refill to its level, which the
  // excess of both callers puts at the top of 244. The level then covers the excess only as far as the top allows,
  // and the frame's reads above the client's mean take the rest. Lanes 1 and 3 may drop blocks until the pulse that
  // ends the frame on the drain count.
  static task automatic refill_on_drain_count(input string what);
    logic [31:0] events [4];
    logic [31:0] fifo [4];
    logic [31:0] after [4];
    logic [31:0] closed [4];
    logic [31:0] data;
    longint dropped [4];
    longint replaced [4];
    longint kept [4];
    longint lost [4];
    longint stop;
    longint loss;
    int start;
    int drain;
    int excess;
    for (int l = 0; l < 4; l++) begin
      cfg_read(lane_address(l, REG_OTN_EVENTS), events[l]);
    end

    // Stop the grants in the frame under way, or the next one if it is too far on
    if (odu_cycle_in_frame > odu_frame_length - 3300 - 1500) begin
      @(frame_pulse_event);
    end
    stop = frame_count;
    drops_open(fifo, dropped);
    start = random_range(odu_cycle_in_frame + 300, odu_frame_length - 3300 - 300);
    wait_otn_cycles(start - int'(otn_cycle - frame_pulse_cycle[fr(stop)]));
    note($sformatf("grants held low for 3,300 cycles from cycle %0d of frame %0d at depth %0d", odu_cycle_in_frame, stop,
                   run_depth));
    mark_full(FULL_MAYBE);
    for (int l = 0; l < 4; l++) begin
      frame_full[l][fr(stop)] = FULL_SURE;
    end
    odu_hold_grants = 1'b1;
    wait_otn_cycles(3300);
    odu_hold_grants = 1'b0;

    // Lose the signal of lanes 0 and 2 late in the frame on the drain count
    @(frame_pulse_event);
    refill_loss(odu_frame_length - 4000, odu_frame_length - 2700, what, loss, after, replaced, kept);
    for (int l = 0; l < 4; l += 2) begin
      full_marking[l] = FULL_NONE;
      lost[l] = count_lost[l];
    end

    // Close the drops of lanes 1 and 3 at the pulse that ends the frame on the drain count
    while (frame_count < stop + 2) begin
      @(frame_pulse_event);
    end
    mark_full(FULL_NONE);
    for (int l = 1; l < 4; l += 2) begin
      drop_allowed_until[l] = $realtime;
      cfg_read(lane_address(l, REG_RX_FIFO), closed[l]);
      lost[l] = count_lost[l];
    end
    wait_after_restarts();

    // Check the drain count on every lane and the excess of the frame of the loss on lanes 0 and 2
    if (loss != stop + 1) begin
      fail($sformatf("bench: the loss of signal %s falls in frame %0d, %0d after the stop", what, loss, loss - stop));
    end
    for (int l = 0; l < 4; l++) begin
      drain = cm_drain(frame_cm[l][fr(stop)], run_cm_nominal, run_slots);
      if (!frame_count_seen[l][fr(stop + 1)] || frame_cm[l][fr(stop + 1)] != drain) begin
        fail($sformatf("lane %0d %s: Cm %0d after the frame with the stop, expected the drain count %0d", l, what,
                       frame_cm[l][fr(stop + 1)], drain));
      end
      if (l % 2 == 1) begin
        continue;
      end
      excess = refill_excess(frame_cm[l][fr(loss)], run_cm_nominal, run_slots);
      note($sformatf("lane %0d %s: Cm %0d in the frame of the loss (E = %0d), refill level %0d, restart in frame %0d",
                     l, what, frame_cm[l][fr(loss)], excess,
                     refill_level(frame_cm[l][fr(loss)], run_cm_nominal, run_slots, run_depth), restart_frame[l]));
      if (excess <= 0) begin
        fail($sformatf("bench: lane %0d %s: Cm %0d in the frame of the loss lies no higher than the nominal count %0d",
                       l, what, frame_cm[l][fr(loss)], run_cm_nominal));
      end
    end
    restart_content_checks(events, after, replaced, lost, what);
    for (int l = 1; l < 4; l += 2) begin
      cfg_read(lane_address(l, REG_RX_FIFO), data);
      if (data[15:0] != closed[l][15:0] || count_lost[l] != lost[l]) begin
        fail($sformatf("lane %0d %s: RX_FIFO counts %0d blocks dropped after the frame on the drain count, %0d missing from the stream",
                       l, what, 16'(data[15:0] - closed[l][15:0]), count_lost[l] - lost[l]));
      end
    end
  endtask

  // The nominal frame at depth 240, with the grants stopped in the frame that the switch starts, then frames of the
  // same length with P = 1,601 and grants at 0, 2, 5, 7 and 10 of every 13 at depth 200, whose drain count is
  // nominal + 64 = 1,333. Without the top the two levels would be 256 and 296 blocks.
  static task automatic refill_at_level_top();
    switch_frames(SLOTS_DEFAULT, CM_NOMINAL_DEFAULT, 240, 13 * SLOTS_DEFAULT, 4 * SLOTS_DEFAULT, '{0, 3, 6, 9, -1});
    refill_on_drain_count("on the drain count 1,280 at depth 240");

    // Stop the grants one frame after the switch, so that the stopped frame runs on a count that the law set at
    // depth 200 and its drain count is nominal + 64
    switch_frames(1601, CM_NOMINAL_DEFAULT, 200, 13 * SLOTS_DEFAULT, 4 * 1601, '{0, 2, 5, 7, 10});
    @(frame_pulse_event);
    refill_on_drain_count("on the drain count 1,333 at depth 200 and P 1,601");
  endtask

  static task automatic refill_levels();
    if (watchdog_ns < $realtime + 1200000.0) begin
      watchdog_ns = $realtime + 1200000.0;
    end
    refill_after_depth_fall();
    refill_after_grant_stop();
    refill_below_nominal();
    disturbed_nominal_near_limit();
    refill_at_level_top();
  endtask

  static task automatic test_refill_level();
    watchdog_ns = 100000.0;
    refill_levels();
    finish_run(500);
  endtask
