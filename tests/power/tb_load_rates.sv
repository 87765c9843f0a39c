// Load rates of the register groups

`timescale 1ns/1ps

// Count one register group's load, gate enable and value changes
module load_rate_counter #(
  parameter string GROUP = "",
  parameter string REGISTERS = "",
  parameter string CONDITION = "",
  parameter string IDLE = "own",
  parameter int    DELAY = 0,
  parameter int    WIDTH = 1,
  parameter logic [WIDTH-1:0] IDLE_VALUE = '0
) (
  input logic             clk,
  input logic             reset,
  input logic             load,
  input logic [WIDTH-1:0] value);

  bit               started;
  longint           cycles;
  longint           reset_cycles;
  longint           load_cycles;
  longint           enable_cycles;
  longint           change_cycles;
  longint           idle_misses;
  longint           hold_misses;
  realtime          first_edge;
  realtime          last_edge;
  logic             last_reset;
  logic             last_load;
  logic             last_enable;
  logic [WIDTH-1:0] last_value;

  // Judge the edge that ended the last cycle, then sample this one. A
  // register gated with its load condition or, for a constant idle value, with
  // that condition one cycle late must keep its value whenever the gate is shut.
  always @(posedge clk) begin
    logic load_now;
    logic enable_now;
    if (!started && reset === 1'b0) begin
      started = 1'b1;
      first_edge = $realtime;
    end
    if (started) begin
      if (cycles > 0) begin
        if (value !== last_value) begin
          change_cycles++;
        end
        if (IDLE != "every" && last_reset === 1'b0 && last_load !== 1'b1) begin
          if (IDLE == "constant" ? value !== IDLE_VALUE : value !== last_value) begin
            idle_misses++;
          end
        end
        if (last_reset === 1'b0 && last_enable !== 1'b1 && value !== last_value) begin
          hold_misses++;
        end
      end
      load_now = (reset !== 1'b1) && (load === 1'b1);
      enable_now = IDLE == "every" || reset === 1'b1 || load_now || (IDLE == "constant" && last_load === 1'b1);
      cycles++;
      if (reset === 1'b1) begin
        reset_cycles++;
      end
      if (load_now) begin
        load_cycles++;
      end
      if (enable_now) begin
        enable_cycles++;
      end
      last_reset = reset;
      last_load = load_now;
      last_enable = enable_now;
      last_value = value;
      last_edge = $realtime;
    end
  end

  final begin
    $display("load_rates\tpath=%m\tgroup=%s\tregisters=%s\tcondition=%s\tidle=%s\tdelay=%0d\tbits=%0d\tperiod_ns=%0.4f\tcycles=%0d\treset=%0d\tload=%0d\tenable=%0d\tchange=%0d\tidle_misses=%0d\thold_misses=%0d",
             GROUP, REGISTERS, CONDITION, IDLE, DELAY, WIDTH, cycles > 1 ? (last_edge - first_edge) / (cycles - 1) : 0.0,
             cycles, reset_cycles, load_cycles, enable_cycles, change_cycles, idle_misses, hold_misses);
    if (idle_misses != 0 || hold_misses != 0) begin
      $error("load_rates: %m: %0d cycles left the idle value and %0d changed behind a shut gate", idle_misses, hold_misses);
    end
  end

endmodule

// Count the cycles in which one control signal is high
module signal_rate_counter #(
  parameter string SIGNAL = ""
) (
  input logic clk,
  input logic reset,
  input logic signal);

  bit      started;
  longint  cycles;
  longint  reset_cycles;
  longint  high_cycles;
  realtime first_edge;
  realtime last_edge;

  always @(posedge clk) begin
    if (!started && reset === 1'b0) begin
      started = 1'b1;
      first_edge = $realtime;
    end
    if (started) begin
      cycles++;
      if (reset === 1'b1) begin
        reset_cycles++;
      end
      if (signal === 1'b1) begin
        high_cycles++;
      end
      last_edge = $realtime;
    end
  end

  final begin
    $display("signal_rates\tpath=%m\tsignal=%s\tperiod_ns=%0.4f\tcycles=%0d\treset=%0d\thigh=%0d",
             SIGNAL, cycles > 1 ? (last_edge - first_edge) / (cycles - 1) : 0.0, cycles, reset_cycles, high_cycles);
  end

endmodule

// Mapper groups, by load condition
module mapper_load_rates (
  input logic         clk,
  input logic         reset,
  input logic         frame_strobe,
  input logic         slot_strobe,
  input logic         numbered_slot,
  input logic         cause,
  input logic         underrun,
  input logic         parity_error,
  input logic         fifo_full,
  input logic         full_last,
  input logic         fifo_arrival,
  input logic [5:0]   step,
  input logic [184:0] frame_registers,
  input logic [35:0]  cm_registers,
  input logic [29:0]  cm_bounds,
  input logic [19:0]  division,
  input logic [14:0]  bounded,
  input logic [13:0]  cm_next,
  input logic [14:0]  blocks_term,
  input logic [15:0]  latency,
  input logic [25:0]  residue_steps,
  input logic [24:0]  operand,
  input logic [24:0]  sum,
  input logic [39:0]  event_counts,
  input logic [35:0]  slot_state,
  input logic [14:0]  arrivals,
  input logic [28:0]  accumulator_terms);

  logic terms_inputs_loaded;

  // Track the loads of accumulator, threshold and cm_active, whose next
  // values the two accumulator terms take one cycle later
  always @(posedge clk) begin
    terms_inputs_loaded <= reset | frame_strobe | numbered_slot | step == 6'd1;
  end

  load_rate_counter #(
    .GROUP("frame pulse registers"),
    .REGISTERS("depth_active,slots_active,slot_limit,nominal_active,fraction_end,fraction_start,fraction_older,bits_at_pulse,blocks_at_pulse,blocks_older,clean_frames,disturbed_last,framed,residue_valid,slots_last,residue,carry"),
    .CONDITION("frame_strobe"),
    .WIDTH(185)
  ) u_frame (.clk, .reset, .load(frame_strobe), .value(frame_registers));

  load_rate_counter #(
    .GROUP("Cm and threshold"),
    .REGISTERS("cm_active,cm_previous,threshold"),
    .CONDITION("frame_strobe | step == 1"),
    .WIDTH(36)
  ) u_cm (.clk, .reset, .load(frame_strobe | step == 6'd1), .value(cm_registers));

  load_rate_counter #(
    .GROUP("Cm step bounds"),
    .REGISTERS("cm_high,cm_low"),
    .CONDITION("step == 2"),
    .WIDTH(30)
  ) u_cm_bounds (.clk, .reset, .load(step == 6'd2), .value(cm_bounds));

  load_rate_counter #(
    .GROUP("division"),
    .REGISTERS("quotient,remainder"),
    .CONDITION("step 12 to 30"),
    .WIDTH(20)
  ) u_division (.clk, .reset, .load(step >= 6'd12 && step <= 6'd30), .value(division));

  load_rate_counter #(
    .GROUP("bounded Cm"),
    .REGISTERS("bounded"),
    .CONDITION("step == 31"),
    .WIDTH(15)
  ) u_bounded (.clk, .reset, .load(step == 6'd31), .value(bounded));

  load_rate_counter #(
    .GROUP("next Cm"),
    .REGISTERS("cm_next"),
    .CONDITION("step == 32"),
    .WIDTH(14)
  ) u_cm_next (.clk, .reset, .load(step == 6'd32), .value(cm_next));

  load_rate_counter #(
    .GROUP("blocks term"),
    .REGISTERS("blocks_term"),
    .CONDITION("step 3 to 6"),
    .WIDTH(15)
  ) u_blocks_term (.clk, .reset, .load(step >= 6'd3 && step <= 6'd6), .value(blocks_term));

  load_rate_counter #(
    .GROUP("latency"),
    .REGISTERS("latency"),
    .CONDITION("step == 4"),
    .WIDTH(16)
  ) u_latency (.clk, .reset, .load(step == 6'd4), .value(latency));

  load_rate_counter #(
    .GROUP("residue steps"),
    .REGISTERS("residue_bits,residue_work,carry_next"),
    .CONDITION("step 1 to 5"),
    .WIDTH(26)
  ) u_residue_steps (.clk, .reset, .load(step >= 6'd1 && step <= 6'd5), .value(residue_steps));

  load_rate_counter #(
    .GROUP("operand"),
    .REGISTERS("operand"),
    .CONDITION("step 1 to 10"),
    .IDLE("constant"),
    .DELAY(1),
    .WIDTH(25),
    .IDLE_VALUE('0)
  ) u_operand (.clk, .reset, .load(step >= 6'd1 && step <= 6'd10), .value(operand));

  // sum adds operand in every cycle, and operand is 0 outside steps 2 to 11
  load_rate_counter #(
    .GROUP("sum"),
    .REGISTERS("sum"),
    .CONDITION("step 1 to 11"),
    .WIDTH(25)
  ) u_sum (.clk, .reset, .load(step >= 6'd1 && step <= 6'd11), .value(sum));

  load_rate_counter #(
    .GROUP("event counters"),
    .REGISTERS("underruns,parity_errors,slot_mismatches,disturbed_frames,overflow_events"),
    .CONDITION("underrun | parity_error | frame_strobe | fifo_full & !full_last"),
    .WIDTH(40)
  ) u_event_counts (.clk, .reset, .load(underrun | parity_error | frame_strobe | (fifo_full & !full_last)),
                    .value(event_counts));

  load_rate_counter #(
    .GROUP("slot state"),
    .REGISTERS("slots,accumulator,gearbox_bits,refill"),
    .CONDITION("frame_strobe | slot_strobe | cause"),
    .WIDTH(36)
  ) u_slot_state (.clk, .reset, .load(frame_strobe | slot_strobe | cause), .value(slot_state));

  load_rate_counter #(
    .GROUP("arrivals"),
    .REGISTERS("arrivals"),
    .CONDITION("frame_strobe | fifo_arrival"),
    .WIDTH(15)
  ) u_arrivals (.clk, .reset, .load(frame_strobe | fifo_arrival), .value(arrivals));

  load_rate_counter #(
    .GROUP("accumulator terms"),
    .REGISTERS("accumulator_less,accumulator_more"),
    .CONDITION("every cycle; inputs loaded one cycle before"),
    .IDLE("derived"),
    .DELAY(1),
    .WIDTH(29)
  ) u_accumulator_terms (.clk, .reset, .load(terms_inputs_loaded), .value(accumulator_terms));

endmodule

// Gearbox groups
module gearbox_load_rates (
  input logic         clk,
  input logic         reset,
  input logic         word_data,
  input logic         word_double,
  input logic         word_count,
  input logic [1:0]   data_stage,
  input logic [1:0]   double_stage,
  input logic [1:0]   count_stage,
  input logic         emit_single,
  input logic         emit_double,
  input logic         emit_count,
  input logic [135:0] hold_fill,
  input logic [95:0]  word,
  input logic [8:0]   stages);

  load_rate_counter #(
    .GROUP("hold and fill"),
    .REGISTERS("hold,fill"),
    .CONDITION("data_stage[1] | emit_single | emit_double"),
    .WIDTH(136)
  ) u_hold (.clk, .reset, .load(data_stage[1] | emit_single | emit_double), .value(hold_fill));

  load_rate_counter #(
    .GROUP("word"),
    .REGISTERS("word"),
    .CONDITION("emit_single | emit_double | emit_count"),
    .IDLE("constant"),
    .DELAY(1),
    .WIDTH(96),
    .IDLE_VALUE('0)
  ) u_word (.clk, .reset, .load(emit_single | emit_double | emit_count), .value(word));

  load_rate_counter #(
    .GROUP("word kind stages"),
    .REGISTERS("data_stage,double_stage,count_stage,emit_single,emit_double,emit_count"),
    .CONDITION("any word kind or stage bit set"),
    .IDLE("constant"),
    .DELAY(1),
    .WIDTH(9),
    .IDLE_VALUE('0)
  ) u_stages (.clk, .reset,
              .load(word_data | word_double | word_count | (|data_stage) | (|double_stage) | (|count_stage)),
              .value(stages));

endmodule

// Lane buffer groups and the macros' enable
module buffer_load_rates
  import davangere_pkg::*;
(
  input logic                  clk,
  input logic                  reset,
  input logic                  sram_read,
  input logic                  sram_enable,
  input logic                  write_issue,
  input logic [BLOCK_BITS:0]   block_parity,
  input logic [FIFO_WIDTH-1:0] write_data);

  load_rate_counter #(
    .GROUP("read block"),
    .REGISTERS("block,parity_error"),
    .CONDITION("sram_read"),
    .IDLE("constant"),
    .DELAY(1),
    .WIDTH(BLOCK_BITS + 1),
    .IDLE_VALUE({REPLACEMENT_BLOCK, 1'b0})
  ) u_block (.clk, .reset, .load(sram_read), .value(block_parity));

  load_rate_counter #(
    .GROUP("write data"),
    .REGISTERS("write_data"),
    .CONDITION("every cycle (the FIFO head)"),
    .IDLE("every"),
    .WIDTH(FIFO_WIDTH)
  ) u_write_data (.clk, .reset, .load(1'b1), .value(write_data));

  signal_rate_counter #(.SIGNAL("sram_enable")) u_sram_enable (.clk, .reset, .signal(sram_enable));
  signal_rate_counter #(.SIGNAL("write_issue")) u_write_issue (.clk, .reset, .signal(write_issue));

endmodule

// South port registers
module calendar_load_rates (
  input logic        clk,
  input logic        reset,
  input logic        tag_valid_last,
  input logic [98:0] port);

  load_rate_counter #(
    .GROUP("south port"),
    .REGISTERS("otn_data,otn_lane,otn_valid"),
    .CONDITION("tag_valid[5]"),
    .IDLE("constant"),
    .DELAY(1),
    .WIDTH(99),
    .IDLE_VALUE('0)
  ) u_port (.clk, .reset, .load(tag_valid_last), .value(port));

endmodule

// Configuration copies
module config_load_rates #(
  parameter int WIDTH = 16
) (
  input logic             clk,
  input logic             reset,
  input logic             request_sync,
  input logic             seen,
  input logic [WIDTH-1:0] configuration);

  load_rate_counter #(
    .GROUP("configuration"),
    .REGISTERS("configuration"),
    .CONDITION("request_sync != seen"),
    .WIDTH(WIDTH)
  ) u_configuration (.clk, .reset, .load(request_sync != seen), .value(configuration));

endmodule

// Status replies
module status_load_rates #(
  parameter int WIDTH = 32
) (
  input logic             clk,
  input logic             reset,
  input logic             seen,
  input logic             acknowledge,
  input logic [WIDTH-1:0] reply);

  load_rate_counter #(
    .GROUP("reply"),
    .REGISTERS("reply"),
    .CONDITION("seen != acknowledge"),
    .WIDTH(WIDTH)
  ) u_reply (.clk, .reset, .load(seen != acknowledge), .value(reply));

endmodule

// Transcoder groups, one for each symbol pair
module transcoder_load_rates (
  input logic        clk,
  input logic        reset,
  input logic        start,
  input logic        more,
  input logic [1:0]  slot,
  input logic        complete,
  input logic        placed_valid,
  input logic [20:0] pair0,
  input logic [19:0] pair1,
  input logic [19:0] pair2,
  input logic [19:0] pair3,
  input logic [89:0] placed,
  input logic [67:0] word);

  load_rate_counter #(
    .GROUP("symbol pair 0"),
    .REGISTERS("symbols[0],symbols[1],errors[0],errors[1],marker"),
    .CONDITION("(start | more) & slot == 0"),
    .WIDTH(21)
  ) u_pair0 (.clk, .reset, .load((start | more) & slot == 2'd0), .value(pair0));

  load_rate_counter #(
    .GROUP("symbol pair 1"),
    .REGISTERS("symbols[2],symbols[3],errors[2],errors[3]"),
    .CONDITION("(start | more) & slot == 1"),
    .WIDTH(20)
  ) u_pair1 (.clk, .reset, .load((start | more) & slot == 2'd1), .value(pair1));

  load_rate_counter #(
    .GROUP("symbol pair 2"),
    .REGISTERS("symbols[4],symbols[5],errors[4],errors[5]"),
    .CONDITION("(start | more) & slot == 2"),
    .WIDTH(20)
  ) u_pair2 (.clk, .reset, .load((start | more) & slot == 2'd2), .value(pair2));

  load_rate_counter #(
    .GROUP("symbol pair 3"),
    .REGISTERS("symbols[6],symbols[7],errors[6],errors[7]"),
    .CONDITION("(start | more) & slot == 3"),
    .WIDTH(20)
  ) u_pair3 (.clk, .reset, .load((start | more) & slot == 2'd3), .value(pair3));

  load_rate_counter #(
    .GROUP("placed bytes"),
    .REGISTERS("placed_value,placed_at,placed_control,placed_marker"),
    .CONDITION("every cycle (from the symbols)"),
    .IDLE("every"),
    .WIDTH(90)
  ) u_placed (.clk, .reset, .load(1'b1), .value(placed));

  load_rate_counter #(
    .GROUP("block word"),
    .REGISTERS("word"),
    .CONDITION("every cycle (from the placed bytes)"),
    .IDLE("every"),
    .WIDTH(68)
  ) u_word (.clk, .reset, .load(1'b1), .value(word));

  signal_rate_counter #(.SIGNAL("complete")) u_complete (.clk, .reset, .signal(complete));
  signal_rate_counter #(.SIGNAL("placed_valid")) u_placed_valid (.clk, .reset, .signal(placed_valid));

endmodule

// Receive front counters
module rx_front_load_rates (
  input logic        clk,
  input logic        reset,
  input logic        counted_pair,
  input logic [1:0]  violations,
  input logic [1:0]  disparity_misses,
  input logic        lock_loss_event,
  input logic        hyperframe_event,
  input logic        hunting,
  input logic        wrap,
  input logic [47:0] counters,
  input logic [13:0] last_block);

  load_rate_counter #(
    .GROUP("error and event counters"),
    .REGISTERS("code_violations,disparity_errors,lock_losses,hyperframes"),
    .CONDITION("counted_pair & a miss | lock_loss_event | hyperframe_event"),
    .WIDTH(48)
  ) u_counters (.clk, .reset,
                .load((counted_pair & ((|violations) | (|disparity_misses))) | lock_loss_event | hyperframe_event),
                .value(counters));

  load_rate_counter #(
    .GROUP("last block"),
    .REGISTERS("last_block"),
    .CONDITION("hunting | wrap"),
    .WIDTH(14)
  ) u_last_block (.clk, .reset, .load(hunting | wrap), .value(last_block));

endmodule

// FIFO write end
module fifo_load_rates (
  input logic        clk,
  input logic        reset,
  input logic        write_enable,
  input logic        write_drop,
  input logic [40:0] write_state);

  load_rate_counter #(
    .GROUP("write pointer and counts"),
    .REGISTERS("write_gray,write_index,written_count,dropped_count"),
    .CONDITION("write_enable | write_drop"),
    .WIDTH(41)
  ) u_write_state (.clk, .reset, .load(write_enable | write_drop), .value(write_state));

  signal_rate_counter #(.SIGNAL("write_enable")) u_write_enable (.clk, .reset, .signal(write_enable));

endmodule

bind gmp_mapper mapper_load_rates u_load_rates (
  .clk, .reset, .frame_strobe, .slot_strobe, .numbered_slot, .cause, .underrun, .parity_error, .fifo_full,
  .full_last, .fifo_arrival, .step,
  .frame_registers({depth_active, slots_active, slot_limit, nominal_active, fraction_end, fraction_start,
                    fraction_older, bits_at_pulse, blocks_at_pulse, blocks_older, clean_frames, disturbed_last,
                    framed, residue_valid, slots_last, residue, carry}),
  .cm_registers({cm_active, cm_previous, threshold}),
  .cm_bounds({cm_high, cm_low}),
  .division({quotient, remainder}),
  .bounded, .cm_next, .blocks_term, .latency,
  .residue_steps({residue_bits, residue_work, carry_next}),
  .operand, .sum,
  .event_counts({underruns, parity_errors, slot_mismatches, disturbed_frames, overflow_events}),
  .slot_state({slots, accumulator, gearbox_bits, refill}),
  .arrivals,
  .accumulator_terms({accumulator_less, accumulator_more}));

bind gearbox gearbox_load_rates u_load_rates (
  .clk, .reset, .word_data, .word_double, .word_count, .data_stage, .double_stage, .count_stage, .emit_single,
  .emit_double, .emit_count,
  .hold_fill({hold, fill}),
  .word,
  .stages({data_stage, double_stage, count_stage, emit_single, emit_double, emit_count}));

bind lane_buffer buffer_load_rates u_load_rates (
  .clk, .reset, .sram_read, .sram_enable, .write_issue,
  .block_parity({block, parity_error}),
  .write_data);

bind output_calendar calendar_load_rates u_load_rates (
  .clk, .reset,
  .tag_valid_last(tag_valid[TAG_STAGES-1]),
  .port({otn_data, otn_lane, otn_valid}));

bind config_receiver config_load_rates #(.WIDTH(WIDTH)) u_load_rates (
  .clk, .reset, .request_sync, .seen, .configuration);

bind status_responder status_load_rates #(.WIDTH(WIDTH)) u_load_rates (
  .clk, .reset, .seen, .acknowledge, .reply);

bind transcoder transcoder_load_rates u_load_rates (
  .clk, .reset, .start, .more, .slot, .complete, .placed_valid,
  .pair0({symbols[0], symbols[1], errors[1:0], marker}),
  .pair1({symbols[2], symbols[3], errors[3:2]}),
  .pair2({symbols[4], symbols[5], errors[5:4]}),
  .pair3({symbols[6], symbols[7], errors[7:6]}),
  .placed({placed_value[0], placed_value[1], placed_value[2], placed_value[3], placed_value[4], placed_value[5],
           placed_value[6], placed_value[7], placed_at[0], placed_at[1], placed_at[2], placed_at[3], placed_at[4],
           placed_at[5], placed_at[6], placed_at[7], placed_control, placed_marker}),
  .word);

bind rx_front rx_front_load_rates u_load_rates (
  .clk, .reset, .counted_pair, .violations, .disparity_misses, .lock_loss_event, .hyperframe_event, .hunting,
  .wrap,
  .counters({code_violations, disparity_errors, lock_losses, hyperframes}),
  .last_block);

bind gray_fifo fifo_load_rates u_load_rates (
  .clk(write_clk), .reset(write_reset), .write_enable, .write_drop,
  .write_state({write_gray, write_index, written_count, dropped_count}));

// Wrap the locked testbench
module tb_load_rates;

  tb_davangere_map bench ();

endmodule
