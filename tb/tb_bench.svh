// Bench procedures


  static function automatic logic [15:0] lane_address(input int lane, input int offset);
    return 16'((lane + 1) * 256 + offset);
  endfunction

  static function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  static function automatic int unsigned lane_random(input int lane);
    lane_random_state[lane] = lane_random_state[lane] ^ (lane_random_state[lane] << 13);
    lane_random_state[lane] = lane_random_state[lane] ^ (lane_random_state[lane] >> 7);
    lane_random_state[lane] = lane_random_state[lane] ^ (lane_random_state[lane] << 17);
    return lane_random_state[lane][31:0];
  endfunction

  static function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  static function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random32() % 1000000) / 1000000.0;
  endfunction

  static function automatic void fail(input string message);
    error_count++;
    errors_printed++;
    if (errors_printed <= 200) begin
      $display("ERROR t=%0.3f ns cycle %0d: %s", $realtime, otn_cycle, message);
    end
  endfunction

  // Print the first few failures of a kind and count the rest
  static function automatic void fail_kind(input string kind, input string message);
    if (!failure_kinds.exists(kind)) begin
      failure_kinds[kind] = 0;
    end
    failure_kinds[kind]++;
    if (failure_kinds[kind] <= 4) begin
      fail(message);
    end else begin
      error_count++;
    end
  endfunction

  static function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  static task automatic set_otn_reset(input logic level);
    rst_otn_n = level;
    if (!level) begin
      otn_reset_fall_cycle = otn_cycle;
      otn_reset_rise_cycle = NEVER;
      demap_reset_all();
      otn_config_reset();
    end else begin
      otn_reset_rise_cycle = otn_cycle;
      otn_reset_rise_time = $realtime;
      for (int lane = 0; lane < 4; lane++) begin
        released_block[lane] = block_index[lane];
      end
      prepulse_tag = 0;
      otn_config_resend();
    end
  endtask

  static task automatic set_cfg_reset(input logic level);
    rst_cfg_n = level;
    if (!level) begin
      cfg_reset_fall_time = $realtime;
      cfg_reset_rise_time = 1.0e18;
      otn_config_reset();
    end else begin
      cfg_reset_rise_time = $realtime;
      cfg_defaults_sent();
    end
  endtask

  static task automatic set_rx_reset(input int lane, input logic level);
    rst_rx_n[lane] = level;
    if (level) begin
      rx_reset_rise_time[lane] = $realtime;
    end
  endtask

  static function automatic bit otn_in_reset_window(input longint cycle);
    return cycle >= otn_reset_fall_cycle - 12 && cycle <= otn_reset_rise_cycle + 10;
  endfunction

  static function automatic longint unsigned block_key(input int lane, input logic [64:0] block);
    return block[63:0] ^ (64'(lane) << 61) ^ (64'(block[64]) << 57);
  endfunction

  // Pick a random symbol of the traffic: mostly data, some control characters
  static function automatic logic [8:0] traffic_symbol(input int lane);
    int choice;
    if (lane_random(lane) % 32'(control_rate) == 0) begin
      choice = int'(lane_random(lane) % 11);
      case (choice)
        0: return {1'b1, 8'h1C};
        1: return {1'b1, 8'h3C};
        2: return {1'b1, 8'h5C};
        3: return {1'b1, 8'h7C};
        4: return {1'b1, 8'h9C};
        5: return {1'b1, 8'hDC};
        6: return {1'b1, 8'hF7};
        7: return {1'b1, 8'hFB};
        8: return {1'b1, 8'hFD};
        default: return {1'b1, 8'hFE};
      endcase
    end
    return {1'b0, 8'(lane_random(lane))};
  endfunction

  // Build the next word of two code groups and book the block it completes
  static function automatic void make_word(input int lane);
    logic [8:0] symbol;
    logic [9:0] group;
    logic [9:0] other_group;
    logic rd_next;
    logic rd_other;
    logic violation;
    logic disparity_error;
    logic [8:0] decoded;
    logic hyperframe_slot;
    longint slot;

    // Start a hyperframe with this word where a run asks for one, and drop the unfinished block
    if ($realtime >= hyperframe_at[lane]) begin
      hyperframe_at[lane] = 1.0e18;
      hyperframe_made_at[lane] = $realtime;
      hyperframe_made_cycle[lane] = rx_cycles[lane];
      hf_position[lane] = 0;
      block_word[lane] = 0;
      block_hf_start[lane] = 1'b0;
      block_k285[lane] = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      hyperframe_slot = (hf_position[lane] == 0 && s == 0);

      // Choose the symbol
      if (traffic_mode[lane] == MODE_IDLE) begin
        symbol = {1'b0, 8'hB5};
      end else if (hyperframe_slot) begin
        if (skip_k285[lane] > 0 || $realtime < k285_quiet_until[lane]) begin
          symbol = {1'b0, 8'(lane_random(lane))};
          if (skip_k285[lane] > 0) begin
            skip_k285[lane]--;
          end
        end else begin
          symbol = {1'b1, 8'hBC};
          k285_sent[lane]++;
        end
      end else begin
        symbol = traffic_symbol(lane);
      end
      group = encode_8b10b(symbol[8], symbol[7:0], line_rd[lane], rd_next);

      // Inject line errors where asked
      if (traffic_mode[lane] == MODE_CPRI && hyperframe_slot && symbol == {1'b1, 8'hBC} && corrupt_k285[lane] > 0) begin
        group = VIOLATION_PATTERNS[random_range(0, 2)];
        corrupt_k285[lane]--;
        rd_next = line_rd[lane];
        if (group_disparity(group) > 0) begin
          rd_next = 1'b1;
        end else if (group_disparity(group) < 0) begin
          rd_next = 1'b0;
        end
      end else if (traffic_mode[lane] == MODE_CPRI && hf_position[lane] > 1 && inject_violation[lane] > 0 &&
                   random32() % 16 == 0) begin
        group = VIOLATION_PATTERNS[random_range(0, 2)];
        inject_violation[lane]--;
        rd_next = line_rd[lane];
        if (group_disparity(group) > 0) begin
          rd_next = 1'b1;
        end else if (group_disparity(group) < 0) begin
          rd_next = 1'b0;
        end
      end else if (traffic_mode[lane] == MODE_CPRI && hf_position[lane] > 1 && inject_disparity[lane] > 0 &&
                   !symbol[8] && random32() % 16 == 0) begin
        other_group = encode_8b10b(symbol[8], symbol[7:0], !line_rd[lane], rd_other);
        if (!decode_valid[line_rd[lane]][other_group]) begin
          group = other_group;
          rd_next = rd_other;
          inject_disparity[lane]--;
        end
      end
      line_request(lane, s, hyperframe_slot, symbol, group, rd_next);
      line_rd[lane] = rd_next;

      // Decode as the receiver must
      decoded = decode_8b10b(group, reference_rd[lane], violation, disparity_error);
      if (traffic_mode[lane] == MODE_CPRI) begin
        violations_sent[lane] += longint'(violation);
        disparity_sent[lane] += longint'(disparity_error);
      end
      block_symbols[lane][10 * (2 * block_word[lane] + s) +: 10] = {violation | disparity_error, decoded};

      // Put the group on the line, bit a first
      line_bits[lane] = line_bits[lane] | (64'(group) << line_count[lane]);
      line_count[lane] += 10;

      if (hyperframe_slot) begin
        block_hf_start[lane] = 1'b1;
        block_k285[lane] = (traffic_mode[lane] == MODE_CPRI) && (symbol == {1'b1, 8'hBC}) && !violation && !disparity_error;
        if (traffic_mode[lane] == MODE_CPRI) begin
          hyperframes_sent[lane]++;
        end
      end
    end

    // Advance the hyperframe and block position
    hf_position[lane]++;
    if (hf_position[lane] >= hf_words[lane]) begin
      hf_position[lane] = 0;
      hf_words[lane] = hf_words_next[lane];
    end
    block_word[lane]++;
    if (block_word[lane] == 4) begin
      slot = block_index[lane] % BLOCK_RING;
      expected_symbols[lane][slot] = normal_symbols(block_symbols[lane]);
      expected_block[lane][slot] = transcode(block_symbols[lane]);
      expected_time[lane][slot] = $realtime;
      expected_hf_start[lane][slot] = block_hf_start[lane];
      expected_k285[lane][slot] = block_k285[lane];
      expected_cpri[lane][slot] = (traffic_mode[lane] == MODE_CPRI);
      if (traffic_mode[lane] == MODE_CPRI) begin
        block_lookup[block_key(lane, expected_block[lane][slot])] = block_index[lane];
      end
      block_index[lane]++;
      block_word[lane] = 0;
      block_hf_start[lane] = 1'b0;
      block_k285[lane] = 1'b0;
    end
  endfunction

  // Take the next 20 line bits of a lane
  static function automatic logic [19:0] line_word(input int lane);
    logic [19:0] word;
    rx_cycles[lane]++;
    while (line_count[lane] < 20) begin
      make_word(lane);
    end
    word = line_bits[lane][19:0];
    line_bits[lane] = line_bits[lane] >> 20;
    line_count[lane] -= 20;
    return word;
  endfunction

  static function automatic longint bundle_pack(input int depth, input int slots, input int cm_nominal);
    return (longint'(depth) << 32) | (longint'(slots) << 16) | longint'(cm_nominal);
  endfunction

  static function automatic void bundle_push(input int lane);
    bundle_time[lane].push_back($realtime);
    bundle_sure[lane].push_back($realtime + CONFIG_SETTLE_NS);
    bundle_value[lane].push_back(bundle_pack(cfg_depth[lane], cfg_slots[lane], cfg_cm_nominal[lane]));
    while (bundle_time[lane].size() > 16) begin
      void'(bundle_time[lane].pop_front());
      void'(bundle_sure[lane].pop_front());
      void'(bundle_value[lane].pop_front());
    end
  endfunction

  // A write under the send rule is in use from the bound after its taking edge
  static function automatic void bundle_sure_from(input int lane, input real when);
    bundle_sure[lane][bundle_sure[lane].size() - 1] = when;
  endfunction

  static function automatic void otn_config_reset();
    for (int lane = 0; lane < 4; lane++) begin
      bundle_time[lane].push_back($realtime);
      bundle_sure[lane].push_back($realtime + CONFIG_SETTLE_NS);
      bundle_value[lane].push_back(bundle_pack(DEPTH_DEFAULT, SLOTS_DEFAULT, CM_NOMINAL_DEFAULT));
    end
  endfunction

  static function automatic void otn_config_resend();
    for (int lane = 0; lane < 4; lane++) begin
      bundle_push(lane);
    end
  endfunction

  static function automatic void cfg_defaults_sent();
    for (int lane = 0; lane < 4; lane++) begin
      cfg_depth[lane] = DEPTH_DEFAULT;
      cfg_slots[lane] = SLOTS_DEFAULT;
      cfg_cm_nominal[lane] = CM_NOMINAL_DEFAULT;
      cfg_hf_length[lane] = HF_LENGTH_DEFAULT;
      bundle_push(lane);
    end
    alarm_expected = 16'h0000;
  endfunction

  static function automatic longint bundle_at_pulse(input int lane, input real when, output bit ambiguous);
    longint settled;
    int latest;
    settled = bundle_pack(DEPTH_DEFAULT, SLOTS_DEFAULT, CM_NOMINAL_DEFAULT);
    latest = -1;
    ambiguous = 1'b0;
    for (int i = 0; i < bundle_time[lane].size(); i++) begin
      if (bundle_sure[lane][i] <= when) begin
        settled = bundle_value[lane][i];
        latest = i;
      end
    end
    for (int i = latest + 1; i < bundle_time[lane].size(); i++) begin
      if (bundle_value[lane][i] != settled) begin
        ambiguous = 1'b1;
      end
    end
    return settled;
  endfunction

  static function automatic int fr(input longint frame);
    return int'(frame % FRAME_RING);
  endfunction

  static function automatic void start_frame();
    longint settled;
    bit ambiguous;
    int previous;
    frame_count++;
    frame_pulse_cycle[fr(frame_count)] = otn_cycle;
    frame_after_otn_reset[fr(frame_count)] = otn_in_reset_window(otn_cycle) || (otn_cycle < otn_reset_rise_cycle + 40);
    previous = fr(frame_count - 1);
    for (int lane = 0; lane < 4; lane++) begin
      frame_rx_cycles[lane][fr(frame_count)] = rx_cycles[lane];
      frame_blocks_sent[lane][fr(frame_count)] = block_index[lane];
      settled = bundle_at_pulse(lane, $realtime, ambiguous);
      frame_depth_cfg[lane][fr(frame_count)] = int'(settled >> 32);
      frame_slots_cfg[lane][fr(frame_count)] = int'((settled >> 16) & 64'hFFFF);
      frame_cm_nominal_cfg[lane][fr(frame_count)] = int'(settled & 64'hFFFF);
      frame_cfg_ambiguous[lane][fr(frame_count)] = ambiguous;
      frame_slots_got[lane][fr(frame_count)] = 0;
      frame_count_seen[lane][fr(frame_count)] = 1'b0;
      frame_data_words[lane][fr(frame_count)] = 0;
      frame_replacements[lane][fr(frame_count)] = 0;
      frame_clients[lane][fr(frame_count)] = 0;
      frame_synced[lane][fr(frame_count)] = 1'b0;
      frame_disturbed_bench[lane][fr(frame_count)] = 1'b0;
      frame_full[lane][fr(frame_count)] = full_marking[lane];
      frame_content_read[lane][fr(frame_count)] = 1'b0;
      frame_content_bench_valid[lane][fr(frame_count)] = 1'b0;
      frame_latency_min[lane][fr(frame_count)] = 1.0e9;
      frame_latency_max[lane][fr(frame_count)] = -1.0e9;
      frame_latency_sum[lane][fr(frame_count)] = 0.0;

      // Count the mismatch the lane must see for the frame that ends here
      if (frame_count > 1 && mismatch_compare[lane] && !frame_after_otn_reset[fr(frame_count)]) begin
        if (frame_slots_got[lane][previous] != frame_slots_cfg[lane][previous]) begin
          mismatch_expected[lane]++;
        end
      end
      if (!frame_after_otn_reset[fr(frame_count)] && rst_otn_n) begin
        mismatch_compare[lane] = 1'b1;
      end else begin
        mismatch_compare[lane] = 1'b0;
      end
    end
  endfunction

  // Decide the frame and grant inputs for the next clk_otn edge
  static function automatic void drive_odu(output logic frame, output logic grant);
    int position;
    frame = 1'b0;
    grant = 1'b0;
    if (!odu_run) begin
      return;
    end
    if (odu_cycle_in_frame == 0) begin
      odu_holding = odu_hold_frames > 0;
      if (odu_holding) begin
        odu_hold_frames--;
      end
      if (odu_next_length.size() > 0) begin
        odu_frame_length = odu_next_length.pop_front();
        odu_grants = odu_next_grants.pop_front();
        odu_grant_start = odu_next_start.pop_front();
        odu_dense = odu_next_dense.pop_front();
      end
      frame = 1'b1;
      odu_grant_in_frame = 0;
      start_frame();
    end
    position = odu_cycle_in_frame - odu_grant_start;
    if (position >= 0 && odu_grant_in_frame < odu_grants && !odu_hold_grants && !odu_holding) begin
      if (odu_dense || position % odu_period == odu_offsets[0] || position % odu_period == odu_offsets[1] ||
          position % odu_period == odu_offsets[2] || position % odu_period == odu_offsets[3] ||
          position % odu_period == odu_offsets[4]) begin
        grant = 1'b1;
      end
    end
    odu_cycle_in_frame++;
    if (odu_cycle_in_frame >= odu_frame_length) begin
      odu_cycle_in_frame = 0;
    end
  endfunction

  static function automatic void demap_reset_all();
    for (int lane = 0; lane < 4; lane++) begin
      demap_synced[lane] = 1'b0;
      demap_sync_after_cycle[lane] = NEVER;
    end
  endfunction

  // Open a disturbance: replacement blocks and one gap are allowed until clients restart
  static function automatic void disturb_begin(input int lane);
    disturb_state[lane] = 1;
    disturb_first_expected[lane] = -1;
    disturb_max_gap[lane] = 0;
    disturb_latest_first[lane] = -1;
    restart_at_depth[lane] = 1'b0;
  endfunction

  static function automatic void disturb_end(input int lane, input longint first_expected, input longint max_gap);
    disturb_state[lane] = 2;
    disturb_first_expected[lane] = first_expected;
    disturb_max_gap[lane] = max_gap;
    disturb_latest_first[lane] = -1;
    restart_at_depth[lane] = 1'b0;
  endfunction

  static function automatic void lane_sync(input int lane, input longint frame);
    demap_synced[lane] = 1'b1;
    demap_frame[lane] = frame;
    stream_bits[lane] = '0;
    stream_count[lane] = 0;
    stream_aligned[lane] = 1'b0;
    stream_appended[lane] = 0;
    stream_consumed[lane] = 0;
    restart_valid[lane] = 1'b0;
    frames_since_sync[lane] = 0;
    sync_first_pulse[lane] = (frame_pulse_cycle[fr(frame - 1)] <= otn_reset_rise_cycle + 4);

    // Forget the frames before the reset, because Cm and R start again from it
    for (int f = 0; f < FRAME_RING; f++) begin
      if (f != fr(frame)) begin
        frame_synced[lane][f] = 1'b0;
        frame_count_seen[lane][f] = 1'b0;
      end
    end
    if (seq_next[lane] >= 0) begin
      seq_in_refill[lane] = 1'b1;
    end
  endfunction

  static function automatic void client_block(input int lane, input longint index, input logic [64:0] block, input longint frame);
    logic [79:0] symbols;
    real latency;
    longint gap;
    longint held;
    longint low_held;
    longint first_pulse;
    int depth;
    int slot;
    if (!untranscode(block, symbols) || symbols != expected_symbols[lane][index % BLOCK_RING]) begin
      fail($sformatf("lane %0d block %0d decodes to symbols %h, sent %h", lane, index, symbols,
                     expected_symbols[lane][index % BLOCK_RING]));
    end
    count_clients[lane]++;
    frame_clients[lane][fr(frame)]++;
    for (int i = 0; i < 8; i++) begin
      if (symbols[10 * i +: 10] == 10'h200) begin
        error_symbols_delivered++;
      end
    end
    latency = $realtime - expected_time[lane][index % BLOCK_RING];
    if (latency < frame_latency_min[lane][fr(frame)]) begin
      frame_latency_min[lane][fr(frame)] = latency;
    end
    if (latency > frame_latency_max[lane][fr(frame)]) begin
      frame_latency_max[lane][fr(frame)] = latency;
    end
    slot = fr(frame);
    frame_latency_sum[lane][slot] = frame_latency_sum[lane][slot] + latency;

    // A refill that ended before the lane had a data slot sends no replacement block, so the first gap after it
    // is the restart
    if (restart_unmarked[lane] && seq_next[lane] >= 0 && index != seq_next[lane]) begin
      seq_in_refill[lane] = 1'b1;
    end

    if (seq_next[lane] < 0 || seq_in_refill[lane]) begin
      // A restart after refill, or the first block of the run
      if (seq_next[lane] >= 0) begin
        gap = index - seq_next[lane];
        if (gap < 0) begin
          count_repeated[lane] += -gap;
          fail($sformatf("lane %0d restarts at block %0d after block %0d was delivered: repeated blocks",
                         lane, index, seq_next[lane] - 1));
        end else if (disturb_state[lane] == 0) begin
          // Allow a refill after an underrun, which continues with the next block
          if (gap > 0) begin
            count_lost[lane] += gap;
            fail($sformatf("lane %0d restarts at block %0d with no disturbance, %0d blocks lost", lane, index, gap));
          end
        end else if (disturb_state[lane] == 1) begin
          count_lost[lane] += gap;
          fail($sformatf("lane %0d delivers block %0d while its disturbance is still active", lane, index));
        end else begin
          count_own_loss[lane] += gap;
          if (disturb_first_expected[lane] >= 0 && index != disturb_first_expected[lane]) begin
            fail($sformatf("lane %0d restarts at block %0d, expected the relock block %0d", lane, index,
                           disturb_first_expected[lane]));
          end
          if (disturb_latest_first[lane] >= 0 && index > disturb_latest_first[lane]) begin
            count_lost[lane] += index - disturb_latest_first[lane];
            fail_kind("loss after otn reset", $sformatf("lane %0d restarts at block %0d, but every block from %0d on was sent after the reset ended",
                           lane, index, disturb_latest_first[lane]));
          end
          // After an otn reset the lane holds its content at the depth until its first pulse, or refills to it
          // after that pulse when the pulse comes early, and starts with the oldest block held. At that pulse the
          // content is the depth, or one block more for a cycle, and the receive front holds one or two blocks
          // that the bench has already sent.
          if (restart_at_depth[lane]) begin
            first_pulse = frame;
            while (first_pulse > 0 && frame_pulse_cycle[fr(first_pulse - 1)] > otn_reset_rise_cycle + 4) begin
              first_pulse--;
            end
            held = frame_blocks_sent[lane][fr(first_pulse)] - index;
            depth = effective_depth(frame_depth_cfg[lane][fr(first_pulse)]);
            low_held = frame_blocks_sent[lane][fr(first_pulse)] - released_block[lane] - 5;
            low_held = low_held < depth + 1 ? low_held : depth + 1;
            if (held < low_held || held > depth + 4) begin
              count_lost[lane] += held < low_held ? low_held - held : 0;
              fail_kind("restart after otn reset", $sformatf("lane %0d restarts at block %0d after an otn reset, %0d blocks before the newest at its first pulse, expected %0d to %0d at depth %0d",
                                                             lane, index, held, low_held, depth + 4, depth));
            end
          end
          if (gap > disturb_max_gap[lane]) begin
            count_lost[lane] += gap - disturb_max_gap[lane];
            fail($sformatf("lane %0d loses %0d blocks over its disturbance, bound %0d", lane, gap,
                           disturb_max_gap[lane]));
          end
        end
      end
      disturb_state[lane] = 0;
      seq_in_refill[lane] = 1'b0;
      restart_unmarked[lane] = 1'b0;
      seq_next[lane] = index + 1;
      count_restarts[lane]++;
      restart_index[lane] = index;
      dropped_at_restart[lane] = count_dropped[lane];
      restart_position[lane] = stream_consumed[lane] - 65;
      restart_valid[lane] = 1'b1;

      // Record the restart for the refill level checks
      restart_held[lane] = block_index[lane] - index;
      restart_slot[lane] = demap_slot[lane];
      restart_frame[lane] = frame;
      restart_replaced[lane] = count_replacements[lane];
    end else if (index == seq_next[lane]) begin
      seq_next[lane] = index + 1;
    end else if (index > seq_next[lane]) begin
      // Blocks dropped at a full FIFO leave a gap, which a run allows for blocks sent up to a set time
      if (expected_time[lane][(index - 1) % BLOCK_RING] <= drop_allowed_until[lane]) begin
        count_dropped[lane] += index - seq_next[lane];
      end else begin
        count_lost[lane] += index - seq_next[lane];
        fail($sformatf("lane %0d skips from block %0d to %0d", lane, seq_next[lane], index));
      end
      seq_next[lane] = index + 1;
    end else begin
      count_repeated[lane]++;
      fail($sformatf("lane %0d repeats block %0d (next expected %0d)", lane, index, seq_next[lane]));
    end
  endfunction

  static function automatic void replacement_block(input int lane, input longint frame);
    count_replacements[lane]++;
    frame_replacements[lane][fr(frame)]++;
    restart_valid[lane] = 1'b0;
    if (seq_next[lane] >= 0 && !seq_in_refill[lane]) begin
      seq_in_refill[lane] = 1'b1;
      if (disturb_state[lane] == 0 && !underrun_allowed[lane]) begin
        fail($sformatf("lane %0d replacement block between client blocks after block %0d", lane, seq_next[lane] - 1));
      end
    end
  endfunction

  // Find the sent block a received one is; -1 if none
  static function automatic longint find_block(input int lane, input logic [64:0] block);
    longint index;
    longint unsigned key;
    if (seq_next[lane] >= 0 && seq_next[lane] < block_index[lane] &&
        expected_block[lane][seq_next[lane] % BLOCK_RING] == block && expected_cpri[lane][seq_next[lane] % BLOCK_RING]) begin
      return seq_next[lane];
    end
    key = block_key(lane, block);
    if (block_lookup.exists(key)) begin
      index = block_lookup[key];
      if (index > block_index[lane] - BLOCK_RING && expected_block[lane][index % BLOCK_RING] == block) begin
        return index;
      end
    end
    return -1;
  endfunction

  static function automatic void take_block(input int lane, input logic [64:0] block, input longint frame);
    longint index;
    if (block == REPLACEMENT) begin
      replacement_block(lane, frame);
      return;
    end
    index = find_block(lane, block);
    if (index < 0) begin
      count_unknown[lane]++;
      if (count_unknown[lane] == 1) begin
        unknown_block_shift(lane);
      end
      fail_kind("unknown block", $sformatf("lane %0d unknown block %h (next expected %0d)", lane, block, seq_next[lane]));
      return;
    end
    client_block(lane, index, block, frame);
  endfunction

  // Tell by how many bits the stream has moved off the block boundary
  static function automatic void unknown_block_shift(input int lane);
    logic [64:0] candidate;
    int top;
    top = stream_count[lane] + 64;
    for (int shift = -64; shift <= 64; shift++) begin
      if (top - shift <= 511 && top - shift - 64 >= 0) begin
        candidate = stream_bits[lane][top - shift -: 65];
        if (candidate == REPLACEMENT || find_block(lane, candidate) >= 0) begin
          fail($sformatf("lane %0d first unknown block: a %s block starts %0d bits later in the stream (%0d data words, %0d replacement, %0d clients so far)",
                         lane, candidate == REPLACEMENT ? "replacement" : "client", shift, count_data_words[lane],
                         count_replacements[lane], count_clients[lane]));
          return;
        end
      end
    end
    for (int other = 0; other < 4; other++) begin
      for (int shift = -64; shift <= 64; shift++) begin
        if (other != lane && top - shift <= 511 && top - shift - 64 >= 0) begin
          candidate = stream_bits[lane][top - shift -: 65];
          if (find_block(other, candidate) >= 0) begin
            fail($sformatf("lane %0d first unknown block: lane %0d's block %0d found %0d bits later", lane, other,
                           find_block(other, candidate), shift));
            return;
          end
        end
      end
    end
    fail($sformatf("lane %0d first unknown block: no block boundary within 64 bits", lane));
  endfunction

  // Acquire the block boundary from replacement or client blocks at the start of the stream
  static function automatic void acquire_alignment(input int lane);
    logic [64:0] first;
    logic [64:0] second;
    longint index;
    if (stream_count[lane] < 96 + 65 + 65) begin
      return;
    end
    for (int offset = 0; offset < 65; offset++) begin
      first = stream_bits[lane][stream_count[lane] - 1 - offset -: 65];
      second = stream_bits[lane][stream_count[lane] - 1 - offset - 65 -: 65];
      if (first == REPLACEMENT && second == REPLACEMENT) begin
        stream_aligned[lane] = 1'b1;
      end else begin
        index = find_block(lane, first);
        if (index >= 0 && find_block(lane, second) == index + 1) begin
          stream_aligned[lane] = 1'b1;
        end
      end
      if (stream_aligned[lane]) begin
        stream_count[lane] -= offset;
        stream_consumed[lane] += offset;

        // Check the boundary only in the first frame after a clk_otn reset, because a later frame continues the stream
        if (sync_first_pulse[lane]) begin
          first_pulse_alignments[lane]++;
          if (offset != 0) begin
            fail_kind("stream offset after otn reset", $sformatf("lane %0d stream starts %0d bits into a block in the first data words after the first pulse", lane, offset));
          end
        end
        return;
      end
    end
    fail($sformatf("lane %0d finds no block boundary in its first data words", lane));
    stream_aligned[lane] = 1'b1;
  endfunction

  static function automatic void data_word(input int lane, input logic [95:0] word, input longint frame);
    logic [64:0] block;
    int remainder;
    longint started;
    remainder = stream_count[lane];
    if (stream_aligned[lane] && remainder < 65) begin
      data_remainders_seen[lane][remainder]++;
    end

    // The first block that this word completes began in the lane's last data word when bits were left over
    started = stream_aligned[lane] && remainder > 0 ? demap_word_frame[lane] : frame;
    demap_word_frame[lane] = frame;
    stream_bits[lane] = (stream_bits[lane] << 96) | 512'(word);
    stream_count[lane] += 96;
    stream_appended[lane] += 96;
    if (!stream_aligned[lane]) begin
      acquire_alignment(lane);
      if (!stream_aligned[lane]) begin
        return;
      end
    end
    while (stream_count[lane] >= 65) begin
      block = stream_bits[lane][stream_count[lane] - 1 -: 65];
      stream_count[lane] -= 65;
      stream_consumed[lane] += 65;

      // A replacement block was decided at an underrun or in REFILL, so the frame of the word that took its first
      // bits was disturbed, even when the block ends in the next frame
      if (block == REPLACEMENT) begin
        frame_disturbed_bench[lane][fr(started)] = 1'b1;
      end
      take_block(lane, block, frame);
      started = frame;
    end
  endfunction

  // Content in bits by the bench's own count, taken at a frame pulse
  static function automatic void bench_content(input int lane, input longint frame);
    longint bits_in;
    longint bits_out;
    if (!restart_valid[lane] || seq_in_refill[lane]) begin
      return;
    end

    // Leave the count out while blocks dropped at a full FIFO may not have shown their gap yet
    if (drop_allowed_until[lane] >= 0.0 && $realtime < drop_allowed_until[lane] + 5000.0) begin
      return;
    end
    bits_in = 65 * (frame_blocks_sent[lane][fr(frame)] - restart_index[lane] - (count_dropped[lane] - dropped_at_restart[lane]));
    bits_out = stream_appended[lane] - restart_position[lane];
    frame_content_bench[lane][fr(frame)] = bits_in - bits_out;
    frame_content_bench_valid[lane][fr(frame)] = 1'b1;
  endfunction

  // A frame whose output shows no disturbance and whose configuration was settled at its pulse
  static function automatic bit frames_clean(input int lane, input longint first, input longint last);
    for (longint f = first; f <= last; f++) begin
      if (f < 0 || f <= frame_count - FRAME_RING || !frame_synced[lane][fr(f)] || frame_replacements[lane][fr(f)] != 0 ||
          frame_disturbed_bench[lane][fr(f)] || frame_cfg_ambiguous[lane][fr(f)]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Client bits sent to a lane between two pulses, by the bench's count of line words
  static function automatic longint arrivals_between(input int lane, input longint first, input longint last);
    return (65 * (frame_rx_cycles[lane][fr(last)] - frame_rx_cycles[lane][fr(first)])) / 4;
  endfunction

  // Whether a lane frame measured the client by its length, its slot count and its FIFO: 0 when it did, 1 when it
  // did not, and 2 when the bench cannot tell
  static function automatic int frame_measured(input int lane, input longint frame);
    int slots;
    slots = frame_slots_cfg[lane][fr(frame)] > 0 ? frame_slots_cfg[lane][fr(frame)] : 1;
    if (frame_slots_got[lane][fr(frame)] != slots || frame_pulse_cycle[fr(frame + 1)] - frame_pulse_cycle[fr(frame)] < 33 ||
        frame_full[lane][fr(frame)] == FULL_SURE) begin
      return 1;
    end
    return frame_full[lane][fr(frame)] == FULL_MAYBE ? 2 : 0;
  endfunction

  // Check a count word and the control law that produced its Cm
  static function automatic void count_word_check(input int lane, input logic [95:0] word, input longint frame);
    int cm;
    int residue;
    int slots;
    int previous_cm;
    longint f1;
    longint f2;
    longint arrivals;
    int low;
    int high;
    int depth;
    int cm_nominal;
    int residue_step;
    int residue_error;
    longint content;
    longint window;
    int form;
    int low_summed;
    int high_summed;
    string form_name;
    int slots_both;
    int drain;
    int full;
    int last_measured;
    int earlier_measured;
    bit disturbed_last;
    bit bounded;
    int disturbed_count;
    longint distance;
    cm = int'(word[95:82]);
    residue = int'(word[73:64]);
    if (word != count_word(cm, residue)) begin
      fail($sformatf("lane %0d frame %0d count word %h, expected CRCs give %h", lane, frame, word, count_word(cm, residue)));
    end
    slots = frame_slots_cfg[lane][fr(frame)];
    if (cm > slots - 1 && frame_slots_cfg[lane][fr(frame - 1)] == slots) begin
      fail($sformatf("lane %0d frame %0d Cm %0d above P-1 = %0d", lane, frame, cm, slots - 1));
    end
    frame_cm[lane][fr(frame)] = cm;

    // The first pulse after an otn reset runs on the nominal count, and R starts at zero
    if (sync_first_pulse[lane] && frames_since_sync[lane] == 0 &&
        cm != clamp_int(frame_cm_nominal_cfg[lane][fr(frame)], 0, slots > 0 ? slots - 1 : 0)) begin
      fail_kind("first Cm after otn reset", $sformatf("lane %0d first frame after otn reset: Cm %0d, expected the nominal %0d clamped to P-1", lane, cm,
                     frame_cm_nominal_cfg[lane][fr(frame)]));
    end
    if (sync_first_pulse[lane] && frames_since_sync[lane] < 2 && residue != 0) begin
      fail_kind("first R after otn reset", $sformatf("lane %0d frame %0d after otn reset: R %0d, expected 0", lane, frames_since_sync[lane], residue));
    end
    frames_since_sync[lane]++;
    if (trace_frames && lane == 0) begin
      note($sformatf("lane 0 frame %0d Cm %0d R %0d S(f-1) %0d read %0d replacements(f-1) %0d clients(f-1) %0d", frame, cm, residue,
                     frame_content_register[lane][fr(frame - 1)], frame_content_read[lane][fr(frame - 1)],
                     frame_replacements[lane][fr(frame - 1)], frame_clients[lane][fr(frame - 1)]));
    end
    frame_residue[lane][fr(frame)] = residue;
    frame_count_seen[lane][fr(frame)] = 1'b1;
    count_count_words[lane]++;

    // Bounds against the last frame and the nominal count
    f1 = frame - 1;
    f2 = frame - 2;
    if (frame_synced[lane][fr(f1)] && frame_count_seen[lane][fr(f1)]) begin
      previous_cm = frame_cm[lane][fr(f1)];
      depth = frame_depth_cfg[lane][fr(f1)];
      cm_nominal = frame_cm_nominal_cfg[lane][fr(f1)];
      slots_both = frame_slots_cfg[lane][fr(f1)] < slots ? frame_slots_cfg[lane][fr(f1)] : slots;

      // A pulse that ends a disturbed frame applies the nominal count within P - 1 and without the step bound, so
      // the bounds hold for any other count. Replacement blocks in three or more blocks mean at least two data
      // words, and the later one was decided in REFILL, so the frame was disturbed. Fewer, or a replacement block
      // that began in the frame and ended in the next, may mean a disturbed frame too.
      distance = frame_pulse_cycle[fr(frame)] - frame_pulse_cycle[fr(f1)];
      disturbed_count = cm_disturbed(cm_nominal, slots_both);
      disturbed_last = frame_replacements[lane][fr(f1)] >= 3;
      bounded = !((frame_replacements[lane][fr(f1)] != 0 || frame_disturbed_bench[lane][fr(f1)]) && cm == disturbed_count);
      if (bounded && !(cm >= previous_cm - 64 && cm <= previous_cm + 64) && !(cm == slots - 1 && previous_cm - 64 > slots - 1)) begin
        fail($sformatf("lane %0d frame %0d Cm %0d steps more than 64 from %0d", lane, frame, cm, previous_cm));
      end
      if (bounded && distance >= 33 &&
          (cm < cm_bounded(0, previous_cm, cm_nominal, slots_both) || cm > cm_drain(previous_cm, cm_nominal, slots_both))) begin
        fail($sformatf("lane %0d frame %0d Cm %0d outside %0d..%0d, within 64 of the nominal %0d and of the last Cm %0d and below P",
                       lane, frame, cm, cm_bounded(0, previous_cm, cm_nominal, slots_both),
                       cm_drain(previous_cm, cm_nominal, slots_both), cm_nominal, previous_cm));
      end

      // A pulse closer than 33 cycles keeps Cm and R, unless it ends a disturbed frame
      if (distance < 33 && !disturbed_last) begin
        if (cm != previous_cm || residue != frame_residue[lane][fr(f1)]) begin
          fail($sformatf("lane %0d frame %0d after a frame of %0d cycles: Cm %0d R %0d, expected the kept %0d and %0d", lane, frame,
                         distance, cm, residue, previous_cm, frame_residue[lane][fr(f1)]));
        end
        close_pulse_checks++;
      end

      // A pulse that ends a frame with a full FIFO applies the drain count
      drain = cm_drain(previous_cm, cm_nominal, slots_both);
      full = frame_full[lane][fr(f1)];

      // The nominal count at a pulse that ends a disturbed frame, whatever the count computed before the
      // disturbance. The count computed in the frame after a disturbed one, or after the part-frame before the
      // first pulse after an otn reset, is the nominal count too, held within the step bound, or the drain count
      // where that frame had a full FIFO.
      if (disturbed_last) begin
        if (cm != disturbed_count) begin
          fail($sformatf("lane %0d frame %0d Cm %0d at the pulse that ends a disturbed frame, expected the nominal count %0d",
                         lane, frame, cm, disturbed_count));
        end
        count_law_checks[lane]++;
      end else if (((frame_synced[lane][fr(f2)] && frame_replacements[lane][fr(f2)] >= 3) ||
                    (sync_first_pulse[lane] && frames_since_sync[lane] == 2)) &&
                   frame_pulse_cycle[fr(frame)] - frame_pulse_cycle[fr(f1)] > 60) begin
        low = full == FULL_SURE ? drain : cm_law(0, 0, previous_cm, depth, cm_nominal, slots_both, 1'b1);
        high = full == FULL_NONE ? low : drain;
        if (cm != low && cm != high) begin
          fail($sformatf("lane %0d frame %0d Cm %0d after a disturbed frame, expected %0d (nominal %0d from %0d) or %0d",
                         lane, frame, cm, low, cm_nominal, previous_cm, high));
        end
        count_law_checks[lane]++;
      end

      // Check the law within the bench's arrival estimate once frame f2 and the frames after it are clean
      if (frame_content_read[lane][fr(f1)] && frames_clean(lane, f2, frame) &&
          frame_pulse_cycle[fr(frame)] - frame_pulse_cycle[fr(f1)] > 60 && seq_next[lane] >= 0) begin
        content = frame_content_register[lane][fr(f1)];
        arrivals = arrivals_between(lane, f1 - 1, f1);
        window = arrivals_between(lane, f1 - 4, f1);

        // Pick the lane's form of W. A frame with a slot count other than P, shorter than 33 cycles or with a full
        // FIFO measures nothing, and after it W is the nominal count's arrivals. A replacement block that ends in
        // frame k was decided in refill in frame k or k - 1, so clean frames f1 - 4 to f1 mean four clean frames
        // before pulse f1, and a replacement in frame f1 - 3 or f1 - 2 means fewer. Anything else allows either
        // form.
        last_measured = frame_measured(lane, f1 - 1);
        earlier_measured = 0;
        for (longint f = f1 - 4; f <= f1 - 2; f++) begin
          if (frame_measured(lane, f) > earlier_measured) begin
            earlier_measured = frame_measured(lane, f);
          end
        end
        if (last_measured == 1) begin
          form = 3;
          low = cm_law(content, 384 * longint'(cm_nominal), previous_cm, depth, cm_nominal, slots_both, 1'b0);
          high = low;
        end else if (frames_clean(lane, f1 - 4, f1) && last_measured == 0 && earlier_measured == 0) begin
          form = 0;
          low = cm_law(content, window - 40, previous_cm, depth, cm_nominal, slots_both, 1'b0);
          high = cm_law(content, window + 40, previous_cm, depth, cm_nominal, slots_both, 1'b0);
        end else begin
          form = earlier_measured == 1 ? 1 : 2;
          for (longint f = f1 - 3; f <= f1 - 2; f++) begin
            if (f >= 0 && frame_synced[lane][fr(f)] && frame_replacements[lane][fr(f)] != 0) begin
              form = 1;
            end
          end
          low = cm_law(content, 4 * (arrivals - 40), previous_cm, depth, cm_nominal, slots_both, 1'b0);
          high = cm_law(content, 4 * (arrivals + 40), previous_cm, depth, cm_nominal, slots_both, 1'b0);
          if (form == 2) begin
            low_summed = cm_law(content, window - 40, previous_cm, depth, cm_nominal, slots_both, 1'b0);
            high_summed = cm_law(content, window + 40, previous_cm, depth, cm_nominal, slots_both, 1'b0);
            low = low_summed < low ? low_summed : low;
            high = high_summed > high ? high_summed : high;
          end
          if (last_measured == 2) begin
            form = 2;
            low_summed = cm_law(content, 384 * longint'(cm_nominal), previous_cm, depth, cm_nominal, slots_both, 1'b0);
            low = low_summed < low ? low_summed : low;
            high = low_summed > high ? low_summed : high;
          end
        end
        if (full == FULL_SURE) begin
          low = drain;
          high = drain;
        end else if (full == FULL_MAYBE) begin
          low = drain < low ? drain : low;
          high = drain > high ? drain : high;
        end
        if (cm < low || cm > high) begin
          form_name = "summed";
          if (form == 1) begin
            form_name = "of the last frame";
          end else if (form == 2) begin
            form_name = "of either form";
          end else if (form == 3) begin
            form_name = "of the nominal count";
          end
          if (full != FULL_NONE) begin
            form_name = {form_name, " or the drain count"};
          end
          fail($sformatf("lane %0d frame %0d Cm %0d outside the law's %0d..%0d with W %s (S %0d, W about %0d, A about %0d, Cm %0d, depth %0d)",
                         lane, frame, cm, low, high, form_name, content, window, arrivals, previous_cm, depth));
        end
        count_law_checks[lane]++;
        count_law_forms[lane][form]++;

        // Residue count: R(i+1) = R(i) + bytes(i-1) - 12 Cm(i-1), where the bench knows the arrivals only of a
        // frame in which the FIFO dropped nothing
        if (frames_clean(lane, f1 - 3, f1 - 2) && frame_count_seen[lane][fr(f2)] && frame_count_seen[lane][fr(f1)] &&
            frame_full[lane][fr(f2)] == FULL_NONE) begin
          residue_step = residue - frame_residue[lane][fr(f1)];
          residue_error = residue_step - int'((arrivals / 8) - 12 * frame_cm[lane][fr(f2)]);
          residue_error = ((residue_error % 1024) + 1024 + 512) % 1024 - 512;
          if (residue_error < -20 || residue_error > 20) begin
            fail($sformatf("lane %0d frame %0d residue %0d after %0d: step off by %0d bytes", lane, frame, residue,
                           frame_residue[lane][fr(f1)], residue_error));
          end
          count_residue_checks[lane]++;
        end
      end
    end
    mapper_count_word(lane, frame);
    demap_cm[lane] = cm;
  endfunction

  static function automatic void demap_word(input int lane, input int slot, input longint frame, input logic [95:0] word);
    int slots;
    if (!demap_synced[lane]) begin
      if (slot == 0 && frame_pulse_cycle[fr(frame)] > demap_sync_after_cycle[lane] && !frame_cfg_ambiguous[lane][fr(frame)]) begin
        lane_sync(lane, frame);
      end else begin
        return;
      end
    end
    frame_synced[lane][fr(frame)] = 1'b1;
    if (frame_cfg_ambiguous[lane][fr(frame)]) begin
      fail($sformatf("lane %0d frame %0d: a configuration change reached the lane too close to the frame pulse", lane, frame));
    end
    if (slot == 0) begin
      demap_frame[lane] = frame;
      count_word_check(lane, word, frame);
      return;
    end
    if (demap_frame[lane] != frame) begin
      fail($sformatf("lane %0d frame %0d data slot %0d without its count word", lane, frame, slot));
      return;
    end
    slots = frame_slots_cfg[lane][fr(frame)];
    if (slot_is_data(slot, demap_cm[lane], slots)) begin
      frame_data_words[lane][fr(frame)]++;
      count_data_words[lane]++;
      demap_slot[lane] = slot;
      data_word(lane, word, frame);
    end else begin
      count_stuff_words[lane]++;
      if (word != 96'd0) begin
        fail($sformatf("lane %0d frame %0d stuff slot %0d carries %h", lane, frame, slot, word));
      end
    end
  endfunction

  static function automatic void check_output(input int index);
    bit expect_word;
    if (!otn_checks_on) begin
      return;
    end
    expect_word = ring_grant[index];

    // Content by the bench's count at each pulse, before the pulse cycle's own word
    if (ring_pulse[index]) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (demap_synced[lane]) begin
          bench_content(lane, ring_frame[index]);
        end
      end
    end
    if (!expect_word) begin
      if (otn_valid !== 1'b0 || otn_lane !== 2'd0 || otn_data !== 96'd0) begin
        fail($sformatf("output without a grant: valid %b lane %0d data %h", otn_valid, otn_lane, otn_data));
      end
      return;
    end
    // Until the first pulse after an otn reset the lanes are numbered from the reset
    if (ring_cycle[index] > otn_reset_fall_cycle && frame_pulse_cycle[fr(ring_frame[index])] <= otn_reset_rise_cycle + 4) begin
      if (otn_valid === 1'b1) begin
        if (otn_lane !== 2'(prepulse_tag)) begin
          fail($sformatf("grant of cycle %0d before the first pulse after reset: lane tag %0d, the count from the reset gives %0d",
                         ring_cycle[index], otn_lane, prepulse_tag));
        end
        prepulse_tag = (int'(otn_lane) + 1) % 4;
        if (otn_data !== 96'd0) begin
          fail_kind("data before the first pulse", $sformatf("grant of cycle %0d before the first pulse after reset: lane %0d sends %h, not a stuff word",
                                                               ring_cycle[index], otn_lane, otn_data));
        end
      end else if (!otn_in_reset_window(ring_cycle[index]) && rst_otn_n) begin
        fail($sformatf("grant of cycle %0d before the first pulse after reset gives no word", ring_cycle[index]));
      end
      return;
    end
    if (otn_in_reset_window(ring_cycle[index]) || !rst_otn_n) begin
      if (otn_valid === 1'b1 && otn_lane !== 2'(ring_lane[index])) begin
        fail($sformatf("word near an otn reset with lane tag %0d, granted to lane %0d", otn_lane, ring_lane[index]));
      end
      return;
    end
    if (otn_valid !== 1'b1 || otn_lane !== 2'(ring_lane[index])) begin
      fail($sformatf("grant of cycle %0d for lane %0d: valid %b lane %0d", ring_cycle[index], ring_lane[index], otn_valid, otn_lane));
      return;
    end
    demap_word(ring_lane[index], ring_slot[index], ring_frame[index], otn_data);
  endfunction

  static task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int cycles, output bit aborted);
    while (cfg_busy) begin
      @(negedge clk_cfg);
    end
    cfg_busy = 1'b1;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_request_time = $realtime;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_access_write = write;
    cycles = 0;
    aborted = 1'b0;
    read_data = 32'hDEAD_BEEF;
    forever begin
      @(negedge clk_cfg);
      cycles++;
      if (cfg_ack === 1'b1) begin
        read_data = cfg_rdata;
        break;
      end
      if (!rst_cfg_n && $realtime - cfg_reset_fall_time > 3.5 * cfg_period) begin
        aborted = 1'b1;
        break;
      end
      if (cycles > 400) begin
        fail($sformatf("register access to %h never acknowledged", address));
        aborted = 1'b1;
        break;
      end
    end
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 16'h0000;
    cfg_wdata = 32'h0000_0000;
    cfg_accesses++;

    // Registers held in clk_cfg answer at the taking edge, status reads by the 64th edge after it
    if (!aborted && rst_cfg_n && $realtime - cfg_reset_rise_time > 6.0 * cfg_period) begin
      if (held_in_cfg(address) && cycles != 1) begin
        fail($sformatf("access to %h held in clk_cfg acknowledged after %0d cycles, expected 1", address, cycles));
      end
      if (!held_in_cfg(address) && cycles > STATUS_TIMEOUT + 1) begin
        fail($sformatf("status read of %h acknowledged after %0d cycles, the timeout is %0d edges", address, cycles, STATUS_TIMEOUT));
      end
    end
    cfg_busy = 1'b0;
  endtask

  static function automatic bit held_in_cfg(input logic [15:0] address);
    int lane;
    int offset;
    lane = int'(address[15:8]) - 1;
    offset = int'(address[7:0]);
    if (lane < 0 || lane > 3) begin
      return 1'b1;
    end
    return !(offset == REG_RX_STATUS || offset == REG_RX_ERRORS || offset == REG_RX_FIFO || offset == REG_OTN_STATUS ||
             offset == REG_OTN_LATENCY || offset == REG_OTN_EVENTS || offset == REG_OTN_RESIDUE);
  endfunction

  static task automatic cfg_read(input logic [15:0] address, output logic [31:0] data);
    int cycles;
    bit aborted;
    cfg_access(1'b0, address, 32'd0, data, cycles, aborted);
    if (aborted) begin
      fail($sformatf("read of %h aborted", address));
    end
  endtask

  static task automatic cfg_read_timed(input logic [15:0] address, output logic [31:0] data, output int cycles);
    bit aborted;
    cfg_access(1'b0, address, 32'd0, data, cycles, aborted);
    if (aborted) begin
      fail($sformatf("read of %h aborted", address));
    end
  endtask

  // Write a register and keep the bench's copy of the configuration
  static task automatic cfg_write_register(input logic [15:0] address, input logic [31:0] data);
    int cycles;
    bit aborted;
    logic [31:0] ignored;
    int lane;
    int offset;
    cfg_access(1'b1, address, data, ignored, cycles, aborted);
    if (aborted) begin
      fail($sformatf("write of %h aborted", address));
      return;
    end
    lane = int'(address[15:8]) - 1;
    offset = int'(address[7:0]);
    if (address == ADDR_ALARM) begin
      alarm_expected = alarm_expected & ~data[15:0];
    end
    if (lane >= 0 && lane < 4) begin
      case (offset)
        REG_DEPTH: cfg_depth[lane] = int'(data[7:0]);
        REG_SLOTS: cfg_slots[lane] = int'(data[13:0]);
        REG_CM_NOMINAL: cfg_cm_nominal[lane] = int'(data[13:0]);
        REG_HF_LENGTH: cfg_hf_length[lane] = int'(data[15:0]);
        default: ;
      endcase
      if (offset <= REG_CM_NOMINAL) begin
        bundle_push(lane);
        otn_config_time[lane] = cfg_rise_time;
      end else if (offset == REG_HF_LENGTH) begin
        rx_config_time[lane] = cfg_rise_time;
      end
    end
  endtask

  static task automatic cfg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  static task automatic wait_otn_cycles(input int cycles);
    #(otn_period * real'(cycles));
  endtask

  static task automatic wait_frames(input int frames);
    repeat (frames) begin
      @(frame_pulse_event);
    end
  endtask

  static function automatic int effective_depth(input int depth);
    return clamp_int(depth, 8, 240);
  endfunction

  // Queue a frame shape, with a grant in every cycle instead of the pattern when dense is set
  static function automatic void odu_queue(input int length, input int grants, input int start, input bit dense);
    odu_next_length.push_back(length);
    odu_next_grants.push_back(grants);
    odu_next_start.push_back(start);
    odu_next_dense.push_back(dense);
  endfunction

  // Set the ODU4 side to P slots per lane in frames of 13 P cycles
  static task automatic odu_nominal(input int slots);
    odu_frame_length = 13 * slots;
    odu_grants = 4 * slots;
    odu_grant_start = 0;
  endtask

  static task automatic program_lane(input int lane);
    cfg_write_register(lane_address(lane, REG_HF_LENGTH), 32'(run_hf));
    cfg_write_register(lane_address(lane, REG_DEPTH), 32'(run_depth));
    cfg_write_register(lane_address(lane, REG_SLOTS), 32'(run_slots));
    cfg_write_register(lane_address(lane, REG_CM_NOMINAL), 32'(run_cm_nominal));
  endtask

  static task automatic program_all();
    for (int lane = 0; lane < 4; lane++) begin
      program_lane(lane);
    end
  endtask

  // Hold K28.5 back until the lanes hold the short hyperframe length, then let them lock
  static task automatic release_hyperframes(input real quiet_ns);
    for (int lane = 0; lane < 4; lane++) begin
      k285_quiet_until[lane] = $realtime + quiet_ns;
    end
  endtask

  // Bring the design up from all resets with the run's configuration
  static task automatic bring_up();
    odu_run = 1'b0;
    set_otn_reset(1'b0);
    set_cfg_reset(1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      set_rx_reset(lane, 1'b0);
      k285_quiet_until[lane] = 1.0e18;
    end
    #(RESET_MIN_NS + 50.0);
    otn_checks_on = 1'b1;
    cfg_checks_on = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      set_rx_reset(lane, 1'b1);
    end
    set_cfg_reset(1'b1);
    set_otn_reset(1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      demap_sync_after_cycle[lane] = otn_cycle + 10;
    end
    #(cfg_period * 4.0);
    read_params();
    program_all();

    // Start the frames once the lanes hold the configuration, because it applies at a pulse
    #(CONFIG_SETTLE_NS + 50.0);
    odu_cycle_in_frame = 0;
    odu_run = 1'b1;
    release_hyperframes(60.0);
    note($sformatf("line bit offsets %0d %0d %0d %0d", bit_offset[0], bit_offset[1], bit_offset[2], bit_offset[3]));
    note($sformatf("configured: depth %0d, P %0d, Cm nominal %0d, hyperframe %0d words, FIFO %0d entries",
                   run_depth, run_slots, run_cm_nominal, run_hf, fifo_entries));
  endtask

  static task automatic read_params();
    logic [31:0] data;
    cfg_read(ADDR_PARAMS, data);
    fifo_entries = int'(data[4:0]);
    if (data[31:5] != 0 || fifo_entries < 4 || fifo_entries > 16 || fifo_entries % 2 != 0) begin
      fail($sformatf("PARAMS reads %h: FIFO entries must be even, 4 to 16", data));
      fifo_entries = 8;
    end
  endtask

  // Wait until every lane delivers client blocks and has run clean for some frames
  static task automatic wait_steady(input int clean_frames, input int limit_frames);
    int waited;
    int lanes_ok;
    waited = 0;
    forever begin
      @(frame_pulse_event);
      waited++;
      lanes_ok = 0;
      for (int lane = 0; lane < 4; lane++) begin
        bit ok;
        ok = demap_synced[lane] && seq_next[lane] >= 0 && !seq_in_refill[lane];
        for (int back = 1; back <= clean_frames; back++) begin
          if (frame_count - back < 0 || !frame_synced[lane][fr(frame_count - back)] ||
              frame_replacements[lane][fr(frame_count - back)] != 0) begin
            ok = 1'b0;
          end
        end
        if (ok) begin
          lanes_ok++;
        end
      end
      if (lanes_ok == 4) begin
        return;
      end
      if (waited > limit_frames) begin
        fail($sformatf("lanes not steady after %0d frames", waited));
        return;
      end
    end
  endtask

  // A lane has delivered client blocks without replacement for some frames
  static function automatic bit lane_steady(input int lane, input int frames);
    if (!demap_synced[lane] || seq_next[lane] < 0 || seq_in_refill[lane] || disturb_state[lane] != 0) begin
      return 1'b0;
    end
    for (int back = 1; back <= frames; back++) begin
      if (frame_count - back < 0 || !frame_synced[lane][fr(frame_count - back)] ||
          frame_replacements[lane][fr(frame_count - back)] != 0 || frame_clients[lane][fr(frame_count - back)] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Read each lane's stored content once per frame
  static task automatic content_reader();
    logic [31:0] data;
    longint frame;
    forever begin
      @(frame_pulse_event);
      if (!content_reader_on) begin
        continue;
      end
      frame = frame_count;
      wait_otn_cycles(150);
      for (int lane = 0; lane < 4; lane++) begin
        if (!content_reader_on) begin
          break;
        end
        cfg_read(lane_address(lane, REG_OTN_LATENCY), data);
        if (frame_count != frame) begin
          break;
        end
        frame_content_register[lane][fr(frame)] = longint'(data[15:0]);
        frame_content_read[lane][fr(frame)] = 1'b1;
        if (frame_synced[lane][fr(frame - 1)] && !frame_after_otn_reset[fr(frame)] &&
            int'(data[29:16]) != frame_slots_got[lane][fr(frame - 1)]) begin
          fail($sformatf("lane %0d OTN_LATENCY slots %0d, the lane got %0d in frame %0d", lane, data[29:16],
                         frame_slots_got[lane][fr(frame - 1)], frame - 1));
        end
        if (data[31:30] != 2'b00) begin
          fail($sformatf("lane %0d OTN_LATENCY unused bits set: %h", lane, data));
        end
      end
      if (content_reader_status && frame_count == frame && lane_steady(int'(frame % 4), 2)) begin
        otn_status_check(int'(frame % 4), frame);
      end
    end
  endtask

  // Compare a lane's OTN_STATUS and OTN_RESIDUE with its count word of this frame
  static task automatic otn_status_check(input int lane, input longint frame);
    logic [31:0] data;
    cfg_read(lane_address(lane, REG_OTN_STATUS), data);
    if (frame_count == frame && frame_count_seen[lane][fr(frame)]) begin
      if (int'(data[13:0]) != frame_cm[lane][fr(frame)]) begin
        fail($sformatf("lane %0d OTN_STATUS Cm %0d, count word of frame %0d carries %0d", lane, data[13:0], frame,
                       frame_cm[lane][fr(frame)]));
      end
    end
    if (data[14] || data[15] || int'(data[23:16]) != effective_depth(frame_depth_cfg[lane][fr(frame)]) || data[31:24] != 0) begin
      fail($sformatf("lane %0d OTN_STATUS %h: expected RUN, clock present, depth %0d", lane, data,
                     effective_depth(frame_depth_cfg[lane][fr(frame)])));
    end
    cfg_read(lane_address(lane, REG_OTN_RESIDUE), data);
    if (frame_count == frame && frame_count_seen[lane][fr(frame)]) begin
      if (int'(data[9:0]) != frame_residue[lane][fr(frame)]) begin
        fail($sformatf("lane %0d OTN_RESIDUE R %0d, count word of frame %0d carries %0d", lane, data[9:0], frame,
                       frame_residue[lane][fr(frame)]));
      end
    end
    if (data[15:10] != 0 || data[31:24] != 0) begin
      fail($sformatf("lane %0d OTN_RESIDUE unused bits set: %h", lane, data));
    end
  endtask

  static task automatic finish_run(input longint minimum_clients);
    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d: %0d client blocks, %0d replacement, %0d lost, %0d repeated, %0d unknown, %0d lost to disturbances over %0d restarts, %0d dropped at a full FIFO",
               lane, count_clients[lane], count_replacements[lane], count_lost[lane], count_repeated[lane],
               count_unknown[lane], count_own_loss[lane], count_restarts[lane], count_dropped[lane]);
      $display("lane %0d: %0d count words, %0d data words, %0d stuff words, %0d law checks, %0d residue checks",
               lane, count_count_words[lane], count_data_words[lane], count_stuff_words[lane],
               count_law_checks[lane], count_residue_checks[lane]);
      $display("lane %0d: law checks with W summed %0d, of the last frame %0d, of either form %0d, of the nominal count %0d",
               lane, count_law_forms[lane][0], count_law_forms[lane][1], count_law_forms[lane][2], count_law_forms[lane][3]);
      if (count_clients[lane] < minimum_clients) begin
        fail($sformatf("lane %0d delivered %0d client blocks, the run needs at least %0d", lane, count_clients[lane],
                       minimum_clients));
      end
    end
    mapper_summary();
    foreach (failure_kinds[kind]) begin
      $display("failures of kind '%s': %0d", kind, failure_kinds[kind]);
    end
    $display("run %s: %0d register accesses, %0d clk_otn cycles, %0d errors", test_name, cfg_accesses, otn_cycle,
             error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask
