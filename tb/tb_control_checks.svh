// Control logic checks

  // Line source requests
  static bit     comma_steer [4];
  static bit     comma_plus_wanted [4];
  static bit     comma_plus_sent [4];
  static int     error_place [4];
  static bit     error_disparity [4];
  static int     errors_to_place [4];
  static longint error_blocks [4][$];

  // Pick a data group that leaves the running disparity at the wanted value. D21.5 is neutral and keeps it.
  static function automatic logic [9:0] steer_group(input logic rd, input logic wanted, output logic rd_out);
    logic [9:0] group;
    if (rd == wanted) begin
      return encode_8b10b(1'b0, 8'hB5, rd, rd_out);
    end
    for (int value = 0; value < 256; value++) begin
      group = encode_8b10b(1'b0, 8'(value), rd, rd_out);
      if (rd_out == wanted) begin
        break;
      end
    end
    return group;
  endfunction

  // Change a code group on its way to the line where a check asks for it
  static function automatic void line_request(input int lane, input int s, input bit hyperframe_slot,
                                              input logic [8:0] symbol, inout logic [9:0] group, inout logic rd_next);
    logic [9:0] other;
    logic rd_other;
    if (traffic_mode[lane] != MODE_CPRI) begin
      return;
    end

    // Steer the disparity up to the next K28.5
    if (comma_steer[lane]) begin
      if (hyperframe_slot && symbol == {1'b1, 8'hBC}) begin
        comma_plus_sent[lane] = line_rd[lane];
        comma_steer[lane] = 1'b0;
      end else begin
        group = steer_group(line_rd[lane], comma_plus_wanted[lane], rd_next);
      end
      return;
    end

    // Place an error symbol
    if (errors_to_place[lane] > 0 && !hyperframe_slot && 2 * block_word[lane] + s == error_place[lane]) begin
      if (error_disparity[lane]) begin
        if (symbol[8]) begin
          return;
        end
        other = encode_8b10b(1'b0, symbol[7:0], !line_rd[lane], rd_other);
        if (decode_valid[line_rd[lane]][other]) begin
          return;
        end
        group = other;
        rd_next = rd_other;
      end else begin
        group = VIOLATION_PATTERNS[errors_to_place[lane] % 3];
        rd_next = line_rd[lane];
        if (group_disparity(group) > 0) begin
          rd_next = 1'b1;
        end else if (group_disparity(group) < 0) begin
          rd_next = 1'b0;
        end
      end
      errors_to_place[lane]--;
      error_blocks[lane].push_back(block_index[lane]);
    end
  endfunction

  // Delay a lane's line by a few bits, so that its code groups start at a new offset of the word. The filler
  // alternates, starting against the last bit sent, so that it forms no comma with the groups around it.
  static function automatic void shift_line(input int lane, input int offset);
    int bits;
    logic last;
    bits = (offset - bit_offset[lane] + 20) % 20;
    last = (line_count[lane] > 0) ? line_bits[lane][line_count[lane] - 1] : rx_data[lane][19];
    for (int i = 0; i < bits; i++) begin
      line_bits[lane][line_count[lane] + i] = (i % 2 == 0) ? !last : last;
    end
    line_count[lane] += bits;
    bit_offset[lane] = offset;
  endfunction

  // Miss two K28.5 on every lane, twice
  static task automatic missing_commas();
    logic [31:0] start_value [4];
    logic [31:0] data;
    real hyperframe_ns;
    hyperframe_ns = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      cfg_read(lane_address(lane, REG_RX_STATUS), start_value[lane]);
      if (real'(hf_words[lane]) * rx_period_nominal > hyperframe_ns) begin
        hyperframe_ns = real'(hf_words[lane]) * rx_period_nominal;
      end
    end
    for (int round = 0; round < 2; round++) begin
      note($sformatf("two missing K28.5 on every lane, round %0d", round));
      for (int lane = 0; lane < 4; lane++) begin
        skip_k285[lane] = 2;
      end
      while (skip_k285[0] + skip_k285[1] + skip_k285[2] + skip_k285[3] > 0) begin
        #(rx_period_nominal);
      end

      // Wait past the matching word 0
      #(2.5 * hyperframe_ns);
      for (int lane = 0; lane < 4; lane++) begin
        cfg_read(lane_address(lane, REG_RX_STATUS), data);
        if (data[1:0] != 2'd2 || data[15:8] != start_value[lane][15:8]) begin
          fail($sformatf("lane %0d RX_STATUS %h after two missing K28.5 and a match (round %0d): expected LOCK and %0d lock losses",
                         lane, data, round, start_value[lane][15:8]));
        end
      end
    end
  endtask

  // Place a code violation and a disparity error at each symbol of a block on every lane. The demapper compares
  // every delivered block with the symbols sent.
  static task automatic error_places();
    logic [31:0] start_value [4];
    logic [31:0] data;
    longint violations_before [4];
    longint disparity_before [4];
    longint restarts_before [4];
    longint delivered_before;
    longint last_block [4];
    real start;
    int waiting;
    for (int lane = 0; lane < 4; lane++) begin
      cfg_read(lane_address(lane, REG_RX_ERRORS), start_value[lane]);
      violations_before[lane] = violations_sent[lane];
      disparity_before[lane] = disparity_sent[lane];
      restarts_before[lane] = count_restarts[lane];
      error_blocks[lane].delete();
    end
    delivered_before = error_symbols_delivered;
    note("an error symbol at every place of a block on every lane");
    for (int place = 0; place < 8; place++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int lane = 0; lane < 4; lane++) begin
          error_place[lane] = place;
          error_disparity[lane] = (kind == 1);
          errors_to_place[lane] = 1;
        end
        start = $realtime;
        while (errors_to_place[0] + errors_to_place[1] + errors_to_place[2] + errors_to_place[3] > 0) begin
          #(rx_period_nominal);
          if ($realtime - start > 2000.0) begin
            fail($sformatf("bench: error symbol at place %0d not placed within 2 us", place));
            for (int lane = 0; lane < 4; lane++) begin
              errors_to_place[lane] = 0;
            end
          end
        end
      end
    end

    // Wait for the last block with an error on every lane
    for (int lane = 0; lane < 4; lane++) begin
      last_block[lane] = (error_blocks[lane].size() > 0) ? error_blocks[lane][error_blocks[lane].size() - 1] : block_index[lane];
    end
    start = $realtime;
    forever begin
      waiting = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (seq_next[lane] <= last_block[lane]) begin
          waiting++;
        end
      end
      if (waiting == 0 || $realtime - start > 10000.0) begin
        break;
      end
      #(100.0);
    end
    for (int lane = 0; lane < 4; lane++) begin
      longint violations;
      longint disparity;
      if (error_blocks[lane].size() != 16 || seq_next[lane] <= last_block[lane] || count_restarts[lane] != restarts_before[lane]) begin
        fail($sformatf("lane %0d: %0d blocks with error symbols up to block %0d not delivered in one run of client blocks (next block %0d, %0d restarts)",
                       lane, error_blocks[lane].size(), last_block[lane], seq_next[lane],
                       count_restarts[lane] - restarts_before[lane]));
      end
      cfg_read(lane_address(lane, REG_RX_ERRORS), data);
      violations = (longint'(data[15:0]) - longint'(start_value[lane][15:0]) + 65536) % 65536;
      disparity = (longint'(data[31:16]) - longint'(start_value[lane][31:16]) + 65536) % 65536;
      if (violations != violations_sent[lane] - violations_before[lane] || disparity != disparity_sent[lane] - disparity_before[lane] ||
          violations != 8 || disparity != 8) begin
        fail($sformatf("lane %0d RX_ERRORS moved by %0d violations and %0d disparity errors, the line carried %0d and %0d, 8 of each placed",
                       lane, violations, disparity, violations_sent[lane] - violations_before[lane],
                       disparity_sent[lane] - disparity_before[lane]));
      end
    end
    note($sformatf("error symbols delivered at the eight places: %0d", error_symbols_delivered - delivered_before));
    if (error_symbols_delivered - delivered_before != 64) begin
      fail($sformatf("%0d error symbols delivered, 16 were placed on each lane", error_symbols_delivered - delivered_before));
    end
  endtask

  // One comma trial. The lane hunts on a line without K28.5 and takes a new HF_LENGTH written just after two
  // writes to its clk_otn domain. Two K28.5 of the new length follow, the first at the send rule's bound, at the
  // chosen offset and in the chosen form. LOCK at that offset shows that the first was found and that the clk_otn
  // writes sent nothing to clk_rx.
  static task automatic comma_trial(input int lane, input int trial, input int offset, input bit plus, input int length);
    logic [31:0] data;
    real depth_taken;
    real taken;
    real bound;
    real quiet;
    longint first_cycle;
    longint k285_before;

    // Force HUNT and move the line
    k285_quiet_until[lane] = 1.0e18;
    los_request[lane] = 1'b1;
    #(30.0);
    los_request[lane] = 1'b0;
    #(20.0);
    cfg_read(lane_address(lane, REG_RX_STATUS), data);
    if (data[1:0] != 2'd0 || data[2]) begin
      fail($sformatf("lane %0d comma trial %0d: RX_STATUS %h after a loss of signal on a line without K28.5, expected HUNT without LOS",
                     lane, trial, data));
    end
    shift_line(lane, offset);
    comma_plus_wanted[lane] = plus;
    comma_steer[lane] = 1'b1;

    // Write DEPTH and SLOTS unchanged, then HF_LENGTH, two edges apart and the quiet time after the last clk_rx
    // bundle
    wait_until(config_sent_last(lane, 1'b0) + CONFIG_QUIET_NS);
    @(posedge clk_cfg);
    cfg_write_register(lane_address(lane, REG_DEPTH), 32'(cfg_depth[lane]));
    depth_taken = cfg_rise_time;
    cfg_write_register(lane_address(lane, REG_SLOTS), 32'(cfg_slots[lane]));
    quiet = depth_taken + 4.0 * cfg_period - config_sent_last(lane, 1'b0);
    cfg_write_register(lane_address(lane, REG_HF_LENGTH), 32'(length));
    taken = cfg_rise_time;
    if (taken - depth_taken < 4.0 * cfg_period - 0.01 || taken - depth_taken > 4.0 * cfg_period + 0.01 ||
        quiet < CONFIG_QUIET_NS) begin
      fail($sformatf("bench: lane %0d comma trial %0d: DEPTH taken at %0.3f ns and HF_LENGTH at %0.3f ns, %0.1f ns after the last send",
                     lane, trial, depth_taken, taken, quiet));
    end
    hf_words[lane] = length;
    hf_words_next[lane] = length;
    bound = taken + CONFIG_RX_REACH_NS;
    k285_before = k285_sent[lane];
    k285_quiet_until[lane] = bound - ROUNDING_NS;
    hyperframe_at[lane] = bound - ROUNDING_NS;

    // Send two K28.5, the first at the bound
    while (hyperframe_at[lane] < 1.0e17) begin
      #(rx_period_nominal / 4.0);
    end
    first_cycle = hyperframe_made_cycle[lane];
    if (hyperframe_made_at[lane] < bound - ROUNDING_NS || hyperframe_made_at[lane] >= bound + rx_period_nominal ||
        comma_steer[lane] || comma_plus_sent[lane] != plus) begin
      fail($sformatf("bench: lane %0d comma trial %0d: K28.5 put on the line at %0.3f ns for the bound at %0.3f ns, in the %s form",
                     lane, trial, hyperframe_made_at[lane], bound, comma_plus_sent[lane] ? "positive" : "negative"));
    end
    while (rx_cycles[lane] < first_cycle + longint'(length)) begin
      #(rx_period_nominal / 2.0);
    end
    k285_quiet_until[lane] = 1.0e18;
    if (k285_sent[lane] - k285_before != 2) begin
      fail($sformatf("bench: lane %0d comma trial %0d sent %0d K28.5, not two", lane, trial, k285_sent[lane] - k285_before));
    end

    // Read the lock state
    while (rx_cycles[lane] < first_cycle + longint'(length) + 16) begin
      #(rx_period_nominal);
    end
    cfg_read(lane_address(lane, REG_RX_STATUS), data);
    if (data[1:0] != 2'd2 || int'(data[7:3]) != offset) begin
      fail($sformatf("lane %0d comma trial %0d: RX_STATUS %h, expected LOCK at offset %0d. The first K28.5 (%s running disparity) entered at %0.3f ns, HF_LENGTH %0d was taken at %0.3f ns, two edges after a SLOTS write and four after a DEPTH write",
                     lane, trial, data, offset, plus ? "positive" : "negative", hyperframe_made_at[lane], length, taken));
    end
  endtask

  // Sweep the offsets and comma forms of one lane
  static task automatic comma_offsets(input int lane);
    real started;
    longint mark;
    int trial;
    note($sformatf("lane %0d: K28.5 of both disparities at every offset, each after a new HF_LENGTH", lane));
    disturb_begin(lane);
    started = $realtime;
    mark = block_index[lane] + 1;
    trial = 0;
    for (int offset = 0; offset < 20; offset++) begin
      for (int form = 0; form < 2; form++) begin
        mark = block_index[lane] + 1;
        comma_trial(lane, trial, offset, form == 1, (trial % 2 == 0) ? 16 : 32);
        trial++;
      end
    end
    k285_quiet_until[lane] = $realtime;
    expect_relock(lane, mark, started);
    wait_restart(lane, 8000.0);
    note($sformatf("lane %0d: %0d comma trials done, line now at offset %0d", lane, trial, bit_offset[lane]));
  endtask

  // Receive front and transcoder checks of the errors run
  static task automatic line_control_checks();
    missing_commas();
    error_places();
    for (int lane = 0; lane < 4; lane++) begin
      comma_offsets(lane);

      // Clear the lock losses of the trials
      alarm_expected = alarm_expected | lock_bit(lane);
      cfg_expect(ADDR_ALARM, 32'(alarm_expected), $sformatf("ALARM after the comma trials of lane %0d", lane));
      cfg_write_register(ADDR_ALARM, 32'(lock_bit(lane)));
    end
  endtask

  // Two reads taken at consecutive chances: the second at the edge after the first's acknowledge. The request is
  // dropped after each taking edge and raised again with its fields held, as the port allows, so the second is
  // ready when the first ends. Returns the edges from each taking edge to the one that acknowledges it.
  static task automatic read_pair(input logic [15:0] first, input logic [15:0] second, output logic [31:0] data [2],
                                  output int edges [2]);
    while (cfg_busy) begin
      @(negedge clk_cfg);
    end
    cfg_busy = 1'b1;
    @(negedge clk_cfg);
    cfg_write = 1'b0;
    cfg_wdata = 32'd0;
    cfg_access_write = 1'b0;
    cfg_addr = first;
    cfg_req = 1'b1;
    cfg_request_time = $realtime;
    for (int k = 0; k < 2; k++) begin
      // Drop the request for one edge
      @(posedge clk_cfg);
      #(1.0);
      cfg_req = 1'b0;
      @(posedge clk_cfg);
      #(1.0);
      cfg_req = 1'b1;
      edges[k] = 1;
      data[k] = 32'hDEAD_BEEF;
      while (cfg_ack !== 1'b1) begin
        @(posedge clk_cfg);
        #(1.0);
        edges[k]++;
        if (edges[k] > 2 * STATUS_TIMEOUT) begin
          fail($sformatf("read of %h in a pair never acknowledged", k == 0 ? first : second));
          break;
        end
      end
      data[k] = cfg_rdata;
      cfg_addr = second;
      cfg_accesses++;
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_addr = 16'h0000;
    cfg_busy = 1'b0;
  endtask

  // A status read that finds its domain idle toggles the request at the first edge after the taking edge. The
  // domain answers within S + 2 of its cycles (8.2 ns in clk_rx, 4.6 ns in clk_otn), and the register file's two
  // stages pass the acknowledge by the third edge, so the fourth edge takes the reply. A metastable stage would
  // add one edge, which simulation does not model. A read that follows another of the same domain at once must
  // take no longer.
  static task automatic status_read_timing();
    localparam int REPLY_EDGES = 4;
    logic [31:0] data;
    logic [31:0] pair_data [2];
    int cycles;
    int edges [2];
    logic [15:0] first;
    logic [15:0] second;
    note("status read timing, single and back to back in each domain");
    for (int lane = 0; lane < 4; lane++) begin
      for (int domain = 0; domain < 2; domain++) begin
        first = lane_address(lane, domain == 0 ? REG_RX_FIFO : REG_OTN_EVENTS);
        second = lane_address(lane, domain == 0 ? REG_RX_STATUS : REG_OTN_STATUS);
        // Count edges, one fewer than the host's falling edges
        cfg_read_timed(second, data, cycles);
        if (cycles - 1 != REPLY_EDGES) begin
          fail($sformatf("status read of %h acknowledged %0d edges after its taking edge, expected %0d", second,
                         cycles - 1, REPLY_EDGES));
        end
        read_pair(first, second, pair_data, edges);
        for (int k = 0; k < 2; k++) begin
          if (edges[k] != REPLY_EDGES || pair_data[k] === 32'hFFFF_FFFF) begin
            fail($sformatf("back-to-back status reads of %h and %h: read %0d acknowledged %0d edges after its taking edge with %h, expected %0d edges",
                           first, second, k, edges[k], pair_data[k], REPLY_EDGES));
          end
        end
      end
    end
  endtask

  // rst_cfg_n returns the lanes' clk_otn configuration to the defaults, and the register file sends the defaults
  // after the release. Each trial programs a new depth first, which moves every lane's handshake by one transfer,
  // so that the two trials meet each handshake in both of its states.
  static task automatic cfg_reset_defaults();
    logic [31:0] data;
    int depth [4];
    for (int trial = 0; trial < 2; trial++) begin
      note($sformatf("clk_cfg reset after new depths, trial %0d", trial));
      for (int lane = 0; lane < 4; lane++) begin
        depth[lane] = 40 + 8 * lane + 4 * trial;
        cfg_write_register(lane_address(lane, REG_DEPTH), 32'(depth[lane]));
      end
      #(CONFIG_QUIET_NS);
      wait_frames(2);
      for (int lane = 0; lane < 4; lane++) begin
        cfg_read(lane_address(lane, REG_OTN_STATUS), data);
        if (int'(data[23:16]) != depth[lane]) begin
          fail($sformatf("lane %0d OTN_STATUS %h before the clk_cfg reset, expected depth %0d", lane, data, depth[lane]));
        end
      end
      set_cfg_reset(1'b0);
      #(RESET_MIN_NS);
      set_cfg_reset(1'b1);
      #(CONFIG_QUIET_NS);
      wait_frames(2);
      for (int lane = 0; lane < 4; lane++) begin
        cfg_expect(lane_address(lane, REG_DEPTH), 32'(DEPTH_DEFAULT), "DEPTH after a clk_cfg reset");
        cfg_read(lane_address(lane, REG_OTN_STATUS), data);
        if (int'(data[23:16]) != DEPTH_DEFAULT) begin
          fail($sformatf("lane %0d OTN_STATUS %h two frames after a clk_cfg reset: depth %0d, expected the default %0d (was %0d before the reset)",
                         lane, data, data[23:16], DEPTH_DEFAULT, depth[lane]));
        end
      end
    end
  endtask

  // Register file checks of the registers run
  static task automatic register_port_checks();
    status_read_timing();
    cfg_reset_defaults();
  endtask
