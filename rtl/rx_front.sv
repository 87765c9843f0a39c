// Receive front: comma alignment, 8b/10b decode, hyperframe lock

module rx_front (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [19:0] rx_data,
  input  logic        rx_los,
  input  logic [15:0] hf_length,
  output logic        symbol_valid,
  output logic [8:0]  symbol0,
  output logic [8:0]  symbol1,
  output logic        error0,
  output logic        error1,
  output logic        block_start,
  output logic        block_deliver,
  output logic        hyperframe_start,
  output logic [1:0]  lock_state,
  output logic        los,
  output logic [4:0]  offset,
  output logic [15:0] code_violations,
  output logic [15:0] disparity_errors,
  output logic [7:0]  lock_losses,
  output logic        lock_loss,
  output logic [7:0]  hyperframes);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] LOCK = 2'd2;

  // K28.5 with bit 0 = a, for RD- and RD+
  localparam logic [9:0] COMMA_MINUS = 10'b0101111100;
  localparam logic [9:0] COMMA_PLUS = 10'b1010000011;

  // 5b/6b sub-block: data value and the columns that hold the code
  typedef struct packed {
    logic [4:0] x;
    logic       minus;
    logic       plus;
    logic       k28;
  } six_code_t;

  // 3b/4b sub-block: data value, columns, primary or alternate 7
  typedef struct packed {
    logic [2:0] y;
    logic       minus;
    logic       plus;
    logic       primary7;
    logic       alternate7;
  } four_code_t;

  // Group decode independent of the running disparity
  typedef struct packed {
    logic [8:0] symbol;
    logic       valid_minus;
    logic       valid_plus;
    logic       keep;
    logic       forced;
  } group_code_t;

  // Look up abcdei, a in bit 5
  function automatic six_code_t decode_six(input logic [5:0] six);
    six_code_t code;
    code = '0;
    case (six)
      6'b100111: code = '{x: 5'd0, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b011000: code = '{x: 5'd0, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b011101: code = '{x: 5'd1, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b100010: code = '{x: 5'd1, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b101101: code = '{x: 5'd2, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b010010: code = '{x: 5'd2, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b110001: code = '{x: 5'd3, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b110101: code = '{x: 5'd4, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b001010: code = '{x: 5'd4, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b101001: code = '{x: 5'd5, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b011001: code = '{x: 5'd6, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b111000: code = '{x: 5'd7, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b000111: code = '{x: 5'd7, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b111001: code = '{x: 5'd8, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b000110: code = '{x: 5'd8, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b100101: code = '{x: 5'd9, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b010101: code = '{x: 5'd10, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b110100: code = '{x: 5'd11, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b001101: code = '{x: 5'd12, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b101100: code = '{x: 5'd13, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b011100: code = '{x: 5'd14, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b010111: code = '{x: 5'd15, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b101000: code = '{x: 5'd15, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b011011: code = '{x: 5'd16, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b100100: code = '{x: 5'd16, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b100011: code = '{x: 5'd17, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b010011: code = '{x: 5'd18, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b110010: code = '{x: 5'd19, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b001011: code = '{x: 5'd20, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b101010: code = '{x: 5'd21, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b011010: code = '{x: 5'd22, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b111010: code = '{x: 5'd23, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b000101: code = '{x: 5'd23, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b110011: code = '{x: 5'd24, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b001100: code = '{x: 5'd24, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b100110: code = '{x: 5'd25, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b010110: code = '{x: 5'd26, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b110110: code = '{x: 5'd27, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b001001: code = '{x: 5'd27, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b001110: code = '{x: 5'd28, minus: 1'b1, plus: 1'b1, k28: 1'b0};
      6'b101110: code = '{x: 5'd29, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b010001: code = '{x: 5'd29, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b011110: code = '{x: 5'd30, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b100001: code = '{x: 5'd30, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b101011: code = '{x: 5'd31, minus: 1'b1, plus: 1'b0, k28: 1'b0};
      6'b010100: code = '{x: 5'd31, minus: 1'b0, plus: 1'b1, k28: 1'b0};
      6'b001111: code = '{x: 5'd28, minus: 1'b1, plus: 1'b0, k28: 1'b1};
      6'b110000: code = '{x: 5'd28, minus: 1'b0, plus: 1'b1, k28: 1'b1};
      default: code = '0;
    endcase
    return code;
  endfunction

  // Look up fghj, f in bit 3
  function automatic four_code_t decode_four(input logic [3:0] four);
    four_code_t code;
    code = '0;
    case (four)
      4'b1011: code = '{y: 3'd0, minus: 1'b1, plus: 1'b0, primary7: 1'b0, alternate7: 1'b0};
      4'b0100: code = '{y: 3'd0, minus: 1'b0, plus: 1'b1, primary7: 1'b0, alternate7: 1'b0};
      4'b1001: code = '{y: 3'd1, minus: 1'b1, plus: 1'b1, primary7: 1'b0, alternate7: 1'b0};
      4'b0101: code = '{y: 3'd2, minus: 1'b1, plus: 1'b1, primary7: 1'b0, alternate7: 1'b0};
      4'b1100: code = '{y: 3'd3, minus: 1'b1, plus: 1'b0, primary7: 1'b0, alternate7: 1'b0};
      4'b0011: code = '{y: 3'd3, minus: 1'b0, plus: 1'b1, primary7: 1'b0, alternate7: 1'b0};
      4'b1101: code = '{y: 3'd4, minus: 1'b1, plus: 1'b0, primary7: 1'b0, alternate7: 1'b0};
      4'b0010: code = '{y: 3'd4, minus: 1'b0, plus: 1'b1, primary7: 1'b0, alternate7: 1'b0};
      4'b1010: code = '{y: 3'd5, minus: 1'b1, plus: 1'b1, primary7: 1'b0, alternate7: 1'b0};
      4'b0110: code = '{y: 3'd6, minus: 1'b1, plus: 1'b1, primary7: 1'b0, alternate7: 1'b0};
      4'b1110: code = '{y: 3'd7, minus: 1'b1, plus: 1'b0, primary7: 1'b1, alternate7: 1'b0};
      4'b0001: code = '{y: 3'd7, minus: 1'b0, plus: 1'b1, primary7: 1'b1, alternate7: 1'b0};
      4'b0111: code = '{y: 3'd7, minus: 1'b1, plus: 1'b0, primary7: 1'b0, alternate7: 1'b1};
      4'b1000: code = '{y: 3'd7, minus: 1'b0, plus: 1'b1, primary7: 1'b0, alternate7: 1'b1};
      default: code = '0;
    endcase
    return code;
  endfunction

  // Check one starting disparity (1 = RD+) against the sub-block rules
  function automatic logic valid_from(input six_code_t six, input logic four_minus,
                                      input logic four_plus, input logic primary7,
                                      input logic alternate7, input logic six_balanced,
                                      input logic start);
    logic inner;
    logic alternate_needed;
    logic k_seven;
    logic rule_ok;
    inner = start ^ ~six_balanced;
    alternate_needed = inner ? (six.x == 5'd11 || six.x == 5'd13 || six.x == 5'd14)
                             : (six.x == 5'd17 || six.x == 5'd18 || six.x == 5'd20);
    k_seven = six.x == 5'd23 || six.x == 5'd27 || six.x == 5'd29 || six.x == 5'd30;
    if (six.k28) begin
      rule_ok = ~primary7;
    end else if (primary7) begin
      rule_ok = ~alternate_needed;
    end else if (alternate7) begin
      rule_ok = alternate_needed | k_seven;
    end else begin
      rule_ok = 1'b1;
    end
    return (start ? six.plus : six.minus) & (inner ? four_plus : four_minus) & rule_ok;
  endfunction

  // Decode one group, a in bit 0
  function automatic group_code_t decode_group(input logic [9:0] group);
    group_code_t result;
    logic [5:0] six_bits;
    logic [3:0] four_bits;
    six_code_t six;
    four_code_t four;
    logic [2:0] six_ones;
    logic [2:0] four_ones;
    logic [3:0] ones;
    logic six_balanced;
    logic six_keep;
    logic six_level;
    logic four_keep;
    logic four_level;
    logic k_seven;
    logic [2:0] y;
    six_bits = {group[0], group[1], group[2], group[3], group[4], group[5]};
    four_bits = {group[6], group[7], group[8], group[9]};
    six = decode_six(six_bits);
    four = decode_four(four_bits);
    six_ones = 3'(group[0]) + 3'(group[1]) + 3'(group[2]) + 3'(group[3]) + 3'(group[4]) + 3'(group[5]);
    four_ones = 3'(group[6]) + 3'(group[7]) + 3'(group[8]) + 3'(group[9]);
    ones = 4'(six_ones) + 4'(four_ones);
    six_balanced = six_ones == 3'd3;

    // Map a K28 group of RD+ with a balanced fghj to the inverted y
    y = four.y;
    if (six.k28 && six.plus && four.minus && four.plus) begin
      y = ~four.y;
    end
    k_seven = six.x == 5'd23 || six.x == 5'd27 || six.x == 5'd29 || six.x == 5'd30;
    result.symbol = {six.k28 | (four.alternate7 & k_seven), y, six.x};
    result.valid_minus = valid_from(six, four.minus, four.plus, four.primary7, four.alternate7,
                                    six_balanced, 1'b0);
    result.valid_plus = valid_from(six, four.minus, four.plus, four.primary7, four.alternate7,
                                   six_balanced, 1'b1);

    // Apply the sub-block disparity rule, or the group disparity for a code violation
    six_keep = six_balanced & (six_bits != 6'b000111) & (six_bits != 6'b111000);
    six_level = (six_ones > 3'd3) | (six_bits == 6'b000111);
    four_keep = (four_ones == 3'd2) & (four_bits != 4'b0011) & (four_bits != 4'b1100);
    four_level = (four_ones > 3'd2) | (four_bits == 4'b0011);
    if (!result.valid_minus && !result.valid_plus) begin
      result.keep = ones == 4'd5;
      result.forced = ones > 4'd5;
    end else if (!four_keep) begin
      result.keep = 1'b0;
      result.forced = four_level;
    end else begin
      result.keep = six_keep;
      result.forced = six_level;
    end
    return result;
  endfunction

  // Input registers and the previous two words
  logic [19:0] data_in;
  logic [19:0] data_previous;
  logic [19:0] data_older;
  logic        los_in;

  always_ff @(posedge clk) begin
    data_in <= rx_data;
    data_previous <= data_in;
    data_older <= data_previous;
    los_in <= rx_los;
  end

  // Search the window for K28.5 at every offset
  logic [38:0] search_window;
  logic [31:0] comma_minus;
  logic [31:0] comma_plus;
  logic        comma_found;
  logic [4:0]  comma_first;

  assign search_window = {data_in[18:0], data_previous};

  always_comb begin
    comma_found = 1'b0;
    comma_first = 5'd0;
    comma_minus = '0;
    comma_plus = '0;
    for (int o = 19; o >= 0; o--) begin
      comma_minus[o] = search_window[o +: 10] == COMMA_MINUS;
      comma_plus[o] = search_window[o +: 10] == COMMA_PLUS;
      if (comma_minus[o] || comma_plus[o]) begin
        comma_found = 1'b1;
        comma_first = 5'(o);
      end
    end
  end

  // Register the search, with the comma at the held offset for the lock check
  logic       found_search;
  logic [4:0] first_search;
  logic       held_minus_search;
  logic       held_plus_search;
  logic       los_search;

  always_ff @(posedge clk) begin
    found_search <= comma_found;
    first_search <= comma_first;
    held_minus_search <= comma_minus[offset];
    held_plus_search <= comma_plus[offset];
    los_search <= los_in;
  end

  // Track the running disparity of the word in the decode stage
  logic [19:0] aligned;
  group_code_t first_code;
  group_code_t second_code;
  logic        disparity;
  logic        disparity_middle;
  logic        disparity_next;

  assign first_code = decode_group(aligned[9:0]);
  assign second_code = decode_group(aligned[19:10]);
  assign disparity_middle = first_code.keep ? disparity : first_code.forced;
  assign disparity_next = second_code.keep ? disparity_middle : second_code.forced;

  // Lock state machine, one aligned word per cycle
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [1:0]  misses;
  logic [15:0] word_count;
  logic [13:0] last_block;
  logic [13:0] length_blocks;
  logic        hunting;
  logic        take;
  logic [4:0]  shift;
  logic        check;
  logic        word_zero;
  logic        block_first;
  logic        wrap;
  logic        deliver;

  assign hunting = state == HUNT;
  assign take = hunting & ~los_search & found_search;
  assign shift = take ? first_search : offset;
  // The word-0 check needs the disparity after the previous word, which the decode stage
  // of that word gives in this same cycle.
  assign check = disparity_next ? held_plus_search : held_minus_search;
  assign word_zero = word_count == 16'd0;
  assign block_first = (take | ~hunting) & (word_count[1:0] == 2'd0);
  assign wrap = word_count == {last_block, 2'b11};
  assign length_blocks = (hf_length[15:4] == 12'd0) ? 14'd4 : hf_length[15:2];

  always_comb begin
    state_next = state;
    if (los_search) begin
      state_next = HUNT;
    end else if (hunting) begin
      state_next = take ? VERIFY : HUNT;
    end else if (word_zero && state == VERIFY) begin
      state_next = check ? LOCK : HUNT;
    end else if (word_zero && !check && misses == 2'd2) begin
      state_next = HUNT;
    end
  end

  assign deliver = block_first & (state_next == LOCK);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HUNT;
      misses <= 2'd0;
      word_count <= 16'd0;
      offset <= 5'd0;
    end else begin
      state <= state_next;
      if (state_next != LOCK) begin
        misses <= 2'd0;
      end else if (state == LOCK && word_zero) begin
        misses <= check ? 2'd0 : misses + 2'd1;
      end
      if (state_next == HUNT || wrap) begin
        word_count <= 16'd0;
      end else begin
        word_count <= word_count + 16'd1;
      end
      offset <= shift;
    end
  end

  // Take a new hyperframe length at the wrap, or at once while hunting
  always_ff @(posedge clk) begin
    if (hunting || wrap) begin
      last_block <= length_blocks - 14'd1;
    end
  end

  // Align the word and carry its block flags
  logic [50:0] align_window;
  logic first_word;
  logic deliver_word;
  logic hyperframe_word;
  logic counted_word;
  logic lock_loss_event;
  logic hyperframe_event;

  // Pad the window so that every offset code selects defined bits
  assign align_window = {12'd0, data_previous[18:0], data_older};

  always_ff @(posedge clk) begin
    aligned <= align_window[{1'b0, shift} +: 20];
  end

  // Hold the disparity negative at the first edge out of reset too. That edge
  // decodes the word that the aligner took in reset, and the comma of the
  // first search is the next word.
  logic reset_last;

  always_ff @(posedge clk) begin
    reset_last <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset || reset_last) begin
      disparity <= 1'b0;
    end else begin
      disparity <= disparity_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_word <= 1'b0;
      deliver_word <= 1'b0;
      hyperframe_word <= 1'b0;
      counted_word <= 1'b0;
      lock_loss_event <= 1'b0;
      hyperframe_event <= 1'b0;
    end else begin
      first_word <= block_first;
      deliver_word <= deliver;
      hyperframe_word <= block_first & word_zero;
      counted_word <= take | (~hunting & ~los_search);
      lock_loss_event <= (state == LOCK) & (state_next == HUNT);
      hyperframe_event <= deliver & word_zero;
    end
  end

  // Classify both groups against the running disparity
  logic first_violation;
  logic second_violation;
  logic first_disparity_error;
  logic second_disparity_error;

  assign first_violation = ~first_code.valid_minus & ~first_code.valid_plus;
  assign second_violation = ~second_code.valid_minus & ~second_code.valid_plus;
  assign first_disparity_error = ~first_violation &
                                 ~(disparity ? first_code.valid_plus : first_code.valid_minus);
  assign second_disparity_error = ~second_violation &
                                  ~(disparity_middle ? second_code.valid_plus : second_code.valid_minus);

  // Register the decoded pair
  logic [1:0] violations;
  logic [1:0] disparity_misses;
  logic       counted_pair;
  logic [2:0] fill;

  always_ff @(posedge clk) begin
    symbol0 <= first_code.symbol;
    symbol1 <= second_code.symbol;
    error0 <= first_violation | first_disparity_error;
    error1 <= second_violation | second_disparity_error;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 3'd0;
      block_start <= 1'b0;
      block_deliver <= 1'b0;
      hyperframe_start <= 1'b0;
      violations <= 2'd0;
      disparity_misses <= 2'd0;
      counted_pair <= 1'b0;
    end else begin
      fill <= {fill[1:0], 1'b1};
      block_start <= first_word;
      block_deliver <= deliver_word;
      hyperframe_start <= hyperframe_word;
      violations <= {second_violation, first_violation};
      disparity_misses <= {second_disparity_error, first_disparity_error};
      counted_pair <= counted_word;
    end
  end

  assign symbol_valid = fill[2];

  // Count errors on aligned words and lock events
  always_ff @(posedge clk) begin
    if (reset) begin
      code_violations <= 16'd0;
      disparity_errors <= 16'd0;
      lock_losses <= 8'd0;
      hyperframes <= 8'd0;
    end else begin
      if (counted_pair) begin
        code_violations <= code_violations + 16'(violations[0]) + 16'(violations[1]);
        disparity_errors <= disparity_errors + 16'(disparity_misses[0]) + 16'(disparity_misses[1]);
      end
      if (lock_loss_event) begin
        lock_losses <= lock_losses + 8'd1;
      end
      if (hyperframe_event) begin
        hyperframes <= hyperframes + 8'd1;
      end
    end
  end

  assign lock_state = state;
  assign lock_loss = lock_loss_event;
  assign los = los_search;

endmodule
