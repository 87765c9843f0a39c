// 65-to-96-bit gearbox

module gearbox
  import davangere_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  word_data,
  input  logic                  word_double,
  input  logic                  word_count,
  input  logic [36:0]           count_field,
  input  logic [BLOCK_BITS-1:0] block,
  output logic [WORD_BITS-1:0]  word);

  // Held bits and the first block, first bit in the top position
  localparam int HOLD_BITS = BLOCK_BITS + 64;

  logic [1:0]           data_stage;
  logic [1:0]           double_stage;
  logic [1:0]           count_stage;
  logic                 emit_single;
  logic                 emit_double;
  logic                 emit_count;
  logic [6:0]           fill;
  logic [HOLD_BITS-1:0] hold;
  logic [HOLD_BITS-1:0] first_placed;
  logic [30:0]          second_head;
  logic [BLOCK_BITS-1:0] second_rest;
  logic                 emit_last;
  logic                 pack_clock_enable;
  logic                 pack_clk;

  // Delay the word kind from the decision (edge 3) to edges 6 and 7, and
  // decode it a stage early so that the wide selects start at registers
  always_ff @(posedge clk) begin
    if (reset) begin
      data_stage <= 2'd0;
      double_stage <= 2'd0;
      count_stage <= 2'd0;
      emit_single <= 1'b0;
      emit_double <= 1'b0;
      emit_count <= 1'b0;
    end else begin
      data_stage <= {data_stage[0], word_data};
      double_stage <= {double_stage[0], word_double};
      count_stage <= {count_stage[0], word_count};
      emit_single <= data_stage[1] & !double_stage[1];
      emit_double <= double_stage[1];
      emit_count <= count_stage[1];
    end
  end

  // Place the first block behind the held bits
  assign first_placed = {block, 64'd0} >> fill;

  // Split the second block between the word and the next held bits
  assign second_head = block[64:34] >> fill;
  assign second_rest = block << (7'd31 - fill);

  // Clock the held bits and the word only around a data or count word. The
  // word loads zero in every other cycle, so the cycle after each word takes
  // the zero once and the register then holds it.
  always_ff @(posedge clk) begin
    if (reset) begin
      emit_last <= 1'b0;
    end else begin
      emit_last <= emit_single | emit_double | emit_count;
    end
  end

  assign pack_clock_enable = data_stage[1] | emit_single | emit_double | emit_count | emit_last;

  clock_gate u_pack_gate (
    .clk(clk),
    .enable(pack_clock_enable),
    .reset(reset),
    .test_enable(test_mode),
    .gated_clk(pack_clk));

  // Take the first block (edge 6), then form the word (edge 7)
  always_ff @(posedge pack_clk) begin
    if (reset) begin
      fill <= 7'd0;
      hold <= '0;
      word <= '0;
    end else begin
      if (data_stage[1]) begin
        hold <= hold | first_placed;
      end else if (emit_single) begin
        hold <= {hold[32:0], 96'd0};
        fill <= fill - 7'd31;
      end else if (emit_double) begin
        hold <= {second_rest, 64'd0};
        fill <= fill + 7'd34;
      end
      if (emit_single) begin
        word <= hold[HOLD_BITS-1:33];
      end else if (emit_double) begin
        word <= hold[HOLD_BITS-1:33] | {65'd0, second_head};
      end else if (emit_count) begin
        word <= {count_field, 59'd0};
      end else begin
        word <= '0;
      end
    end
  end

endmodule
