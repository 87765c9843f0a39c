// Lane alarms

  static function automatic logic [15:0] lock_bit(input int lane);
    return 16'(1 << (8 + lane));
  endfunction

  static function automatic logic [15:0] lost_bit(input int lane);
    return 16'(1 << (12 + lane));
  endfunction

  static function automatic real rx_period_of(input int lane);
    return rx_period_nominal / (1.0 + rx_ppm[lane] * 1.0e-6);
  endfunction

  static task automatic rx_rising_edge_of(input int lane);
    longint count;
    count = rx_rises[lane];
    wait (rx_rises[lane] != count);
  endtask

  // First edge of a clock after a time, from one known edge and the period
  static function automatic real edge_after(input real known, input real period, input real when);
    real edge_time;
    edge_time = known + period * $floor((when - known) / period);
    while (edge_time - period > when + ROUNDING_NS) begin
      edge_time -= period;
    end
    while (edge_time <= when + ROUNDING_NS) begin
      edge_time += period;
    end
    return edge_time;
  endfunction

  static function automatic string report_word(input bit set);
    if (set) begin
      return "reported";
    end
    return "missing";
  endfunction

  static task automatic wait_until(input real when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  static function automatic real cfg_edge_after(input real when);
    return edge_after(cfg_rise_time, cfg_period, when);
  endfunction

  static function automatic real cfg_edge_from(input real when);
    return edge_after(cfg_rise_time, cfg_period, when - 2.0 * ROUNDING_NS);
  endfunction

  // Read or write a register so that the clk_cfg edge at `planned` takes it
  static task automatic access_at(input bit write, input logic [15:0] address, input logic [31:0] value,
                                  input real planned, output logic [31:0] data);
    data = 32'd0;
    if (cfg_busy || $realtime > planned - cfg_period / 2.0 - 0.01) begin
      fail($sformatf("bench: access to %h planned for the edge at %0.3f ns cannot be placed there", address, planned));
    end
    while ($realtime < planned - cfg_period - 0.5) begin
      @(posedge clk_cfg);
    end
    if (write) begin
      cfg_write_register(address, value);
    end else begin
      cfg_read(address, data);
    end
    if (cfg_request_time < planned - cfg_period + 0.01 || cfg_request_time > planned - 0.01) begin
      fail($sformatf("bench: access to %h requested at %0.3f ns for the edge at %0.3f ns", address, cfg_request_time,
                     planned));
    end

    // A register held in clk_cfg acknowledges in the cycle after its taking edge
    if (held_in_cfg(address) && (cfg_rise_time < planned - 0.01 || cfg_rise_time > planned + 0.01)) begin
      fail($sformatf("access to %h taken at the edge at %0.3f ns is acknowledged after the edge at %0.3f ns", address,
                     planned, cfg_rise_time));
    end
  endtask

  static task automatic alarm_expect(input logic [15:0] expected, input string when);
    logic [31:0] data;
    cfg_read(ADDR_ALARM, data);
    if (data !== {16'd0, expected}) begin
      fail($sformatf("%s: ALARM reads %h, expected %h", when, data, {16'd0, expected}));
    end
  endtask

  // Read ALARM at a planned edge and compare the bits that `care` selects
  static task automatic alarm_expect_at(input real planned, input logic [15:0] expected, input logic [15:0] care,
                                        input string when, output logic [31:0] data);
    access_at(1'b0, ADDR_ALARM, 32'd0, planned, data);
    if (data[31:16] !== 16'd0 || (data[15:0] & care) !== (expected & care)) begin
      fail($sformatf("%s: ALARM taken at the edge at %0.3f ns reads %h, expected %h in the bits %h", when, planned, data,
                     expected, care));
    end
  endtask

  static task automatic wait_lock(input int lane, input string when);
    logic [31:0] data;
    real start;
    start = $realtime;
    forever begin
      cfg_read(lane_address(lane, REG_RX_STATUS), data);
      if (data[1:0] == 2'd2) begin
        return;
      end
      if ($realtime - start > 4000.0) begin
        fail($sformatf("%s: lane %0d not in LOCK 4 us on, RX_STATUS %h", when, lane, data));
        return;
      end
      #(40.0);
    end
  endtask

  static task automatic lock_losses(input int lane, output int losses);
    logic [31:0] data;
    cfg_read(lane_address(lane, REG_RX_STATUS), data);
    losses = int'(data[15:8]);
  endtask

  // Loss of signal for one clk_rx cycle. The lane registers it at the next rising edge and leaves LOCK at the edge
  // after that, which is returned.
  static task automatic los_pulse(input int lane, output real counted);
    rx_rising_edge_of(lane);
    los_request[lane] = 1'b1;
    rx_rising_edge_of(lane);
    los_request[lane] = 1'b0;
    rx_rising_edge_of(lane);
    counted = rx_rise_time[lane];
  endtask

  // Loss of signal placed so that the first clk_cfg edge after the counting edge comes `low` to `high` ns after it
  static task automatic los_event(input int lane, input real low, input real high, output real counted);
    real predicted;
    real offset;
    int tries;
    tries = 0;
    forever begin
      rx_rising_edge_of(lane);
      predicted = rx_rise_time[lane] + 2.0 * rx_period_of(lane);
      offset = cfg_edge_after(predicted) - predicted;
      if (offset >= low && offset <= high) begin
        break;
      end
      tries++;
      if (tries > 1000) begin
        fail($sformatf("bench: no clk_rx%0d edge puts the clk_cfg phase of a loss in %0.2f..%0.2f ns", lane, low, high));
        break;
      end
    end
    los_request[lane] = 1'b1;
    rx_rising_edge_of(lane);
    los_request[lane] = 1'b0;
    rx_rising_edge_of(lane);
    counted = rx_rise_time[lane];
    if (counted < predicted - 0.01 || counted > predicted + 0.01) begin
      fail($sformatf("bench: lane %0d loss counted at %0.3f ns, predicted %0.3f ns", lane, counted, predicted));
    end
  endtask

  static task automatic stop_rx_clock(input int lane, output real last_edge);
    rx_rising_edge_of(lane);
    rx_clock_run[lane] = 1'b0;
    last_edge = rx_rise_time[lane];
  endtask

  // Stop a lane's clk_rx after a rising edge whose next clk_cfg edge comes `low` to `high` ns later and whose next
  // clk_otn edge comes 0.3 to 0.6 ns later. Every stop at these phases sets its bit at the same clk_cfg edge.
  static task automatic lost_event(input int lane, input real low, input real high, output real last_edge);
    real cfg_offset;
    real otn_offset;
    int tries;
    tries = 0;
    forever begin
      rx_rising_edge_of(lane);
      cfg_offset = cfg_edge_after($realtime) - $realtime;
      otn_offset = edge_after(otn_rise_time, otn_period, $realtime) - $realtime;
      if (cfg_offset >= low && cfg_offset <= high && otn_offset >= 0.3 && otn_offset <= 0.6) begin
        break;
      end
      tries++;
      if (tries > 5000) begin
        fail($sformatf("bench: no clk_rx%0d edge has the clk_cfg phase %0.2f..%0.2f ns", lane, low, high));
        break;
      end
    end
    rx_clock_run[lane] = 1'b0;
    last_edge = $realtime;
  endtask

  // Edges of ALARM for a stopped clk_rx. The toggle flips one clk_otn edge after clk_rx lost rises, so a read
  // taken at the 4th clk_cfg edge after the earliest flip still shows the bit clear. Every read from 62 ns after the
  // latest rise on shows it set.
  static function automatic real lost_lower_edge(input real last_edge);
    return cfg_edge_after(last_edge + real'(LOST_FLAG_EARLY_EDGES) * otn_period) + 3.0 * cfg_period;
  endfunction

  static function automatic real lost_bound_edge(input real last_edge);
    return cfg_edge_from(last_edge + real'(LOST_FLAG_LATE_EDGES) * otn_period + LOST_ALARM_NS);
  endfunction

  static task automatic relock_after_loss(input int lane, input longint mark, input real started);
    k285_quiet_until[lane] = $realtime + 60.0;
    fork
      expect_relock(lane, mark, started);
    join_none
    wait_restart(lane, 8000.0);
  endtask

  // Four lock losses on each lane in mid-traffic, each placed at one phase of clk_cfg against the counting edge
  // R1, with Cn the nth clk_cfg edge after R1. The first loss reads ALARM at C3 and C5, which finds the edge that
  // sets the bit, and the third reads at C4 and at the first edge 61 ns or more after R1. The second clears the
  // bit one edge after the setting edge, and the fourth clears it at that edge, where the event must win.
  static task automatic alarm_lock_events();
    logic [31:0] data;
    real counted;
    real first;
    real low;
    real high;
    real started;
    longint mark;
    int losses;
    int losses_after;
    int set_edge;
    logic [15:0] bit_mask;
    note("lane alarms: lock losses in mid-traffic");
    content_reader_on = 1'b0;
    alarm_expect(alarm_expected, "before the lock losses");
    for (int lane = 0; lane < 4; lane++) begin
      bit_mask = lock_bit(lane);
      low = real'(lane) * rx_period_nominal + 0.6;
      high = real'(lane + 1) * rx_period_nominal - 0.6;
      set_edge = 5;
      for (int trial = 0; trial < 4; trial++) begin
        lock_losses(lane, losses);
        @(frame_pulse_event);
        wait_otn_cycles(random_range(100, 1500));
        disturb_begin(lane);
        started = $realtime;
        k285_quiet_until[lane] = 1.0e18;
        mark = block_index[lane] + 1;
        los_event(lane, low, high, counted);
        first = cfg_edge_after(counted);
        case (trial)
          0: begin
            alarm_expect_at(first + 2.0 * cfg_period, alarm_expected, 16'hFFFF, $sformatf("lane %0d loss, C3", lane), data);
            alarm_expect_at(first + 4.0 * cfg_period, alarm_expected, ~bit_mask, $sformatf("lane %0d loss, C5", lane), data);
            set_edge = data[8 + lane] ? 4 : 5;
            alarm_expected = alarm_expected | bit_mask;
          end
          1: begin
            access_at(1'b1, ADDR_ALARM, 32'(bit_mask), first + real'(set_edge) * cfg_period, data);
            alarm_expect_at(first + real'(set_edge + 2) * cfg_period, alarm_expected, 16'hFFFF,
                            $sformatf("lane %0d loss cleared one edge after C%0d", lane, set_edge), data);
          end
          2: begin
            alarm_expect_at(first + 3.0 * cfg_period, alarm_expected, 16'hFFFF, $sformatf("lane %0d loss, C4", lane), data);
            alarm_expected = alarm_expected | bit_mask;
            alarm_expect_at(cfg_edge_from(counted + LOCK_ALARM_NS), alarm_expected, 16'hFFFF,
                            $sformatf("lane %0d loss, 61 ns on", lane), data);
          end
          default: begin
            access_at(1'b1, ADDR_ALARM, 32'(bit_mask), first + real'(set_edge - 1) * cfg_period, data);
            alarm_expected = alarm_expected | bit_mask;
            alarm_expect_at(first + real'(set_edge + 1) * cfg_period, alarm_expected, 16'hFFFF,
                            $sformatf("lane %0d loss and a clear of its bit at C%0d", lane, set_edge), data);
          end
        endcase
        relock_after_loss(lane, mark, started);
        lock_losses(lane, losses_after);
        if (((losses_after - losses) & 255) != 1) begin
          fail($sformatf("lane %0d RX_STATUS lock losses went from %0d to %0d over one loss of signal in LOCK", lane, losses,
                         losses_after));
        end
      end
      note($sformatf("lane %0d: C1 %0.1f to %0.1f ns after each loss, ALARM bit set at C%0d", lane, low, high, set_edge));
    end

    // Clear bit by bit with ones, which bits 31:16 and the clear bits ignore
    note("lane alarms: clearing");
    alarm_expect(16'h0F00, "after the lock losses of all lanes");
    cfg_write_register(ADDR_ALARM, 32'h0000_0000);
    alarm_expect(16'h0F00, "after writing 0");
    cfg_write_register(ADDR_ALARM, 32'hFFFF_F0FF);
    alarm_expect(16'h0F00, "after writing 1 to every bit but 11:8");
    cfg_write_register(ADDR_ALARM, 32'h0000_0200);
    alarm_expect(16'h0D00, "after clearing bit 9");
    cfg_write_register(ADDR_ALARM, 32'h0000_0500);
    alarm_expect(16'h0800, "after clearing bits 8 and 10");
    cfg_write_register(ADDR_ALARM, 32'hFFFF_FFFF);
    alarm_expect(16'h0000, "after writing all ones");
  endtask

  // Two lock losses of one lane a given number of clk_rx cycles apart, at the 16-word minimum hyperframe, with the
  // lane's bit cleared between them. The first is placed at each word of a hyperframe, so that in some trial the
  // lane finds the next K28.5 at once and is locked again in time for the second.
  static task automatic alarm_double_loss(input int lane);
    logic [31:0] data;
    real counted;
    real second;
    real first;
    real started;
    longint mark;
    longint hyperframes;
    int losses;
    int losses_after;
    int pairs [2];
    bit set;
    note($sformatf("lane alarms: two lock losses close together on lane %0d", lane));

    // Hunt on a line without K28.5, take the 16-word hyperframe and lock on it
    disturb_begin(lane);
    started = $realtime;
    k285_quiet_until[lane] = 1.0e18;
    mark = block_index[lane] + 1;
    los_pulse(lane, counted);
    cfg_write_register(lane_address(lane, REG_HF_LENGTH), 32'd16);
    hf_words_next[lane] = 16;
    while (hf_words[lane] != 16) begin
      #(rx_period_nominal);
    end
    relock_after_loss(lane, mark, started);
    cfg_write_register(ADDR_ALARM, 32'(lock_bit(lane)));
    pairs = '{0, 0};

    for (int spacing = 17; spacing <= 18; spacing++) begin
      for (int position = 0; position < 16; position++) begin
        disturb_begin(lane);
        disturb_end(lane, -1, NEVER);
        wait_lock(lane, "double loss");
        lock_losses(lane, losses);

        // First loss at word `position` of a hyperframe, the second `spacing` edges after it
        hyperframes = hyperframes_sent[lane];
        while (hyperframes_sent[lane] == hyperframes) begin
          rx_rising_edge_of(lane);
        end
        repeat (position) begin
          rx_rising_edge_of(lane);
        end
        los_pulse(lane, counted);
        first = cfg_edge_after(counted);
        fork
          begin
            repeat (spacing - 3) begin
              rx_rising_edge_of(lane);
            end
            los_pulse(lane, second);
          end

          // Clear at C6 of the first loss, by which its bit is set, and before C4 of the second
          access_at(1'b1, ADDR_ALARM, 32'(lock_bit(lane)), first + 5.0 * cfg_period, data);
        join
        if (second - counted < real'(spacing) * rx_period_nominal - 0.01 ||
            second - counted > real'(spacing) * rx_period_nominal + 0.01 ||
            cfg_edge_after(second) + 3.0 * cfg_period <= first + 5.0 * cfg_period) begin
          fail($sformatf("bench: losses %0.3f ns apart, or the clear at %0.3f ns is not before C4 of the second", second - counted,
                         first + 5.0 * cfg_period));
        end
        alarm_expect_at(cfg_edge_after(second) + 5.0 * cfg_period, alarm_expected, ~lock_bit(lane), "double loss", data);
        set = data[8 + lane];
        wait_lock(lane, "double loss");
        lock_losses(lane, losses_after);
        losses_after = (losses_after - losses) & 255;
        if (losses_after < 1 || losses_after > 2) begin
          fail($sformatf("lane %0d counted %0d lock losses for two losses of signal", lane, losses_after));
        end
        if (set != (losses_after == 2)) begin
          fail($sformatf("lane %0d: %0d lock losses %0d clk_rx cycles apart, cleared between them, leave ALARM %h", lane,
                         losses_after, spacing, data));
        end
        if (losses_after == 2) begin
          pairs[spacing - 17]++;
        end
        if (set) begin
          cfg_write_register(ADDR_ALARM, 32'(lock_bit(lane)));
        end
      end
    end
    note($sformatf("lane %0d: both losses counted in %0d of 16 pairs 17 cycles apart and in %0d of 16 pairs 18 cycles apart",
                   lane, pairs[0], pairs[1]));
    if (pairs[0] != 0) begin
      fail($sformatf("lane %0d counted two lock losses 17 clk_rx cycles apart, under the minimum of 18", lane));
    end
    if (pairs[1] == 0) begin
      fail($sformatf("bench: no two lock losses of lane %0d 18 clk_rx cycles apart were both counted", lane));
    end

    // Let the lane run again on its 16-word hyperframes
    disturb_begin(lane);
    disturb_end(lane, -1, NEVER);
    wait_restart(lane, 8000.0);
    alarm_expect(alarm_expected, "after the close lock losses");
  endtask

  // Four stops of each lane's clk_rx while it is in LOCK with rx_los low. The first two read ALARM at the six
  // edges from the lower edge L on, which finds the edge that sets the bit and holds it to the bound. The third
  // clears the bit one edge after the setting edge, and the fourth clears it at that edge, where the event must
  // win. A stopped clock is reported once, and a new stop after the clock has run for a few edges is a new
  // finding.
  static task automatic alarm_lost_events();
    logic [31:0] data;
    real last_edge;
    real low;
    real lower;
    real started;
    int bound_index;
    int set_index;
    bit seen [6];
    logic [15:0] bit_mask;

    // Stop phases clear of those at which the lower edge, the bound edge or the setting edge moves by one clk_cfg
    // cycle (about 2.1, 5.9 and 3.4 to 4.0 ns before a clk_cfg edge), so that every stop of a lane behaves alike
    real stop_phases [4] = '{0.5, 2.6, 6.8, 8.8};
    note("lane alarms: clk_rx stopped in LOCK");
    alarm_expect(alarm_expected, "before the clock stops");
    for (int lane = 0; lane < 4; lane++) begin
      bit_mask = lost_bit(lane);
      low = stop_phases[lane];
      seen = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      bound_index = 5;
      set_index = 5;
      for (int trial = 0; trial < 4; trial++) begin
        @(frame_pulse_event);
        wait_otn_cycles(random_range(100, 1500));
        disturb_begin(lane);
        started = $realtime;
        lost_event(lane, low, low + 0.2, last_edge);
        lower = lost_lower_edge(last_edge);
        bound_index = int'((lost_bound_edge(last_edge) - lower) / cfg_period + 0.01);
        if (bound_index > 5) begin
          fail($sformatf("bench: lane %0d bound edge L+%0d lies past the reads", lane, bound_index));
        end
        case (trial)
          0, 1: begin
            for (int index = trial; index < 6; index += 2) begin
              alarm_expect_at(lower + real'(index) * cfg_period, alarm_expected, index == 0 ? 16'hFFFF : ~bit_mask,
                              $sformatf("lane %0d stopped, L+%0d", lane, index), data);
              seen[index] = data[12 + lane];
            end
            alarm_expected = alarm_expected | bit_mask;
            if (trial == 0) begin
              #(200.0);
              alarm_expect(alarm_expected, $sformatf("lane %0d stopped for 200 ns", lane));

              // A stopped clock is reported once, so a clear while it stays stopped holds
              cfg_write_register(ADDR_ALARM, 32'(bit_mask));
              #(200.0);
              alarm_expect(alarm_expected, $sformatf("lane %0d still stopped after its bit was cleared", lane));
            end else begin
              set_index = 5;
              for (int index = 4; index >= 0; index--) begin
                if (seen[index + 1]) begin
                  set_index = index;
                end
              end
              for (int index = 1; index < 6; index++) begin
                if ((seen[index - 1] && !seen[index]) || (index >= bound_index && !seen[index])) begin
                  fail($sformatf("lane %0d stopped: ALARM bit %0d read %0d%0d%0d%0d%0d%0d at edges L to L+5, and the bound is L+%0d",
                                 lane, 12 + lane, seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], bound_index));
                  break;
                end
              end
              cfg_write_register(ADDR_ALARM, 32'(bit_mask));
            end
          end
          2: begin
            access_at(1'b1, ADDR_ALARM, 32'(bit_mask), lower + real'(set_index + 1) * cfg_period, data);
            alarm_expect_at(lower + real'(set_index + 3) * cfg_period, alarm_expected, 16'hFFFF,
                            $sformatf("lane %0d stopped, cleared one edge after the bit was set", lane), data);
          end
          default: begin
            access_at(1'b1, ADDR_ALARM, 32'(bit_mask), lower + real'(set_index) * cfg_period, data);
            alarm_expected = alarm_expected | bit_mask;
            alarm_expect_at(lower + real'(set_index + 2) * cfg_period, alarm_expected, 16'hFFFF,
                            $sformatf("lane %0d stopped, cleared at the edge that sets the bit", lane), data);

            // Run the clock for two to five edges and stop it again, which is a new finding
            #(100.0);
            cfg_write_register(ADDR_ALARM, 32'(bit_mask));
            rx_clock_run[lane] = 1'b1;
            repeat (lane + 2) begin
              rx_rising_edge_of(lane);
            end
            rx_clock_run[lane] = 1'b0;
            last_edge = rx_rise_time[lane];
            alarm_expected = alarm_expected | bit_mask;
            wait_until(lost_bound_edge(last_edge) - cfg_period);
            alarm_expect(alarm_expected, $sformatf("lane %0d stopped again after %0d clk_rx edges", lane, lane + 2));
          end
        endcase

        // Start the clock again, which is no event
        #(100.0);
        rx_clock_run[lane] = 1'b1;
        #(200.0);
        alarm_expect(alarm_expected, $sformatf("lane %0d clock running again", lane));
        disturb_end(lane, -1, loss_bound(lane, $realtime - started));
        wait_restart(lane, 6000.0);
      end
      cfg_write_register(ADDR_ALARM, 32'(bit_mask));
      note($sformatf("lane %0d: clk_rx stopped %0.1f ns before a clk_cfg edge, ALARM bit set at L+%0d, bound L+%0d", lane,
                     low, set_index, bound_index));
    end
    alarm_expect(alarm_expected, "after the clock stops");
  endtask

  // Wait for the clk_cfg edge after which `offset` puts a clock in one of four phase bins, and return at that edge.
  // The clock is a lane's clk_rx, or clk_otn for lane 4. Both drift slowly against clk_cfg, so a few dozen edges
  // reach every bin.
  static task automatic phase_edge(input real offset, input int clock, input int bin);
    real period;
    real known;
    real phase;
    for (int tries = 0; tries < 80; tries++) begin
      @(posedge clk_cfg);
      period = clock < 4 ? rx_period_of(clock) : otn_period;
      known = clock < 4 ? rx_rise_time[clock] : otn_rise_time;
      phase = $realtime + offset - known;
      phase = phase - period * $floor(phase / period);
      if (int'($floor(4.0 * phase / period)) == bin) begin
        return;
      end
    end
    fail($sformatf("bench: no clk_cfg edge puts clock %0d in phase bin %0d", clock, bin));
  endtask

  static task automatic set_reset_pins(input int kind, input int lane, input logic level);
    if (kind == 0 || kind == 3) begin
      for (int l = 0; l < 4; l++) begin
        if (kind == 3 || l == lane) begin
          set_rx_reset(l, level);
        end
      end
    end
    if (kind == 1 || kind == 3) begin
      set_otn_reset(level);
    end
    if (kind == 2 || kind == 3) begin
      set_cfg_reset(level);
    end
  endtask

  static task automatic hyperframes_16();
    for (int lane = 0; lane < 4; lane++) begin
      cfg_write_register(lane_address(lane, REG_HF_LENGTH), 32'd16);
    end
  endtask

  // One reset of the sweep: kind 0 is rst_rxN_n, 1 rst_otn_n, 2 rst_cfg_n and 3 all of them. Before it some lanes
  // lose lock, one clk_rx stops (and stays stopped when `stopped`), and some bits are cleared, so that ALARM holds a
  // mix. The pin falls `step` + 0.5 ns after a clk_cfg edge and in one quarter of a clk_rx cycle, and rises at
  // another phase of clk_cfg and in one quarter of a clk_otn cycle.
  static task automatic alarm_reset_trial(input int kind, input int step, input bit stopped, output int set_again);
    logic [31:0] data;
    logic [15:0] expected;
    logic [15:0] clearing;
    logic [3:0] losing;
    real counted [4];
    real last_edge;
    real rise;
    real edge_time;
    int reset_lane;
    int stop_lane;
    int phase_lane;
    string name;
    string kinds [4] = '{"receive", "clk_otn", "clk_cfg", "full"};
    name = $sformatf("%s reset, step %0d", kinds[kind], step);
    if (stopped) begin
      name = {name, ", one clk_rx stopped"};
    end
    reset_lane = (step + kind) % 4;
    stop_lane = (kind == 0 && step % 2 == 0) ? reset_lane : (reset_lane + 1 + step % 3) % 4;
    phase_lane = (kind == 0) ? reset_lane : step % 4;
    if (stopped && phase_lane == stop_lane) begin
      phase_lane = (phase_lane + 1) % 4;
    end
    set_again = 0;

    // Lock losses on some lanes
    losing = 4'((step * 5 + kind * 3 + 1) % 15 + 1);
    losing[stop_lane] = 1'b0;
    expected = alarm_expected;
    for (int l = 0; l < 4; l++) begin
      if (losing[l]) begin
        wait_lock(l, name);
      end
    end
    fork
      if (losing[0]) los_pulse(0, counted[0]);
      if (losing[1]) los_pulse(1, counted[1]);
      if (losing[2]) los_pulse(2, counted[2]);
      if (losing[3]) los_pulse(3, counted[3]);
    join
    for (int l = 0; l < 4; l++) begin
      if (losing[l]) begin
        expected = expected | lock_bit(l);
      end
    end

    // A stopped clk_rx, kept stopped through the reset or started again before it
    stop_rx_clock(stop_lane, last_edge);
    #(LOST_ALARM_NS + 50.0);
    if (!stopped) begin
      rx_clock_run[stop_lane] = 1'b1;
    end
    expected = expected | lost_bit(stop_lane);
    alarm_expected = expected;
    alarm_expect(expected, $sformatf("%s: events before the reset", name));

    // Clear some bits, and the stopped lane's bit where the reset must not set it again or must set it anew
    clearing = {4'((step * 3 + kind) % 16), 4'((step * 7 + kind * 5) % 16), 8'h00};
    if (kind >= 2) begin
      clearing = clearing & ~{4'h0, losing, 8'h00};
    end
    if (stopped && (kind == 0 || step % 3 != 0)) begin
      clearing = clearing | lost_bit(stop_lane);
    end
    cfg_write_register(ADDR_ALARM, 32'(clearing));
    expected = alarm_expected;
    alarm_expect(expected, $sformatf("%s: before the reset", name));

    // Reset pins fall. A lane in reset hunts from its release on without K28.5 until its hyperframe length has
    // arrived, except a stopped lane, whose clk_rx logic the reset does not reach.
    phase_edge(0.5 + real'(step), phase_lane, step % 4);
    #(0.5 + real'(step));
    set_reset_pins(kind, reset_lane, 1'b0);
    for (int l = 0; l < 4; l++) begin
      if ((kind == 3 || (kind == 0 && l == reset_lane)) && !(stopped && l == stop_lane)) begin
        k285_quiet_until[l] = 1.0e18;
      end
    end
    #(RESET_MIN_NS);

    // Pins rise, and the register port takes an access at its first edge after that
    phase_edge(0.5 + real'((step * 3) % 10), 4, (step + kind) % 4);
    edge_time = $realtime;
    rise = edge_time + 0.5 + real'((step * 3) % 10);
    if (kind < 2) begin
      fork
        begin
          if (step % 2 == 0) begin
            alarm_expect_at(edge_time + cfg_period, expected, 16'hFFFF, $sformatf("%s: first access", name), data);
          end else begin
            clearing = expected & ~(expected - 16'd1);
            access_at(1'b1, ADDR_ALARM, 32'(clearing), edge_time + cfg_period, data);
            expected = expected & ~clearing;
          end
        end
        begin
          wait_until(rise);
          set_reset_pins(kind, reset_lane, 1'b1);
        end
      join
    end else begin
      wait_until(rise);
      set_reset_pins(kind, reset_lane, 1'b1);
      expected = 16'h0000;
      alarm_expect_at(edge_time + 3.0 * cfg_period, expected, 16'hFFFF, $sformatf("%s: first access", name), data);
      hyperframes_16();
    end
    for (int l = 0; l < 4; l++) begin
      if ((kind == 3 || (kind == 0 && l == reset_lane)) && !(stopped && l == stop_lane)) begin
        k285_quiet_until[l] = rise + 250.0;
      end
    end

    // A clock still stopped when the clk_otn logic runs again is found lost anew
    if (stopped && (kind == 1 || kind == 3)) begin
      set_again = (expected & lost_bit(stop_lane)) == 0;
      expected = expected | lost_bit(stop_lane);
    end
    alarm_expected = expected;
    wait_until(rise + 100.0);
    alarm_expect(expected, $sformatf("%s: 100 ns after the reset", name));

    // Start the stopped clock, then reset its lane while every clock runs, because a reset held only while a
    // clock was stopped leaves that clock's domain as it was
    if (stopped) begin
      rx_clock_run[stop_lane] = 1'b1;
      #(100.0);
      alarm_expect(expected, $sformatf("%s: stopped clock running again", name));
      k285_quiet_until[stop_lane] = 1.0e18;
      set_rx_reset(stop_lane, 1'b0);
      #(RESET_MIN_NS);
      set_rx_reset(stop_lane, 1'b1);
      k285_quiet_until[stop_lane] = $realtime + 250.0;
      #(100.0);
      alarm_expect(expected, $sformatf("%s: receive reset of the lane that was stopped", name));
    end

    // Every lane locked again, so that no lane hunts when the next rst_cfg_n returns its hyperframe length to the
    // default
    for (int l = 0; l < 4; l++) begin
      if (kind == 3 || (kind == 0 && l == reset_lane) || (stopped && l == stop_lane)) begin
        wait_lock(l, name);
      end
    end
  endtask

  // Lock losses and lost clocks around the release of rst_cfg_n. Events up to the rise may be missing, every
  // later one must be reported, and each is still counted in RX_STATUS or shown in OTN_STATUS.
  static task automatic alarm_cfg_window();
    logic [31:0] data;
    real rise;
    real offset;
    real counted;
    real last_edge;
    real earliest;
    int lane;
    int losses;
    int losses_after;
    int missing;
    int reported;
    missing = 0;
    reported = 0;
    note("lane alarms: events around the release of rst_cfg_n");
    for (int step = 0; step < 24; step++) begin
      lane = step % 4;
      offset = -22.5 + 2.5 * real'(step);
      wait_lock(lane, "rst_cfg_n window");
      lock_losses(lane, losses);
      set_cfg_reset(1'b0);
      rise = $realtime + RESET_MIN_NS + 0.37 * real'(step);
      fork
        begin
          wait_until(rise);
          set_cfg_reset(1'b1);
        end
        begin
          while (rx_rise_time[lane] + 3.0 * rx_period_of(lane) < rise + offset) begin
            rx_rising_edge_of(lane);
          end
          k285_quiet_until[lane] = 1.0e18;
          los_pulse(lane, counted);
        end
      join
      k285_quiet_until[lane] = $realtime + 250.0;
      #(3.0 * cfg_period);
      hyperframes_16();
      wait_until(counted + LOCK_ALARM_NS + 10.0);
      cfg_read(ADDR_ALARM, data);
      if (data[31:16] != 0 || (data[15:0] & ~lock_bit(lane)) != 16'h0000 ||
          (counted >= rise && !data[8 + lane])) begin
        fail($sformatf("lane %0d loss counted %0.3f ns after rst_cfg_n rose: ALARM %h", lane, counted - rise, data));
      end
      if (data[8 + lane]) begin
        reported++;
      end else begin
        missing++;
      end
      note($sformatf("lane %0d loss counted %0.2f ns from the rise of rst_cfg_n: %s", lane, counted - rise,
                     report_word(data[8 + lane])));
      wait_lock(lane, "rst_cfg_n window");
      lock_losses(lane, losses_after);
      if (((losses_after - losses) & 255) != 1) begin
        fail($sformatf("lane %0d loss %0.3f ns from the rise of rst_cfg_n: RX_STATUS lock losses %0d, then %0d", lane,
                       counted - rise, losses, losses_after));
      end
      cfg_write_register(ADDR_ALARM, 32'hFFFF);
    end
    note($sformatf("lock losses around the rise of rst_cfg_n: %0d reported, %0d missing", reported, missing));

    // Lost clocks, each placed by the earliest rise of clk_rx lost that the stopped clock allows
    for (int step = 0; step < 16; step++) begin
      lane = step % 4;
      offset = -20.0 + 3.0 * real'(step);
      set_cfg_reset(1'b0);
      rise = $realtime + RESET_MIN_NS + 0.41 * real'(step);
      fork
        begin
          wait_until(rise);
          set_cfg_reset(1'b1);
        end
        begin
          while (rx_rise_time[lane] + rx_period_of(lane) + real'(LOST_FLAG_EARLY_EDGES) * otn_period < rise + offset) begin
            rx_rising_edge_of(lane);
          end
          stop_rx_clock(lane, last_edge);
        end
      join
      earliest = last_edge + real'(LOST_FLAG_EARLY_EDGES - 1) * otn_period;
      #(3.0 * cfg_period);
      hyperframes_16();
      wait_until(lost_bound_edge(last_edge) + 1.0);
      cfg_read(ADDR_ALARM, data);
      if (data[31:16] != 0 || (data[15:0] & ~lost_bit(lane)) != 16'h0000 ||
          (earliest >= rise && !data[12 + lane])) begin
        fail($sformatf("lane %0d clk_rx lost from %0.3f ns after rst_cfg_n rose at the earliest: ALARM %h", lane,
                       earliest - rise, data));
      end
      if (data[12 + lane]) begin
        reported++;
      end else begin
        missing++;
      end
      note($sformatf("lane %0d clk_rx lost from %0.2f ns after the rise of rst_cfg_n at the earliest: %s", lane,
                     earliest - rise, report_word(data[12 + lane])));
      cfg_read(lane_address(lane, REG_OTN_STATUS), data);
      if (!data[15]) begin
        fail($sformatf("lane %0d stopped: OTN_STATUS %h does not show clk_rx lost", lane, data));
      end
      rx_clock_run[lane] = 1'b1;
      #(100.0);
      cfg_write_register(ADDR_ALARM, 32'hFFFF);
      alarm_expect(16'h0000, "rst_cfg_n window, clock running again");
    end
    note($sformatf("lock losses and lost clocks around the rise of rst_cfg_n: %0d reported, %0d missing", reported,
                   missing));
  endtask

  // Lock losses before the fall of rst_rxN_n, and lost clocks before the fall of rst_otn_n. Events in the 50 ns
  // before the fall may be missing, and every earlier one must be reported.
  static task automatic alarm_fall_windows();
    logic [31:0] data;
    real counted;
    real last_edge;
    real ahead;
    int lane;
    int missing;
    missing = 0;
    note("lane alarms: events before the fall of rst_rxN_n and rst_otn_n");
    for (int step = 0; step < 12; step++) begin
      lane = step % 4;
      ahead = 100.0 - 9.0 * real'(step);
      wait_lock(lane, "rst_rxN_n window");
      k285_quiet_until[lane] = 1.0e18;
      los_pulse(lane, counted);
      wait_until(counted + ahead);
      set_rx_reset(lane, 1'b0);
      #(RESET_MIN_NS);
      set_rx_reset(lane, 1'b1);
      k285_quiet_until[lane] = $realtime + 250.0;
      #(100.0);
      cfg_read(ADDR_ALARM, data);
      if (data[31:16] != 0 || (data[15:0] & ~lock_bit(lane)) != 16'h0000 || (ahead > 50.0 && !data[8 + lane])) begin
        fail($sformatf("lane %0d loss counted %0.2f ns before rst_rx%0d_n fell: ALARM %h", lane, ahead, lane, data));
      end
      missing += data[8 + lane] ? 0 : 1;
      note($sformatf("lane %0d loss counted %0.2f ns before rst_rx%0d_n fell: %s", lane, ahead, lane,
                     report_word(data[8 + lane])));
      wait_lock(lane, "rst_rxN_n window");
      cfg_write_register(ADDR_ALARM, 32'hFFFF);
    end

    // Lost clocks, placed by the latest rise of clk_rx lost. The clock runs again in the reset, 250 ns before the
    // release, so that no new finding follows it.
    for (int step = 0; step < 12; step++) begin
      lane = step % 4;
      ahead = 100.0 - 9.0 * real'(step);
      stop_rx_clock(lane, last_edge);
      wait_until(last_edge + real'(LOST_FLAG_LATE_EDGES) * otn_period + ahead);
      set_otn_reset(1'b0);
      #(50.0);
      rx_clock_run[lane] = 1'b1;
      #(250.0);
      set_otn_reset(1'b1);
      #(100.0);
      cfg_read(ADDR_ALARM, data);
      if (data[31:16] != 0 || (data[15:0] & ~lost_bit(lane)) != 16'h0000 || (ahead > 50.0 && !data[12 + lane])) begin
        fail($sformatf("lane %0d clk_rx lost %0.2f ns before rst_otn_n fell at the latest: ALARM %h", lane, ahead, data));
      end
      missing += data[12 + lane] ? 0 : 1;
      note($sformatf("lane %0d clk_rx lost %0.2f ns before rst_otn_n fell at the latest: %s", lane, ahead,
                     report_word(data[12 + lane])));
      cfg_write_register(ADDR_ALARM, 32'hFFFF);
    end
    note($sformatf("events before the fall of a reset: %0d of 24 missing", missing));
  endtask

  // Every reset alone and all together at ten phases, first with every clk_rx running and then with one stopped,
  // followed by events close to the resets. The output checks pause meanwhile, and the block comes up from a full
  // reset and runs clean after it.
  static task automatic alarm_reset_sweep();
    longint mark [4];
    real started;
    int set_again;
    int anew;
    note("lane alarms: resets at stepped phases");
    otn_checks_on = 1'b0;
    content_reader_on = 1'b0;

    // Short hyperframes, so that a lane locks again within a few hundred ns
    for (int l = 0; l < 4; l++) begin
      k285_quiet_until[l] = 1.0e18;
      hf_words_next[l] = 16;
      los_request[l] = 1'b1;
    end
    hyperframes_16();
    for (int l = 0; l < 4; l++) begin
      while (hf_words[l] != 16) begin
        #(rx_period_nominal);
      end
    end
    for (int l = 0; l < 4; l++) begin
      los_request[l] = 1'b0;
      k285_quiet_until[l] = $realtime + 50.0;
    end
    cfg_write_register(ADDR_ALARM, 32'hFFFF);
    alarm_expected = 16'h0000;

    anew = 0;
    for (int stopped = 0; stopped < 2; stopped++) begin
      for (int step = 0; step < ALARM_RESET_STEPS; step++) begin
        for (int kind = 0; kind < 4; kind++) begin
          alarm_reset_trial(kind, step, stopped != 0, set_again);
          anew += set_again;
        end
      end
      if (stopped != 0) begin
        note($sformatf("%0d resets done with one clk_rx stopped", 4 * ALARM_RESET_STEPS));
      end else begin
        note($sformatf("%0d resets done with every clk_rx running", 4 * ALARM_RESET_STEPS));
      end
    end
    note($sformatf("a clock stopped through rst_otn_n set its cleared bit anew %0d times", anew));
    alarm_cfg_window();
    alarm_fall_windows();

    // Full reset with every clock running, the run's configuration, and output checks from the first pulse
    note("lane alarms: full reset after the sweep");
    started = $realtime;
    for (int l = 0; l < 4; l++) begin
      disturb_begin(l);
      k285_quiet_until[l] = 1.0e18;
      mark[l] = block_index[l] + 1;
      seq_next[l] = block_index[l];
      seq_in_refill[l] = 1'b1;
      hf_words_next[l] = run_hf;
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
    for (int l = 0; l < 4; l++) begin
      demap_sync_after_cycle[l] = otn_cycle + 10;
    end
    otn_checks_on = 1'b1;
    alarm_expect(16'h0000, "after the full reset");
    @(frame_pulse_event);
    wait_otn_cycles(20);
    program_all();
    for (int l = 0; l < 4; l++) begin
      while (hf_words[l] != run_hf) begin
        #(rx_period_nominal);
      end
    end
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
    wait_frames(2);
    note_dropped();
    check_all_registers("after the lane alarm resets");
  endtask
