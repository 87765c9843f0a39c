// Clock gate assertion bench

`timescale 1ns/1ps

bind sram_256x34 macro_gate_checker #(.GATE("u_clock_gate")) u_clock_gate_check (
  .clk, .test_enable, .enable, .macro_clk);

bind lane_buffer block_gate_checker #(.GATE("u_block_gate")) u_block_gate_check (
  .clk, .reset, .test_enable(scan_en), .enable(block_clock_enable), .sram_enable, .sram_read, .read_low, .read_high, .block,
  .parity_error);

bind gearbox pack_gate_checker #(.GATE("u_pack_gate")) u_pack_gate_check (
  .clk, .reset, .test_enable(scan_en), .enable(pack_clock_enable), .data_stage, .emit_single, .emit_double, .emit_count, .block,
  .count_field, .hold, .fill, .word);

bind gmp_mapper slot_gate_checker #(.GATE("u_slot_gate")) u_slot_gate_check (
  .clk, .reset, .test_enable(scan_en), .enable(slot_clock_enable), .frame_strobe, .slot_strobe, .cause, .parity_error,
  .fifo_full, .buffer_fill, .content_blocks, .depth_active, .nominal_active, .slots_active, .framed, .disturbed,
  .threshold, .cm_active, .accumulator_less, .accumulator_more, .slots, .in_range, .accumulator, .gearbox_bits,
  .refill, .word_data, .word_double, .word_count, .full_last, .underruns, .parity_errors, .slot_mismatches,
  .disturbed_frames, .overflow_events);

bind gmp_mapper frame_gate_checker #(.GATE("u_frame_gate")) u_frame_gate_check (
  .clk, .reset, .test_enable(scan_en), .enable(frame_clock_enable), .frame_strobe, .configuration, .fifo_arrival,
  .since_arrival, .arrivals, .gearbox_bits, .slots, .refill, .cause, .fifo_full, .done, .depth_active, .slots_active,
  .slot_limit, .nominal_active, .fraction_end, .fraction_start, .fraction_older, .bits_at_pulse, .blocks_at_pulse,
  .blocks_older, .clean_frames, .disturbed, .disturbed_last, .full_seen, .framed, .residue_valid, .slots_last);

bind gmp_mapper step_gate_checker #(.GATE("u_step_gate")) u_step_gate_check (
  .clk, .reset, .test_enable(scan_en), .enable(step_clock_enable), .frame_strobe, .configuration, .fifo_full, .cause,
  .refill, .disturbed, .content_blocks, .depth_active, .slot_limit, .nominal_active, .fraction_end, .fraction_start,
  .fraction_older, .bits_at_pulse, .blocks_at_pulse, .blocks_older, .clean_frames, .disturbed_last, .full_seen,
  .framed, .residue_valid, .step, .done, .blocks_term, .operand, .sum, .latency, .quotient, .remainder, .bounded,
  .cm_next, .cm_active, .cm_previous, .threshold, .residue_bits, .residue_work, .carry_next, .residue, .carry,
  .refill_level);

bind config_receiver config_gate_checker #(.GATE("u_config_gate"), .WIDTH(WIDTH)) u_config_gate_check (
  .clk, .reset, .test_enable(scan_en), .enable(config_clock_enable), .request_sync, .data, .seen, .acknowledge,
  .configuration);

bind output_calendar port_gate_checker #(.GATE("u_port_high_gate"), .LOW(48), .HIGH(95)) u_port_high_gate_check (
  .clk, .reset, .test_enable(scan_en), .enable(port_clock_enable), .tag_valid(tag_valid[TAG_STAGES-1]),
  .tag_lane(tag_lane[TAG_STAGES-1]), .lane_words({lane_word[3], lane_word[2], lane_word[1], lane_word[0]}),
  .otn_data, .otn_lane, .otn_valid);

bind output_calendar port_gate_checker #(.GATE("u_port_low_gate"), .LOW(0), .HIGH(47), .WITH_TAG(1'b1))
  u_port_low_gate_check (
  .clk, .reset, .test_enable(scan_en), .enable(port_clock_enable), .tag_valid(tag_valid[TAG_STAGES-1]),
  .tag_lane(tag_lane[TAG_STAGES-1]), .lane_words({lane_word[3], lane_word[2], lane_word[1], lane_word[0]}),
  .otn_data, .otn_lane, .otn_valid);

module tb_gating;

  // New clock gates of release 1.2, nine in each lane and two at the south port
  localparam int GATES = 38;

  tb_davangere_map bench ();

  // Fail a run in which some checker found no module to bind to. A design
  // flattened into one module, as for mutant runs, leaves every one unbound.
  final begin
    $display("gating: %0d checkers bound for %0d gates", gating::checkers, GATES);
    if (gating::checkers != GATES) begin
      $error("gating: %0d checkers bound for %0d gates, so the run checked too little", gating::checkers, GATES);
    end
  end

endmodule
