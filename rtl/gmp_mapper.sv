// Delay-constant GMP mapper

module gmp_mapper
  import davangere_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              frame_strobe,
  input  logic              slot_strobe,
  input  otn_config_t       configuration,
  input  logic              rx_reset_seen,
  input  logic              rx_down,
  input  logic              rx_toggle,
  input  logic [4:0]        fifo_count,
  input  logic              fifo_arrival,
  input  logic              fifo_full,
  input  logic [8:0]        buffer_fill,
  input  logic              parity_error,
  output logic              read_first,
  output logic              read_both,
  output logic              flush,
  output logic              trim,
  output logic              word_data,
  output logic              word_double,
  output logic              word_count,
  output logic [36:0]       count_field,
  output logic [3:0][31:0]  status,
  output logic              rx_lost_toggle);

  // Steps of the Cm computation after the frame pulse
  localparam logic [5:0] STEP_LATENCY = 6'd4;
  localparam logic [5:0] STEP_DIVIDE = 6'd12;
  localparam logic [5:0] STEP_BOUND = 6'd31;
  localparam logic [5:0] STEP_LAST = 6'd32;

  // Half a word, and one for each of the two inverted terms
  localparam logic [24:0] ROUNDING = 25'(WORD_BITS + 2);

  // Top of the refill level: the content may rise 11.4 blocks above it in
  // the frames after a refill, which leaves the buffer short of its 256
  localparam int REFILL_LEVEL_MAX = 244;

  // Active configuration
  logic [7:0]  depth_active;
  logic [13:0] slots_active;
  logic [13:0] slot_limit;
  logic [13:0] nominal_active;

  // Slot decision state
  logic [13:0] slots;
  logic        in_range;
  logic [13:0] accumulator;
  logic [13:0] threshold;
  logic [14:0] accumulator_less;
  logic [13:0] accumulator_more;
  logic [6:0]  gearbox_bits;
  logic        refill;
  logic        cause;
  logic [8:0]  content_blocks;
  logic        count_pending;
  logic        numbered_slot;
  logic        count_slot;
  logic        accumulator_wrap;
  logic        data_slot;
  logic        two_blocks;
  logic        content_ready;
  logic        run_slot;
  logic        fill_one;
  logic        fill_two;
  logic        underrun;
  logic [7:0]  depth_configured;
  logic        trim_last;
  logic signed [14:0] excess;
  logic signed [8:0]  excess_words;
  logic signed [10:0] level_excess;
  logic signed [10:0] level_half;
  logic signed [10:0] excess_level;
  logic [8:0]  refill_level;

  // Rate and content measurement
  logic [3:0]  since_arrival;
  logic [3:0]  cycles_since;
  logic [6:0]  fraction_now;
  logic [14:0] arrivals;
  logic [14:0] arrivals_total;
  logic [6:0]  fraction_end;
  logic [6:0]  fraction_start;
  logic [2:0][6:0] fraction_older;
  logic [6:0]  bits_at_pulse;
  logic [14:0] blocks_at_pulse;
  logic [2:0][14:0] blocks_older;
  logic [2:0]  clean_frames;
  logic        window_full;
  logic        disturbed;
  logic        disturbed_now;
  logic        disturbed_last;
  logic        full_seen;
  logic        full_frame;
  logic        frame_clean;
  logic        rate_nominal;
  logic        framed;
  logic        residue_valid;

  // Cm computation
  logic [5:0]  step;
  logic        done;
  logic [14:0] blocks_term;
  logic [21:0] blocks_bits;
  logic [24:0] fraction_four;
  logic [24:0] fraction_one;
  logic [24:0] operand;
  logic [24:0] sum;
  logic [17:0] quotient;
  logic [1:0]  remainder;
  logic [2:0]  partial;
  logic        partial_ge;
  logic [17:0] target;
  logic        cm_above;
  logic        nominal_far_below;
  logic        nominal_far_above;
  logic signed [15:0] bound_high;
  logic signed [15:0] bound_low;
  logic [13:0] drain_count;
  logic [13:0] nominal_count;
  logic [14:0] bounded;
  logic [13:0] cm_active;
  logic [7:0]  cm_previous;
  logic [13:0] cm_next;
  logic [14:0] threshold_signed;

  // Residue count
  logic [12:0] residue_bits;
  logic [9:0]  residue_work;
  logic [2:0]  carry_next;
  logic [2:0]  carry;
  logic [9:0]  residue;

  // Status
  logic [5:0]  lost_count;
  logic        toggle_last;
  logic        rx_lost;
  logic        rx_lost_held;
  logic        full_last;
  logic [15:0] latency;
  logic [13:0] slots_last;
  logic [7:0]  underruns;
  logic [7:0]  parity_errors;
  logic [7:0]  slot_mismatches;
  logic [7:0]  disturbed_frames;
  logic [7:0]  overflow_events;

  // Clock gates
  logic        slot_last;
  logic        slot_clock_enable;
  logic        frame_clock_enable;
  logic        step_clock_enable;
  logic        slot_clk;
  logic        frame_clk;
  logic        step_clk;

  // Compute CRC-8 (x^8+x^3+x^2+1) MSB first
  function automatic logic [7:0] crc8(input logic [13:0] value);
    logic [7:0] crc;
    crc = 8'd0;
    for (int index = 13; index >= 0; index--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ value[index]) ? 8'h0D : 8'h00);
    end
    return crc;
  endfunction

  // Compute CRC-5 (x^5+x+1) MSB first
  function automatic logic [4:0] crc5(input logic [9:0] value);
    logic [4:0] crc;
    crc = 5'd0;
    for (int index = 9; index >= 0; index--) begin
      crc = {crc[3:0], 1'b0} ^ ((crc[4] ^ value[index]) ? 5'h03 : 5'h00);
    end
    return crc;
  endfunction

  // Convert cycles since the last arrival into bits of the block under way
  function automatic logic [6:0] fraction(input logic [3:0] cycles);
    logic [6:0] whole;
    whole = 7'((15'(cycles) * 15'(FRAC_BITS_PER_CYCLE)) >> 8);
    return whole > 7'(BLOCK_BITS) ? 7'(BLOCK_BITS) : whole;
  endfunction

  // Gate the slot state and the event counts around slots, pulses, causes
  // and events. The prepared accumulator values and in_range follow other
  // registers one cycle late, so slot_last opens the gate for that cycle. It
  // starts at 1 to load them in the first cycle after reset as well.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_last <= 1'b1;
    end else begin
      slot_last <= frame_strobe | slot_strobe | step == 6'd1;
    end
  end

  assign slot_clock_enable = frame_strobe | slot_strobe | slot_last | cause | parity_error | fifo_full | full_last;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_clock_enable),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(slot_clk));

  // Gate the per-frame samples and the configuration at the pulse, and
  // while the frame is being marked disturbed or full
  assign frame_clock_enable = frame_strobe | disturbed_now | fifo_full;

  clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_clock_enable),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(frame_clk));

  // Gate the Cm and R computation while its steps run. Step passes 11 to 32
  // before it stops, and those steps load operand with zero, so sum also
  // holds while the gate is shut.
  assign step_clock_enable = frame_strobe | step != 6'd0;

  clock_gate u_step_gate (
    .clk(clk),
    .enable(step_clock_enable),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(step_clk));

  // Classify the slot: count word first, then the numbered slots. Slots
  // before the first pulse after reset are counted but carry stuff.
  assign count_pending = slots == 14'd0 && framed;
  assign count_slot = slot_strobe & (frame_strobe | count_pending);
  assign numbered_slot = slot_strobe & !frame_strobe & !count_pending & in_range;

  // Decide data or stuff by (j x Cm) mod (P - 1) < Cm. The accumulator only
  // moves in slot cycles, which are at least four cycles apart, so both of its
  // next values are prepared in between. The slot cycle then selects by the
  // sign of acc - (P - 1 - Cm).
  always_ff @(posedge slot_clk) begin
    if (reset) begin
      accumulator_less <= 15'd0;
      accumulator_more <= 14'd0;
    end else begin
      accumulator_less <= {1'b0, accumulator} - {1'b0, threshold};
      accumulator_more <= accumulator + cm_active;
    end
  end

  assign accumulator_wrap = !accumulator_less[14];
  assign data_slot = numbered_slot & accumulator_wrap;
  assign two_blocks = gearbox_bits < 7'd31;

  // Read client blocks in RUN, or in REFILL once the content reached the
  // refill level
  assign content_ready = content_blocks >= refill_level;
  assign run_slot = data_slot & !cause & (!refill | content_ready);
  assign fill_one = buffer_fill != 9'd0;
  assign fill_two = buffer_fill[8:1] != 8'd0;
  assign read_first = run_slot & fill_one;
  assign read_both = run_slot & two_blocks & fill_two;
  assign underrun = run_slot & (two_blocks ? !fill_two : !fill_one);

  // Update the slot state and issue the word (edge 3)
  always_ff @(posedge slot_clk) begin
    if (reset) begin
      slots <= 14'd0;
      in_range <= 1'b0;
      accumulator <= 14'd0;
      gearbox_bits <= 7'd0;
      refill <= 1'b1;
      word_data <= 1'b0;
      word_double <= 1'b0;
      word_count <= 1'b0;
    end else begin
      in_range <= framed && slots < slots_active;
      if (frame_strobe) begin
        slots <= {13'd0, slot_strobe};
      end else if (slot_strobe && slots != 14'h3FFF) begin
        slots <= slots + 14'd1;
      end
      if (frame_strobe) begin
        accumulator <= 14'd0;
      end else if (numbered_slot) begin
        accumulator <= accumulator_wrap ? accumulator_less[13:0] : accumulator_more;
      end
      if (data_slot) begin
        gearbox_bits <= two_blocks ? gearbox_bits + 7'd34 : gearbox_bits - 7'd31;
      end
      if (cause || underrun) begin
        refill <= 1'b1;
      end else if (run_slot) begin
        refill <= 1'b0;
      end
      word_data <= data_slot;
      word_double <= data_slot & two_blocks;
      word_count <= count_slot;
    end
  end

  // Register the refill causes and the content in blocks
  always_ff @(posedge clk) begin
    if (reset) begin
      cause <= 1'b0;
      content_blocks <= 9'd0;
    end else begin
      cause <= rx_reset_seen | rx_down | rx_lost;
      content_blocks <= buffer_fill + {4'd0, fifo_count};
    end
  end

  assign flush = cause;

  // Clamp the configured depth
  assign depth_configured = configuration.depth < 8'(DEPTH_MIN) ? 8'(DEPTH_MIN) :
                            configuration.depth > 8'(DEPTH_MAX) ? 8'(DEPTH_MAX) : configuration.depth;

  // Hold the content at the configured depth until the first pulse, which no
  // data slot before it can end REFILL at. The content register lags the fill
  // by a cycle, so a trim waits a cycle after the last.
  always_ff @(posedge clk) begin
    if (reset) begin
      trim_last <= 1'b0;
    end else begin
      trim_last <= trim;
    end
  end

  assign trim = !framed & !cause & !frame_strobe & !trim_last & fill_one & content_blocks > {1'b0, depth_configured};

  // Watch the clk_rx divide-by-2 for a lost clock
  always_ff @(posedge clk) begin
    if (reset) begin
      toggle_last <= 1'b0;
      lost_count <= 6'd0;
    end else begin
      toggle_last <= rx_toggle;
      if (rx_reset_seen || rx_toggle != toggle_last) begin
        lost_count <= 6'd0;
      end else if (!lost_count[5]) begin
        lost_count <= lost_count + 6'd1;
      end
    end
  end

  assign rx_lost = lost_count[5];

  // Hold a lost clock until its divide-by-2 moves again. A lane reset with
  // the clock still stopped makes rx_lost fall and rise, and the held level
  // stays high through both, so the loss flips the toggle once.
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_lost_held <= 1'b0;
      rx_lost_toggle <= 1'b0;
    end else begin
      rx_lost_held <= rx_lost | (rx_lost_held & (rx_toggle == toggle_last));
      if (rx_lost && !rx_lost_held) begin
        rx_lost_toggle <= ~rx_lost_toggle;
      end
    end
  end

  // Measure the fraction of the block under way
  assign cycles_since = fifo_arrival ? 4'd0 : since_arrival;
  assign fraction_now = fraction(cycles_since);
  assign arrivals_total = arrivals == 15'h7FFF ? arrivals : arrivals + {14'd0, fifo_arrival};

  always_ff @(posedge clk) begin
    if (reset) begin
      since_arrival <= 4'd0;
      arrivals <= 15'd0;
    end else begin
      if (fifo_arrival) begin
        since_arrival <= 4'd1;
      end else if (since_arrival != 4'd15) begin
        since_arrival <= since_arrival + 4'd1;
      end
      arrivals <= frame_strobe ? 15'd0 : arrivals_total;
    end
  end

  // Mark a frame disturbed by REFILL, a cause or a reset
  assign disturbed_now = refill | cause;

  // A frame measures the client only when nothing disturbed it, the FIFO
  // never filled, it got its P slots and its computation finished. A flush
  // forgets a full FIFO, because the buffer then refills only to the depth.
  assign full_frame = (full_seen | fifo_full) & !cause;
  assign frame_clean = !disturbed & !disturbed_now & !full_frame & slots == slots_active & done;

  // Sample the frame at its pulse and apply the configuration
  always_ff @(posedge frame_clk) begin
    if (reset) begin
      depth_active <= 8'(DEPTH_DEFAULT);
      slots_active <= 14'(SLOTS_DEFAULT);
      slot_limit <= 14'(SLOTS_DEFAULT - 1);
      nominal_active <= 14'(CM_NOMINAL_DEFAULT);
      fraction_end <= 7'd0;
      fraction_start <= 7'd0;
      fraction_older <= '0;
      bits_at_pulse <= 7'd0;
      blocks_at_pulse <= 15'd0;
      blocks_older <= '0;
      clean_frames <= 3'd0;
      disturbed <= 1'b1;
      disturbed_last <= 1'b1;
      full_seen <= 1'b0;
      framed <= 1'b0;
      residue_valid <= 1'b0;
      slots_last <= 14'd0;
    end else if (frame_strobe) begin
      depth_active <= depth_configured;
      if (configuration.slots == 14'd0) begin
        slots_active <= 14'd1;
        slot_limit <= 14'd0;
      end else begin
        slots_active <= configuration.slots;
        slot_limit <= configuration.slots - 14'd1;
      end
      nominal_active <= configuration.cm_nominal;
      fraction_end <= fraction_now;
      fraction_start <= fraction_end;
      fraction_older <= {fraction_older[1:0], fraction_start};
      bits_at_pulse <= gearbox_bits;
      blocks_at_pulse <= arrivals_total;
      blocks_older <= {blocks_older[1:0], blocks_at_pulse};
      if (!frame_clean) begin
        clean_frames <= 3'd0;
      end else if (!window_full) begin
        clean_frames <= clean_frames + 3'd1;
      end
      disturbed <= 1'b0;
      disturbed_last <= disturbed | disturbed_now;
      full_seen <= 1'b0;
      framed <= 1'b1;
      residue_valid <= framed;
      slots_last <= slots;
    end else begin
      disturbed <= disturbed | disturbed_now;
      full_seen <= full_frame;
    end
  end

  // Step the Cm computation once per cycle after the pulse
  always_ff @(posedge step_clk) begin
    if (reset) begin
      step <= 6'd0;
      done <= 1'b0;
    end else if (frame_strobe) begin
      step <= 6'd1;
      done <= 1'b0;
    end else if (step == STEP_LAST) begin
      step <= 6'd0;
      done <= 1'b1;
    end else if (step != 6'd0) begin
      step <= step + 6'd1;
    end
  end

  // Sum A over four clean frames, or take four times the last one while
  // fewer than four have passed, or the nominal count's arrivals after a
  // frame that measured nothing
  assign window_full = clean_frames[2];
  assign rate_nominal = clean_frames == 3'd0;

  // Fetch each frame count one step before its term, so that the multiply
  // by 65 starts from a register
  always_ff @(posedge step_clk) begin
    if (reset) begin
      blocks_term <= 15'd0;
    end else begin
      case (step)
        6'd3: blocks_term <= blocks_at_pulse;
        6'd4: blocks_term <= blocks_older[0];
        6'd5: blocks_term <= blocks_older[1];
        6'd6: blocks_term <= blocks_older[2];
        default: ;
      endcase
    end
  end

  assign blocks_bits = 22'(blocks_term) * 22'(BLOCK_BITS);
  assign fraction_four = 25'(fraction_end) - 25'(fraction_older[2]);
  assign fraction_one = 25'(fraction_end) - 25'(fraction_start);

  // Select one term of 2 S + W - 192 Cm - 2 D + 96 per step. Subtracted
  // terms enter inverted, and the last step adds back their two missing ones
  // with the rounding.
  always_ff @(posedge step_clk) begin
    if (reset) begin
      operand <= 25'd0;
    end else begin
      case (step)
        6'd1: operand <= 25'(content_blocks) * 25'(2 * BLOCK_BITS);
        6'd2: operand <= (25'(bits_at_pulse) + 25'(fraction_end)) << 1;
        6'd3: operand <= window_full ? fraction_four : rate_nominal ? 25'd0 : fraction_one << 2;
        6'd4: operand <= window_full ? 25'(blocks_bits) :
                         rate_nominal ? 25'(nominal_active) << 8 : 25'(blocks_bits) << 2;
        6'd5: operand <= window_full ? 25'(blocks_bits) : rate_nominal ? 25'(nominal_active) << 7 : 25'd0;
        6'd6: operand <= window_full ? 25'(blocks_bits) : 25'd0;
        6'd7: operand <= window_full ? 25'(blocks_bits) : 25'd0;
        6'd8: operand <= ~(25'(cm_active) * 25'(2 * WORD_BITS));
        6'd9: operand <= ~(25'(depth_active) * 25'(2 * BLOCK_BITS));
        6'd10: operand <= ROUNDING;
        default: operand <= 25'd0;
      endcase
    end
  end

  // Accumulate the terms in bits, and take S from 2 S after the first two
  always_ff @(posedge step_clk) begin
    if (reset) begin
      sum <= 25'd0;
      latency <= 16'd0;
    end else begin
      if (step == 6'd1) begin
        sum <= 25'd0;
      end else begin
        sum <= sum + operand;
      end
      if (step == STEP_LATENCY) begin
        latency <= sum[16:1];
      end
    end
  end

  // Divide by 192 as a shift by 6 and a restoring division by 3
  assign partial = {remainder, quotient[17]};
  assign partial_ge = partial >= 3'd3;

  always_ff @(posedge step_clk) begin
    if (reset) begin
      quotient <= 18'd0;
      remainder <= 2'd0;
    end else if (step == STEP_DIVIDE) begin
      quotient <= sum[24] ? 18'd0 : sum[23:6];
      remainder <= 2'd0;
    end else if (step > STEP_DIVIDE && step < STEP_BOUND) begin
      quotient <= {quotient[16:0], partial_ge};
      remainder <= partial_ge ? 2'(partial - 3'd3) : partial[1:0];
    end
  end

  // Keep Cm within a step of the nominal count and of the last Cm, the step
  // bound first where the two ranges miss each other, then within P - 1.
  // Both counts hold still from the second step on, so the bounds need no
  // register of their own.
  assign target = disturbed_last ? {4'd0, nominal_active} : quotient;
  assign cm_above = cm_active > nominal_active;
  assign nominal_far_below = {1'b0, nominal_active} + 15'(2 * CM_STEP) < {1'b0, cm_active};
  assign nominal_far_above = {1'b0, nominal_active} > {1'b0, cm_active} + 15'(2 * CM_STEP);
  assign bound_high = nominal_far_below ? $signed({2'b00, cm_active}) - $signed(16'(CM_STEP)) :
                      $signed({2'b00, cm_above ? nominal_active : cm_active}) + $signed(16'(CM_STEP));
  assign bound_low = nominal_far_above ? $signed({2'b00, cm_active}) + $signed(16'(CM_STEP)) :
                     $signed({2'b00, cm_above ? cm_active : nominal_active}) - $signed(16'(CM_STEP));

  // A frame with a full FIFO leads to the top of the range within P - 1
  assign drain_count = bound_high > $signed({2'b00, slot_limit}) ? slot_limit : bound_high[13:0];

  always_ff @(posedge step_clk) begin
    if (reset) begin
      bounded <= 15'd0;
      cm_next <= 14'd0;
    end else begin
      if (step == STEP_BOUND) begin
        if ($signed({1'b0, target}) > 19'(bound_high)) begin
          bounded <= 15'(bound_high);
        end else if ($signed({1'b0, target}) < 19'(bound_low)) begin
          bounded <= 15'(bound_low);
        end else begin
          bounded <= target[14:0];
        end
      end
      if (step == STEP_LAST) begin
        cm_next <= bounded > {1'b0, slot_limit} ? slot_limit : bounded[13:0];
      end
    end
  end

  // A disturbed frame leads to the nominal count within P - 1, whatever the
  // count computed before the disturbance
  assign nominal_count = nominal_active > slot_limit ? slot_limit : nominal_active;

  // Move the refill level by 1.5 blocks for each word by which Cm lies above
  // or below the nominal count, since the rest of a frame reads at the Cm in
  // its count word, and keep it within DEPTH_MIN .. REFILL_LEVEL_MAX. Cm has
  // its clamp to P - 1 from step 1. The register holds the excess words,
  // signed and within +-255, after step 2 and the level after step 3, before
  // the lane's first numbered slot.
  assign excess = $signed({1'b0, cm_active}) - $signed({1'b0, nominal_active});
  assign excess_words = excess > 15'sd255 ? 9'sd255 : excess < -15'sd255 ? -9'sd255 : excess[8:0];
  assign level_excess = 11'($signed(refill_level));
  assign level_half = (level_excess + 11'sd1) >>> 1;
  assign excess_level = $signed({3'd0, depth_active}) + level_excess + level_half;

  always_ff @(posedge step_clk) begin
    if (reset) begin
      refill_level <= 9'(DEPTH_DEFAULT);
    end else if (step == 6'd2) begin
      refill_level <= excess_words;
    end else if (step == 6'd3) begin
      refill_level <= excess_level < $signed(11'(DEPTH_MIN)) ? 9'(DEPTH_MIN) :
                      excess_level > $signed(11'(REFILL_LEVEL_MAX)) ? 9'(REFILL_LEVEL_MAX) : excess_level[8:0];
    end
  end

  // Apply Cm at the pulse: the drain count after a frame with a full FIFO,
  // the nominal count after another disturbed frame and at the first pulse
  // after reset, and keep it within the new P - 1. The threshold
  // P - 1 - Cm follows in the same step, so that the prepared accumulator
  // values are ready before the lane's first numbered slot of the frame.
  assign threshold_signed = {1'b0, slot_limit} - {1'b0, cm_active};

  always_ff @(posedge step_clk) begin
    if (reset) begin
      cm_active <= 14'(CM_NOMINAL_DEFAULT);
      cm_previous <= 8'(CM_NOMINAL_DEFAULT);
      threshold <= 14'(SLOTS_DEFAULT - 1 - CM_NOMINAL_DEFAULT);
    end else begin
      if (frame_strobe) begin
        cm_previous <= cm_active[7:0];
        if (!framed) begin
          cm_active <= configuration.cm_nominal;
        end else if (full_frame && (done || disturbed || disturbed_now)) begin
          cm_active <= drain_count;
        end else if (disturbed || disturbed_now) begin
          cm_active <= nominal_count;
        end else if (done) begin
          cm_active <= cm_next;
        end
      end else if (step == 6'd1 && threshold_signed[14]) begin
        cm_active <= slot_limit;
      end
      if (step == 6'd1) begin
        threshold <= threshold_signed[14] ? 14'd0 : threshold_signed[13:0];
      end
    end
  end

  // Count the residue in bytes modulo 1024, 65 bits a block in and 12 bytes a
  // data word out, with the odd bits carried to the next frame
  always_ff @(posedge step_clk) begin
    if (reset) begin
      residue_bits <= 13'd0;
      residue_work <= 10'd0;
      carry_next <= 3'd0;
    end else begin
      case (step)
        6'd1: residue_bits <= {blocks_at_pulse[6:0], 6'd0} + blocks_at_pulse[12:0];
        6'd2: residue_bits <= residue_bits + {10'd0, carry};
        6'd3: begin
          residue_work <= residue + residue_bits[12:3];
          carry_next <= residue_bits[2:0];
        end
        6'd4: residue_work <= residue_work - {cm_previous[6:0], 3'd0};
        6'd5: residue_work <= residue_work - {cm_previous[7:0], 2'd0};
        default: ;
      endcase
    end
  end

  always_ff @(posedge step_clk) begin
    if (reset) begin
      residue <= 10'd0;
      carry <= 3'd0;
    end else if (frame_strobe && done && residue_valid) begin
      residue <= residue_work;
      carry <= carry_next;
    end
  end

  // Form the count word fields
  assign count_field = {cm_active, crc8(cm_active), residue, crc5(residue)};

  // Count events
  always_ff @(posedge slot_clk) begin
    if (reset) begin
      full_last <= 1'b0;
      underruns <= 8'd0;
      parity_errors <= 8'd0;
      slot_mismatches <= 8'd0;
      disturbed_frames <= 8'd0;
      overflow_events <= 8'd0;
    end else begin
      full_last <= fifo_full;
      if (underrun) begin
        underruns <= underruns + 8'd1;
      end
      if (parity_error) begin
        parity_errors <= parity_errors + 8'd1;
      end
      if (frame_strobe && framed && slots != slots_active) begin
        slot_mismatches <= slot_mismatches + 8'd1;
      end
      if (frame_strobe && (disturbed || disturbed_now)) begin
        disturbed_frames <= disturbed_frames + 8'd1;
      end
      if (fifo_full && !full_last) begin
        overflow_events <= overflow_events + 8'd1;
      end
    end
  end

  // Assemble the status words OTN_STATUS to OTN_RESIDUE
  assign status[0] = {8'd0, depth_active, rx_lost, refill, cm_active};
  assign status[1] = {2'd0, slots_last, latency};
  assign status[2] = {disturbed_frames, slot_mismatches, parity_errors, underruns};
  assign status[3] = {8'd0, overflow_events, 6'd0, residue};

endmodule
