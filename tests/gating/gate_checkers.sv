// Clock gate checkers

`timescale 1ns/1ps

package gating;

  // Checkers that elaboration bound in
  int checkers;

  // Tell the workload run, which is also the testbench's default
  function automatic bit workload_run();
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      return 1'b1;
    end
    return test_name == "workload";
  endfunction

  // Name a gate beside a checker that is bound LEVELS scopes below its module
  function automatic string gate_path(string checker_path, int levels, string gate);
    int last;
    last = checker_path.len() - 1;
    for (int level = 0; level < levels; level++) begin
      while (last > 0 && checker_path[last] != ".") begin
        last--;
      end
      if (level < levels - 1) begin
        last--;
      end
    end
    return {checker_path.substr(0, last), gate};
  endfunction

  // References of the next-state expressions. Release 1.1's RTL gives the
  // expressions that the current control law kept, and the sections Control
  // law and Outages and refill of the specification those that it changed or
  // added.
  localparam string RELEASE = "release 1.1";
  localparam string LAW = "the control law";

  // Excess of a frame's count over the nominal count, E = Cm - nominal after
  // Cm's clamp to P - 1, signed and held within -255 .. 255
  function automatic int excess_words(logic [13:0] cm, logic [13:0] nominal);
    int excess;
    excess = int'(cm) - int'(nominal);
    return excess < -255 ? -255 : excess > 255 ? 255 : excess;
  endfunction

  // Refill level of a frame, clamp(depth + E + ceil(E / 2), 8, 244). The
  // division truncates toward zero, so a negative E takes its half from -E.
  function automatic int refill_level(logic [7:0] depth, logic [13:0] cm, logic [13:0] nominal);
    int excess;
    int half;
    int level;
    excess = excess_words(cm, nominal);
    half = excess >= 0 ? (excess + 1) / 2 : -(-excess / 2);
    level = int'(depth) + excess + half;
    return level < 8 ? 8 : level > 244 ? 244 : level;
  endfunction

  // Count a register that leaves its reference, and print the first few
  function automatic longint miss(string gate, string check, string register, string reference,
                                  logic [255:0] value, logic [255:0] expected, longint misses);
    if (misses < 10) begin
      $error("gating: %s: %s: %s is %0h, %s gives %0h", gate, check, register, value, reference, expected);
    end
    return misses + 1;
  endfunction

  // Print a gate's line with its references, and fail a gate that the
  // workload never closed. A macro gate has no register to follow, and gives
  // a negative edge count.
  function automatic void summarize(string gate, string references, longint cycles, longint closed, longint edges,
                                    longint misses);
    if (edges < 0) begin
      $display("gating: %s: against %s: closed in %0d of %0d cycles, %0d misses", gate, references, closed, cycles,
               misses);
    end else begin
      $display("gating: %s: against %s: closed in %0d of %0d cycles, %0d edges followed, %0d misses", gate,
               references, closed, cycles, edges, misses);
    end
    if (closed == 0 && workload_run()) begin
      $error("gating: %s was never closed in the workload run, so its registers were never checked", gate);
    end
  endfunction

endpackage

// Check one register against the next state of its reference. Behind a
// closed gate that next state must equal its value, and after every edge out
// of reset it must hold the next state formed before that edge.
`define GATING_CHECK(register, reference) \
  if (closed) begin \
    assert (register``_next_state === register) \
      else misses = gating::miss(gate, "closed gate", `"register`", reference, $unsigned(register), \
                                 $unsigned(register``_next_state), misses); \
  end \
  if (followed) begin \
    assert (register === register``_expected) \
      else misses = gating::miss(gate, "after the edge", `"register`", reference, $unsigned(register), \
                                 $unsigned(register``_expected), misses); \
  end \
  register``_expected = register``_next_state;

// Gate state and counts, one for each gate
module gate_tally #(
  parameter string GATE = "",
  parameter string REFERENCES = gating::RELEASE
) (
  input  logic   clk,
  input  logic   enable,
  input  logic   reset,
  input  logic   test_enable,
  input  longint misses,
  output logic   closed,
  output logic   followed);

  logic   functional;
  longint cycles;
  longint closed_cycles;
  longint edges;
  string  gate;

  initial begin
    gate = gating::gate_path($sformatf("%m"), 2, GATE);
    followed = 1'b0;
    gating::checkers++;
  end

  assign functional = reset === 1'b0 && test_enable === 1'b0;
  assign closed = functional && enable === 1'b0;

  // Count on the free clock, and mark the edge after one out of reset
  always @(posedge clk) begin
    if (functional) begin
      cycles++;
      assert (!$isunknown(enable))
        else $error("gating: %s: enable unknown out of reset", gate);
    end
    if (closed) begin
      closed_cycles++;
    end
    if (followed) begin
      edges++;
    end
    followed <= functional;
  end

  final begin
    gating::summarize(gate, REFERENCES, cycles, closed_cycles, edges, misses);
  end

endmodule

// Lane buffer macro gate
module macro_gate_checker #(
  parameter string GATE = ""
) (
  input logic clk,
  input logic test_enable,
  input logic enable,
  input logic macro_clk);

  string  gate;
  logic   enable_at_edge;
  logic   test_at_edge;
  bit     free_edge;
  bit     macro_edge;
  longint cycles;
  longint closed_cycles;
  longint misses;

  initial begin
    gate = gating::gate_path($sformatf("%m"), 1, GATE);
    gating::checkers++;
  end

  // Sample the wrapper at the free edge and watch for the macro's own edge
  always @(posedge clk) begin
    enable_at_edge = enable;
    test_at_edge = test_enable;
    free_edge = 1'b1;
  end

  always @(posedge macro_clk) begin
    macro_edge = 1'b1;
  end

  // Judge the edge half a cycle later. A macro edge that was left out is a
  // closed gate, and ce_in must have been low, because release 1.1's macro
  // would have written or read at an edge with ce_in high.
  always @(negedge clk) begin
    if (free_edge && test_at_edge === 1'b0) begin
      cycles++;
      if (!macro_edge) begin
        closed_cycles++;
        assert (enable_at_edge === 1'b0)
          else misses = gating::miss(gate, "closed gate", "ce_in", gating::RELEASE, enable_at_edge, 1'b0, misses);
      end
    end
    free_edge = 1'b0;
    macro_edge = 1'b0;
  end

  final begin
    gating::summarize(gate, gating::RELEASE, cycles, closed_cycles, -1, misses);
  end

endmodule

// Lane buffer read register
module block_gate_checker
  import davangere_pkg::*;
#(
  parameter string GATE = ""
) (
  input logic                  clk,
  input logic                  reset,
  input logic                  test_enable,
  input logic                  enable,
  input logic                  sram_enable,
  input logic                  sram_read,
  input logic [33:0]           read_low,
  input logic [33:0]           read_high,
  input logic [BLOCK_BITS-1:0] block,
  input logic                  parity_error);

  string                 gate;
  logic                  closed;
  logic                  followed;
  longint                misses;
  logic                  enable_last;
  logic                  parity_bad;
  logic [BLOCK_BITS-1:0] block_next_state;
  logic [BLOCK_BITS-1:0] block_expected;
  logic                  parity_error_next_state;
  logic                  parity_error_expected;

  initial begin
    gate = gating::gate_path($sformatf("%m"), 1, GATE);
  end

  gate_tally #(.GATE(GATE)) u_tally (.clk, .enable, .reset, .test_enable, .misses, .closed, .followed);

  // Release 1.1 next state
  assign parity_bad = (^read_low) | (^read_high);
  assign block_next_state = sram_read && !parity_bad ? {read_high[31:0], read_low[32:0]} : REPLACEMENT_BLOCK;
  assign parity_error_next_state = sram_read & parity_bad;

  // The read data equal release 1.1's only after an enabled macro edge
  always @(posedge clk) begin
    if (followed && sram_read === 1'b1) begin
      assert (enable_last === 1'b1)
        else misses = gating::miss(gate, "read after a disabled macro edge", "sram_enable", gating::RELEASE,
                                   enable_last, 1'b1, misses);
    end
    enable_last = sram_enable;
    `GATING_CHECK(block, gating::RELEASE)
    `GATING_CHECK(parity_error, gating::RELEASE)
  end

endmodule

// Gearbox held bits and word
module pack_gate_checker
  import davangere_pkg::*;
#(
  parameter string GATE = ""
) (
  input logic                   clk,
  input logic                   reset,
  input logic                   test_enable,
  input logic                   enable,
  input logic [1:0]             data_stage,
  input logic                   emit_single,
  input logic                   emit_double,
  input logic                   emit_count,
  input logic [BLOCK_BITS-1:0]  block,
  input logic [36:0]            count_field,
  input logic [BLOCK_BITS+63:0] hold,
  input logic [6:0]             fill,
  input logic [WORD_BITS-1:0]   word);

  localparam int HOLD_BITS = BLOCK_BITS + 64;

  string                 gate;
  logic                  closed;
  logic                  followed;
  longint                misses;
  logic [HOLD_BITS-1:0]  first_placed;
  logic [30:0]           second_head;
  logic [BLOCK_BITS-1:0] second_rest;
  logic [HOLD_BITS-1:0]  hold_next_state;
  logic [HOLD_BITS-1:0]  hold_expected;
  logic [6:0]            fill_next_state;
  logic [6:0]            fill_expected;
  logic [WORD_BITS-1:0]  word_next_state;
  logic [WORD_BITS-1:0]  word_expected;

  initial begin
    gate = gating::gate_path($sformatf("%m"), 1, GATE);
  end

  gate_tally #(.GATE(GATE)) u_tally (.clk, .enable, .reset, .test_enable, .misses, .closed, .followed);

  // Release 1.1 next state
  assign first_placed = {block, 64'd0} >> fill;
  assign second_head = block[64:34] >> fill;
  assign second_rest = block << (7'd31 - fill);

  always_comb begin
    hold_next_state = hold;
    fill_next_state = fill;
    if (data_stage[1]) begin
      hold_next_state = hold | first_placed;
    end else if (emit_single) begin
      hold_next_state = {hold[32:0], 96'd0};
      fill_next_state = fill - 7'd31;
    end else if (emit_double) begin
      hold_next_state = {second_rest, 64'd0};
      fill_next_state = fill + 7'd34;
    end
    if (emit_single) begin
      word_next_state = hold[HOLD_BITS-1:33];
    end else if (emit_double) begin
      word_next_state = hold[HOLD_BITS-1:33] | {65'd0, second_head};
    end else if (emit_count) begin
      word_next_state = {count_field, 59'd0};
    end else begin
      word_next_state = '0;
    end
  end

  always @(posedge clk) begin
    `GATING_CHECK(hold, gating::RELEASE)
    `GATING_CHECK(fill, gating::RELEASE)
    `GATING_CHECK(word, gating::RELEASE)
  end

endmodule

// Mapper slot state and event counts
module slot_gate_checker #(
  parameter string GATE = ""
) (
  input logic        clk,
  input logic        reset,
  input logic        test_enable,
  input logic        enable,
  input logic        frame_strobe,
  input logic        slot_strobe,
  input logic        cause,
  input logic        parity_error,
  input logic        fifo_full,
  input logic [8:0]  buffer_fill,
  input logic [8:0]  content_blocks,
  input logic [7:0]  depth_active,
  input logic [13:0] nominal_active,
  input logic [13:0] slots_active,
  input logic        framed,
  input logic        disturbed,
  input logic [13:0] threshold,
  input logic [13:0] cm_active,
  input logic [14:0] accumulator_less,
  input logic [13:0] accumulator_more,
  input logic [13:0] slots,
  input logic        in_range,
  input logic [13:0] accumulator,
  input logic [6:0]  gearbox_bits,
  input logic        refill,
  input logic        word_data,
  input logic        word_double,
  input logic        word_count,
  input logic        full_last,
  input logic [7:0]  underruns,
  input logic [7:0]  parity_errors,
  input logic [7:0]  slot_mismatches,
  input logic [7:0]  disturbed_frames,
  input logic [7:0]  overflow_events);

  string       gate;
  logic        closed;
  logic        followed;
  longint      misses;
  logic        count_pending;
  logic        count_slot;
  logic        numbered_slot;
  logic        accumulator_wrap;
  logic        data_slot;
  logic        two_blocks;
  logic        content_ready;
  logic        run_slot;
  logic        fill_one;
  logic        fill_two;
  logic        underrun;
  logic        disturbed_now;
  logic [14:0] accumulator_less_next_state, accumulator_less_expected;
  logic [13:0] accumulator_more_next_state, accumulator_more_expected;
  logic [13:0] slots_next_state, slots_expected;
  logic        in_range_next_state, in_range_expected;
  logic [13:0] accumulator_next_state, accumulator_expected;
  logic [6:0]  gearbox_bits_next_state, gearbox_bits_expected;
  logic        refill_next_state, refill_expected;
  logic        word_data_next_state, word_data_expected;
  logic        word_double_next_state, word_double_expected;
  logic        word_count_next_state, word_count_expected;
  logic        full_last_next_state, full_last_expected;
  logic [7:0]  underruns_next_state, underruns_expected;
  logic [7:0]  parity_errors_next_state, parity_errors_expected;
  logic [7:0]  slot_mismatches_next_state, slot_mismatches_expected;
  logic [7:0]  disturbed_frames_next_state, disturbed_frames_expected;
  logic [7:0]  overflow_events_next_state, overflow_events_expected;

  initial begin
    gate = gating::gate_path($sformatf("%m"), 1, GATE);
  end

  gate_tally #(.GATE(GATE), .REFERENCES({gating::RELEASE, ", ", gating::LAW,
                                          " for refill and disturbed_frames"})) u_tally (
    .clk, .enable, .reset, .test_enable, .misses, .closed, .followed);

  // Release 1.1 slot decision
  assign count_pending = slots == 14'd0 && framed;
  assign count_slot = slot_strobe & (frame_strobe | count_pending);
  assign numbered_slot = slot_strobe & !frame_strobe & !count_pending & in_range;
  assign accumulator_wrap = !accumulator_less[14];
  assign data_slot = numbered_slot & accumulator_wrap;
  assign two_blocks = gearbox_bits < 7'd31;
  assign run_slot = data_slot & !cause & (!refill | content_ready);
  assign fill_one = buffer_fill != 9'd0;
  assign fill_two = buffer_fill[8:1] != 8'd0;
  assign underrun = run_slot & (two_blocks ? !fill_two : !fill_one);

  // A full FIFO no longer disturbs a frame, and REFILL ends at the refill
  // level instead of the depth (the control law). The level is formed here
  // from the frame's Cm, nominal count and depth, which hold still from step
  // 1 on, so a data slot that read the step gate's refill_level before its
  // step 3 would be seen.
  assign disturbed_now = refill | cause;
  assign content_ready = int'(content_blocks) >= gating::refill_level(depth_active, cm_active, nominal_active);

  // Release 1.1 next state, and the control law's for refill and
  // disturbed_frames
  always_comb begin
    accumulator_less_next_state = {1'b0, accumulator} - {1'b0, threshold};
    accumulator_more_next_state = accumulator + cm_active;
    in_range_next_state = framed && slots < slots_active;
    slots_next_state = slots;
    if (frame_strobe) begin
      slots_next_state = {13'd0, slot_strobe};
    end else if (slot_strobe && slots != 14'h3FFF) begin
      slots_next_state = slots + 14'd1;
    end
    accumulator_next_state = accumulator;
    if (frame_strobe) begin
      accumulator_next_state = 14'd0;
    end else if (numbered_slot) begin
      accumulator_next_state = accumulator_wrap ? accumulator_less[13:0] : accumulator_more;
    end
    gearbox_bits_next_state = gearbox_bits;
    if (data_slot) begin
      gearbox_bits_next_state = two_blocks ? gearbox_bits + 7'd34 : gearbox_bits - 7'd31;
    end
    refill_next_state = refill;
    if (cause || underrun) begin
      refill_next_state = 1'b1;
    end else if (run_slot) begin
      refill_next_state = 1'b0;
    end
    word_data_next_state = data_slot;
    word_double_next_state = data_slot & two_blocks;
    word_count_next_state = count_slot;
    full_last_next_state = fifo_full;
    underruns_next_state = underrun ? underruns + 8'd1 : underruns;
    parity_errors_next_state = parity_error ? parity_errors + 8'd1 : parity_errors;
    slot_mismatches_next_state = slot_mismatches;
    if (frame_strobe && framed && slots != slots_active) begin
      slot_mismatches_next_state = slot_mismatches + 8'd1;
    end
    disturbed_frames_next_state = disturbed_frames;
    if (frame_strobe && (disturbed || disturbed_now)) begin
      disturbed_frames_next_state = disturbed_frames + 8'd1;
    end
    overflow_events_next_state = fifo_full && !full_last ? overflow_events + 8'd1 : overflow_events;
  end

  always @(posedge clk) begin
    `GATING_CHECK(accumulator_less, gating::RELEASE)
    `GATING_CHECK(accumulator_more, gating::RELEASE)
    `GATING_CHECK(slots, gating::RELEASE)
    `GATING_CHECK(in_range, gating::RELEASE)
    `GATING_CHECK(accumulator, gating::RELEASE)
    `GATING_CHECK(gearbox_bits, gating::RELEASE)
    `GATING_CHECK(refill, gating::LAW)
    `GATING_CHECK(word_data, gating::RELEASE)
    `GATING_CHECK(word_double, gating::RELEASE)
    `GATING_CHECK(word_count, gating::RELEASE)
    `GATING_CHECK(full_last, gating::RELEASE)
    `GATING_CHECK(underruns, gating::RELEASE)
    `GATING_CHECK(parity_errors, gating::RELEASE)
    `GATING_CHECK(slot_mismatches, gating::RELEASE)
    `GATING_CHECK(disturbed_frames, gating::LAW)
    `GATING_CHECK(overflow_events, gating::RELEASE)
  end

endmodule

// Mapper samples at the frame pulse and the active configuration
module frame_gate_checker
  import davangere_pkg::*;
#(
  parameter string GATE = ""
) (
  input logic            clk,
  input logic            reset,
  input logic            test_enable,
  input logic            enable,
  input logic            frame_strobe,
  input otn_config_t     configuration,
  input logic            fifo_arrival,
  input logic [3:0]      since_arrival,
  input logic [14:0]     arrivals,
  input logic [6:0]      gearbox_bits,
  input logic [13:0]     slots,
  input logic            refill,
  input logic            cause,
  input logic            fifo_full,
  input logic            done,
  input logic [7:0]      depth_active,
  input logic [13:0]     slots_active,
  input logic [13:0]     slot_limit,
  input logic [13:0]     nominal_active,
  input logic [6:0]      fraction_end,
  input logic [6:0]      fraction_start,
  input logic [2:0][6:0] fraction_older,
  input logic [6:0]      bits_at_pulse,
  input logic [14:0]     blocks_at_pulse,
  input logic [2:0][14:0] blocks_older,
  input logic [2:0]      clean_frames,
  input logic            disturbed,
  input logic            disturbed_last,
  input logic            full_seen,
  input logic            framed,
  input logic            residue_valid,
  input logic [13:0]     slots_last);

  string            gate;
  logic             closed;
  logic             followed;
  longint           misses;
  logic [3:0]       cycles_since;
  logic [6:0]       fraction_now;
  logic [14:0]      arrivals_total;
  logic             window_full;
  logic             disturbed_now;
  logic             full_frame;
  logic             frame_clean;
  logic [7:0]       depth_active_next_state, depth_active_expected;
  logic [13:0]      slots_active_next_state, slots_active_expected;
  logic [13:0]      slot_limit_next_state, slot_limit_expected;
  logic [13:0]      nominal_active_next_state, nominal_active_expected;
  logic [6:0]       fraction_end_next_state, fraction_end_expected;
  logic [6:0]       fraction_start_next_state, fraction_start_expected;
  logic [2:0][6:0]  fraction_older_next_state, fraction_older_expected;
  logic [6:0]       bits_at_pulse_next_state, bits_at_pulse_expected;
  logic [14:0]      blocks_at_pulse_next_state, blocks_at_pulse_expected;
  logic [2:0][14:0] blocks_older_next_state, blocks_older_expected;
  logic [2:0]       clean_frames_next_state, clean_frames_expected;
  logic             disturbed_next_state, disturbed_expected;
  logic             disturbed_last_next_state, disturbed_last_expected;
  logic             full_seen_next_state, full_seen_expected;
  logic             framed_next_state, framed_expected;
  logic             residue_valid_next_state, residue_valid_expected;
  logic [13:0]      slots_last_next_state, slots_last_expected;

  // Convert cycles since the last arrival into bits of the block under way
  function automatic logic [6:0] fraction(input logic [3:0] cycles);
    logic [6:0] whole;
    whole = 7'((15'(cycles) * 15'(FRAC_BITS_PER_CYCLE)) >> 8);
    return whole > 7'(BLOCK_BITS) ? 7'(BLOCK_BITS) : whole;
  endfunction

  initial begin
    gate = gating::gate_path($sformatf("%m"), 1, GATE);
  end

  gate_tally #(.GATE(GATE), .REFERENCES({gating::RELEASE, ", ", gating::LAW,
                                          " for clean_frames, disturbed, disturbed_last and full_seen"})) u_tally (
    .clk, .enable, .reset, .test_enable, .misses, .closed, .followed);

  // Release 1.1 measurement at the pulse
  assign cycles_since = fifo_arrival ? 4'd0 : since_arrival;
  assign fraction_now = fraction(cycles_since);
  assign arrivals_total = arrivals == 15'h7FFF ? arrivals : arrivals + {14'd0, fifo_arrival};
  assign window_full = clean_frames[2];

  // Mark the frame as the control law does. A full FIFO no longer disturbs a
  // frame but keeps it from being clean, until a cause flushes the buffer,
  // and so do a slot count other than P and a pulse that came before the
  // computation ended.
  assign disturbed_now = refill | cause;
  assign full_frame = (fifo_full | full_seen) & !cause;
  assign frame_clean = !(disturbed || disturbed_now || full_frame) && slots == slots_active && done;

  // Release 1.1 next state, and the control law's for the frame marks
  always_comb begin
    depth_active_next_state = depth_active;
    slots_active_next_state = slots_active;
    slot_limit_next_state = slot_limit;
    nominal_active_next_state = nominal_active;
    fraction_end_next_state = fraction_end;
    fraction_start_next_state = fraction_start;
    fraction_older_next_state = fraction_older;
    bits_at_pulse_next_state = bits_at_pulse;
    blocks_at_pulse_next_state = blocks_at_pulse;
    blocks_older_next_state = blocks_older;
    clean_frames_next_state = clean_frames;
    disturbed_next_state = disturbed;
    disturbed_last_next_state = disturbed_last;
    full_seen_next_state = full_seen;
    framed_next_state = framed;
    residue_valid_next_state = residue_valid;
    slots_last_next_state = slots_last;
    if (frame_strobe) begin
      if (configuration.depth < 8'(DEPTH_MIN)) begin
        depth_active_next_state = 8'(DEPTH_MIN);
      end else if (configuration.depth > 8'(DEPTH_MAX)) begin
        depth_active_next_state = 8'(DEPTH_MAX);
      end else begin
        depth_active_next_state = configuration.depth;
      end
      if (configuration.slots == 14'd0) begin
        slots_active_next_state = 14'd1;
        slot_limit_next_state = 14'd0;
      end else begin
        slots_active_next_state = configuration.slots;
        slot_limit_next_state = configuration.slots - 14'd1;
      end
      nominal_active_next_state = configuration.cm_nominal;
      fraction_end_next_state = fraction_now;
      fraction_start_next_state = fraction_end;
      fraction_older_next_state = {fraction_older[1:0], fraction_start};
      bits_at_pulse_next_state = gearbox_bits;
      blocks_at_pulse_next_state = arrivals_total;
      blocks_older_next_state = {blocks_older[1:0], blocks_at_pulse};
      if (!frame_clean) begin
        clean_frames_next_state = 3'd0;
      end else if (!window_full) begin
        clean_frames_next_state = clean_frames + 3'd1;
      end
      disturbed_next_state = 1'b0;
      disturbed_last_next_state = disturbed | disturbed_now;
      full_seen_next_state = 1'b0;
      framed_next_state = 1'b1;
      residue_valid_next_state = framed;
      slots_last_next_state = slots;
    end else begin
      disturbed_next_state = disturbed | disturbed_now;
      full_seen_next_state = full_frame;
    end
  end

  always @(posedge clk) begin
    `GATING_CHECK(depth_active, gating::RELEASE)
    `GATING_CHECK(slots_active, gating::RELEASE)
    `GATING_CHECK(slot_limit, gating::RELEASE)
    `GATING_CHECK(nominal_active, gating::RELEASE)
    `GATING_CHECK(fraction_end, gating::RELEASE)
    `GATING_CHECK(fraction_start, gating::RELEASE)
    `GATING_CHECK(fraction_older, gating::RELEASE)
    `GATING_CHECK(bits_at_pulse, gating::RELEASE)
    `GATING_CHECK(blocks_at_pulse, gating::RELEASE)
    `GATING_CHECK(blocks_older, gating::RELEASE)
    `GATING_CHECK(clean_frames, gating::LAW)
    `GATING_CHECK(disturbed, gating::LAW)
    `GATING_CHECK(disturbed_last, gating::LAW)
    `GATING_CHECK(full_seen, gating::LAW)
    `GATING_CHECK(framed, gating::RELEASE)
    `GATING_CHECK(residue_valid, gating::RELEASE)
    `GATING_CHECK(slots_last, gating::RELEASE)
  end

endmodule

// Mapper Cm and residue computation
module step_gate_checker
  import davangere_pkg::*;
#(
  parameter string GATE = ""
) (
  input logic             clk,
  input logic             reset,
  input logic             test_enable,
  input logic             enable,
  input logic             frame_strobe,
  input otn_config_t      configuration,
  input logic             fifo_full,
  input logic             cause,
  input logic             refill,
  input logic             disturbed,
  input logic [8:0]       content_blocks,
  input logic [7:0]       depth_active,
  input logic [13:0]      slot_limit,
  input logic [13:0]      nominal_active,
  input logic [6:0]       fraction_end,
  input logic [6:0]       fraction_start,
  input logic [2:0][6:0]  fraction_older,
  input logic [6:0]       bits_at_pulse,
  input logic [14:0]      blocks_at_pulse,
  input logic [2:0][14:0] blocks_older,
  input logic [2:0]       clean_frames,
  input logic             disturbed_last,
  input logic             full_seen,
  input logic             framed,
  input logic             residue_valid,
  input logic [5:0]       step,
  input logic             done,
  input logic [14:0]      blocks_term,
  input logic [24:0]      operand,
  input logic [24:0]      sum,
  input logic [15:0]      latency,
  input logic [17:0]      quotient,
  input logic [1:0]       remainder,
  input logic [14:0]      bounded,
  input logic [13:0]      cm_next,
  input logic [13:0]      cm_active,
  input logic [7:0]       cm_previous,
  input logic [13:0]      threshold,
  input logic [12:0]      residue_bits,
  input logic [9:0]       residue_work,
  input logic [2:0]       carry_next,
  input logic [9:0]       residue,
  input logic [2:0]       carry,
  input logic [8:0]       refill_level);

  localparam logic [24:0] ROUNDING = 25'(WORD_BITS + 2);

  string       gate;
  logic        closed;
  logic        followed;
  longint      misses;
  logic        window_full;
  logic        last_clean;
  logic        full_frame;
  logic        frame_disturbed;
  logic [13:0] nominal_count;
  int          bound_high;
  int          bound_low;
  logic [13:0] drain_count;
  logic [21:0] blocks_bits;
  logic [24:0] fraction_four;
  logic [24:0] fraction_one;
  logic [2:0]  partial;
  logic        partial_ge;
  logic [17:0] target;
  logic [14:0] threshold_signed;
  logic [5:0]  step_next_state, step_expected;
  logic        done_next_state, done_expected;
  logic [14:0] blocks_term_next_state, blocks_term_expected;
  logic [24:0] operand_next_state, operand_expected;
  logic [24:0] sum_next_state, sum_expected;
  logic [15:0] latency_next_state, latency_expected;
  logic [17:0] quotient_next_state, quotient_expected;
  logic [1:0]  remainder_next_state, remainder_expected;
  logic [14:0] bounded_next_state, bounded_expected;
  logic [13:0] cm_next_next_state, cm_next_expected;
  logic [13:0] cm_active_next_state, cm_active_expected;
  logic [7:0]  cm_previous_next_state, cm_previous_expected;
  logic [13:0] threshold_next_state, threshold_expected;
  logic [12:0] residue_bits_next_state, residue_bits_expected;
  logic [9:0]  residue_work_next_state, residue_work_expected;
  logic [2:0]  carry_next_next_state, carry_next_expected;
  logic [9:0]  residue_next_state, residue_expected;
  logic [2:0]  carry_next_state, carry_expected;
  logic [8:0]  refill_level_next_state, refill_level_expected;

  // Hold a value within a range
  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  initial begin
    gate = gating::gate_path($sformatf("%m"), 1, GATE);
  end

  gate_tally #(.GATE(GATE), .REFERENCES({gating::RELEASE, ", ", gating::LAW,
                                          " for operand, bounded, cm_active and refill_level"})) u_tally (
    .clk, .enable, .reset, .test_enable, .misses, .closed, .followed);

  // Release 1.1 terms, and the control law's marks of the last frame
  assign window_full = clean_frames[2];
  assign last_clean = clean_frames != 3'd0;
  assign full_frame = (fifo_full | full_seen) & !cause;

  // Range of the next count under the control law: the nominal count's range
  // held within a step of the present count. The drain count is its top,
  // clamped to P - 1.
  assign bound_high = clamp(int'(nominal_active) + CM_STEP, int'(cm_active) - CM_STEP, int'(cm_active) + CM_STEP);
  assign bound_low = clamp(int'(nominal_active) - CM_STEP, int'(cm_active) - CM_STEP, int'(cm_active) + CM_STEP);
  assign drain_count = 14'(clamp(bound_high, 0, int'(slot_limit)));

  // A pulse that ends a disturbed frame applies the drain count if the FIFO
  // was full after the last cause, or else the nominal count within the
  // ending frame's P - 1, at any distance from the pulse before and without
  // the step bound. A refill cycle or cause in the strobe cycle still belongs
  // to the ending frame.
  assign frame_disturbed = disturbed | refill | cause;
  assign nominal_count = 14'(clamp(int'(nominal_active), 0, int'(slot_limit)));

  // Terms of the sum, the division and the bound
  assign blocks_bits = 22'(blocks_term) * 22'(BLOCK_BITS);
  assign fraction_four = 25'(fraction_end) - 25'(fraction_older[2]);
  assign fraction_one = 25'(fraction_end) - 25'(fraction_start);
  assign partial = {remainder, quotient[17]};
  assign partial_ge = partial >= 3'd3;
  assign target = disturbed_last ? {4'd0, nominal_active} : quotient;
  assign threshold_signed = {1'b0, slot_limit} - {1'b0, cm_active};

  // Release 1.1 next state, and the control law's for W after a frame that
  // was not clean, the bounded count, Cm itself and the refill level
  always_comb begin
    step_next_state = step;
    done_next_state = done;
    if (frame_strobe) begin
      step_next_state = 6'd1;
      done_next_state = 1'b0;
    end else if (step == 6'd32) begin
      step_next_state = 6'd0;
      done_next_state = 1'b1;
    end else if (step != 6'd0) begin
      step_next_state = step + 6'd1;
    end

    blocks_term_next_state = blocks_term;
    case (step)
      6'd3: blocks_term_next_state = blocks_at_pulse;
      6'd4: blocks_term_next_state = blocks_older[0];
      6'd5: blocks_term_next_state = blocks_older[1];
      6'd6: blocks_term_next_state = blocks_older[2];
      default: ;
    endcase

    case (step)
      6'd1: operand_next_state = 25'(content_blocks) * 25'(2 * BLOCK_BITS);
      6'd2: operand_next_state = (25'(bits_at_pulse) + 25'(fraction_end)) << 1;
      6'd3: operand_next_state = window_full ? fraction_four : last_clean ? fraction_one << 2 : 25'd0;

      // The nominal count's W, 384 times the count, enters as 256 and 128 times it
      6'd4: operand_next_state = window_full ? 25'(blocks_bits) : last_clean ? 25'(blocks_bits) << 2 :
                                 25'(nominal_active) * 25'd256;
      6'd5: operand_next_state = window_full ? 25'(blocks_bits) : last_clean ? 25'd0 :
                                 25'(nominal_active) * 25'd128;
      6'd6: operand_next_state = window_full ? 25'(blocks_bits) : 25'd0;
      6'd7: operand_next_state = window_full ? 25'(blocks_bits) : 25'd0;
      6'd8: operand_next_state = ~(25'(cm_active) * 25'(2 * WORD_BITS));
      6'd9: operand_next_state = ~(25'(depth_active) * 25'(2 * BLOCK_BITS));
      6'd10: operand_next_state = ROUNDING;
      default: operand_next_state = 25'd0;
    endcase

    sum_next_state = step == 6'd1 ? 25'd0 : sum + operand;
    latency_next_state = step == 6'd4 ? sum[16:1] : latency;

    quotient_next_state = quotient;
    remainder_next_state = remainder;
    if (step == 6'd12) begin
      quotient_next_state = sum[24] ? 18'd0 : sum[23:6];
      remainder_next_state = 2'd0;
    end else if (step > 6'd12 && step < 6'd31) begin
      quotient_next_state = {quotient[16:0], partial_ge};
      remainder_next_state = partial_ge ? 2'(partial - 3'd3) : partial[1:0];
    end

    bounded_next_state = bounded;
    cm_next_next_state = cm_next;
    if (step == 6'd31) begin
      bounded_next_state = 15'(clamp(int'(target), bound_low, bound_high));
    end
    if (step == 6'd32) begin
      cm_next_next_state = bounded > {1'b0, slot_limit} ? slot_limit : bounded[13:0];
    end

    cm_active_next_state = cm_active;
    cm_previous_next_state = cm_previous;
    threshold_next_state = threshold;
    if (frame_strobe) begin
      cm_previous_next_state = cm_active[7:0];
      if (!framed) begin
        cm_active_next_state = configuration.cm_nominal;
      end else if (full_frame && (done || frame_disturbed)) begin
        cm_active_next_state = drain_count;
      end else if (frame_disturbed) begin
        cm_active_next_state = nominal_count;
      end else if (done) begin
        cm_active_next_state = cm_next;
      end
    end else if (step == 6'd1 && threshold_signed[14]) begin
      cm_active_next_state = slot_limit;
    end
    if (step == 6'd1) begin
      threshold_next_state = threshold_signed[14] ? 14'd0 : threshold_signed[13:0];
    end

    residue_bits_next_state = residue_bits;
    residue_work_next_state = residue_work;
    carry_next_next_state = carry_next;
    case (step)
      6'd1: residue_bits_next_state = {blocks_at_pulse[6:0], 6'd0} + blocks_at_pulse[12:0];
      6'd2: residue_bits_next_state = residue_bits + {10'd0, carry};
      6'd3: begin
        residue_work_next_state = residue + residue_bits[12:3];
        carry_next_next_state = residue_bits[2:0];
      end
      6'd4: residue_work_next_state = residue_work - {cm_previous[6:0], 3'd0};
      6'd5: residue_work_next_state = residue_work - {cm_previous[7:0], 2'd0};
      default: ;
    endcase

    residue_next_state = residue;
    carry_next_state = carry;
    if (frame_strobe && done && residue_valid) begin
      residue_next_state = residue_work;
      carry_next_state = carry_next;
    end

    // The level is set at step 3. That the register holds E alone after
    // step 2, in two's complement, and keeps the level until the next step 2
    // comes from the RTL. Cm and the nominal count hold still from step 1 on,
    // so the level here is formed from them and not from that step-2 value.
    refill_level_next_state = refill_level;
    if (step == 6'd2) begin
      refill_level_next_state = 9'(gating::excess_words(cm_active, nominal_active));
    end else if (step == 6'd3) begin
      refill_level_next_state = 9'(gating::refill_level(depth_active, cm_active, nominal_active));
    end
  end

  always @(posedge clk) begin
    `GATING_CHECK(step, gating::RELEASE)
    `GATING_CHECK(done, gating::RELEASE)
    `GATING_CHECK(blocks_term, gating::RELEASE)
    `GATING_CHECK(operand, gating::LAW)
    `GATING_CHECK(sum, gating::RELEASE)
    `GATING_CHECK(latency, gating::RELEASE)
    `GATING_CHECK(quotient, gating::RELEASE)
    `GATING_CHECK(remainder, gating::RELEASE)
    `GATING_CHECK(bounded, gating::LAW)
    `GATING_CHECK(cm_next, gating::RELEASE)
    `GATING_CHECK(cm_active, gating::LAW)
    `GATING_CHECK(cm_previous, gating::RELEASE)
    `GATING_CHECK(threshold, gating::RELEASE)
    `GATING_CHECK(residue_bits, gating::RELEASE)
    `GATING_CHECK(residue_work, gating::RELEASE)
    `GATING_CHECK(carry_next, gating::RELEASE)
    `GATING_CHECK(residue, gating::RELEASE)
    `GATING_CHECK(carry, gating::RELEASE)
    `GATING_CHECK(refill_level, gating::LAW)
  end

endmodule

// Configuration handshake end
module config_gate_checker #(
  parameter string GATE = "",
  parameter int    WIDTH = 16
) (
  input logic             clk,
  input logic             reset,
  input logic             test_enable,
  input logic             enable,
  input logic             request_sync,
  input logic [WIDTH-1:0] data,
  input logic             seen,
  input logic             acknowledge,
  input logic [WIDTH-1:0] configuration);

  string            gate;
  logic             closed;
  logic             followed;
  longint           misses;
  logic             seen_next_state, seen_expected;
  logic             acknowledge_next_state, acknowledge_expected;
  logic [WIDTH-1:0] configuration_next_state, configuration_expected;

  initial begin
    gate = gating::gate_path($sformatf("%m"), 1, GATE);
  end

  gate_tally #(.GATE(GATE)) u_tally (.clk, .enable, .reset, .test_enable, .misses, .closed, .followed);

  // Release 1.1 next state
  assign seen_next_state = request_sync;
  assign acknowledge_next_state = seen;
  assign configuration_next_state = request_sync != seen ? data : configuration;

  always @(posedge clk) begin
    `GATING_CHECK(seen, gating::RELEASE)
    `GATING_CHECK(acknowledge, gating::RELEASE)
    `GATING_CHECK(configuration, gating::RELEASE)
  end

endmodule

// South port registers, west and east halves
module port_gate_checker #(
  parameter string GATE = "",
  parameter int    LOW = 0,
  parameter int    HIGH = 95,
  parameter bit    WITH_TAG = 1'b0
) (
  input logic         clk,
  input logic         reset,
  input logic         test_enable,
  input logic         enable,
  input logic         tag_valid,
  input logic [1:0]   tag_lane,
  input logic [383:0] lane_words,
  input logic [95:0]  otn_data,
  input logic [1:0]   otn_lane,
  input logic         otn_valid);

  localparam int BITS = HIGH - LOW + 1;

  string           gate;
  logic            closed;
  logic            followed;
  longint          misses;
  logic [95:0]     lane_word;
  logic [BITS-1:0] otn_data_half;
  logic [BITS-1:0] otn_data_half_next_state, otn_data_half_expected;
  logic [1:0]      otn_lane_next_state, otn_lane_expected;
  logic            otn_valid_next_state, otn_valid_expected;

  initial begin
    gate = gating::gate_path($sformatf("%m"), 1, GATE);
  end

  gate_tally #(.GATE(GATE)) u_tally (.clk, .enable, .reset, .test_enable, .misses, .closed, .followed);

  // Release 1.1 next state
  assign lane_word = lane_words[tag_lane*96 +: 96];
  assign otn_data_half = otn_data[HIGH:LOW];
  assign otn_data_half_next_state = tag_valid ? lane_word[HIGH:LOW] : '0;
  assign otn_lane_next_state = tag_valid ? tag_lane : 2'd0;
  assign otn_valid_next_state = tag_valid;

  always @(posedge clk) begin
    `GATING_CHECK(otn_data_half, gating::RELEASE)
    if (WITH_TAG) begin
      `GATING_CHECK(otn_lane, gating::RELEASE)
      `GATING_CHECK(otn_valid, gating::RELEASE)
    end
  end

endmodule
