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
