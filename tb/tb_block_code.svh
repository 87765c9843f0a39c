// Transcoded block, count word and mapping rules


  // A symbol is {error, k, byte}; eight of them pack with s0 in bits 9:0
  static function automatic logic [9:0] normal_symbol(input logic [9:0] symbol);
    if (symbol[9] || (symbol[8] && control_code(symbol[7:0]) == 4'hD)) begin
      return 10'h200;
    end
    return symbol;
  endfunction

  static function automatic logic [64:0] transcode(input logic [79:0] symbols);
    logic [7:0] bytes [8];
    logic [9:0] s;
    int count;
    int last;
    logic any_control;
    any_control = 1'b0;
    for (int i = 0; i < 8; i++) begin
      s = symbols[10 * i +: 10];
      if (s[9] || s[8]) begin
        any_control = 1'b1;
      end
    end
    if (!any_control) begin
      return {1'b0, symbols[7:0], symbols[17:10], symbols[27:20], symbols[37:30],
              symbols[47:40], symbols[57:50], symbols[67:60], symbols[77:70]};
    end

    // Put control bytes first, then data bytes, both in time order
    count = 0;
    last = -1;
    for (int i = 0; i < 8; i++) begin
      s = symbols[10 * i +: 10];
      if (s[9] || s[8]) begin
        bytes[count] = {1'b1, 3'(i), s[9] ? 4'hD : control_code(s[7:0])};
        last = count;
        count++;
      end
    end
    bytes[last][7] = 1'b0;
    for (int i = 0; i < 8; i++) begin
      s = symbols[10 * i +: 10];
      if (!(s[9] || s[8])) begin
        bytes[count] = s[7:0];
        count++;
      end
    end
    return {1'b1, bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5], bytes[6], bytes[7]};
  endfunction

  // Decode a block to normal symbols; returns 0 for a malformed block
  static function automatic logic untranscode(input logic [64:0] block, output logic [79:0] symbols);
    logic [7:0] bytes [8];
    logic is_control [8];
    int index;
    int previous;
    logic more;
    logic [2:0] position;
    logic [3:0] code;
    symbols = '0;
    for (int i = 0; i < 8; i++) begin
      bytes[i] = block[63 - 8 * i -: 8];
      is_control[i] = 1'b0;
    end
    if (!block[64]) begin
      for (int i = 0; i < 8; i++) begin
        symbols[10 * i +: 10] = {2'b00, bytes[i]};
      end
      return 1'b1;
    end
    index = 0;
    previous = -1;
    more = 1'b1;
    while (more) begin
      if (index >= 8) begin
        return 1'b0;
      end
      more = bytes[index][7];
      position = bytes[index][6:4];
      code = bytes[index][3:0];
      if (int'(position) <= previous) begin
        return 1'b0;
      end
      if (code == 4'hC || code == 4'hE || code == 4'hF) begin
        return 1'b0;
      end
      previous = int'(position);
      is_control[position] = 1'b1;
      if (code == 4'hD) begin
        symbols[10 * position +: 10] = 10'h200;
      end else begin
        symbols[10 * position +: 10] = {2'b01, control_byte(code)};
      end
      index++;
    end
    for (int i = 0; i < 8; i++) begin
      if (!is_control[i]) begin
        if (index >= 8) begin
          return 1'b0;
        end
        symbols[10 * i +: 10] = {2'b00, bytes[index]};
        index++;
      end
    end
    return index == 8;
  endfunction

  static function automatic logic [79:0] normal_symbols(input logic [79:0] symbols);
    logic [79:0] result;
    for (int i = 0; i < 8; i++) begin
      result[10 * i +: 10] = normal_symbol(symbols[10 * i +: 10]);
    end
    return result;
  endfunction

  // CRC-8 x^8+x^3+x^2+1 over Cm, MSB first, initial 0
  static function automatic logic [7:0] crc8_cm(input logic [13:0] value);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 13; i >= 0; i--) begin
      feedback = crc[7] ^ value[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h0D;
      end
    end
    return crc;
  endfunction

  // CRC-5 x^5+x+1 over the residue count, MSB first, initial 0
  static function automatic logic [4:0] crc5_residue(input logic [9:0] value);
    logic [4:0] crc;
    logic feedback;
    crc = 5'h00;
    for (int i = 9; i >= 0; i--) begin
      feedback = crc[4] ^ value[i];
      crc = {crc[3:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 5'h03;
      end
    end
    return crc;
  endfunction

  static function automatic logic [95:0] count_word(input int cm, input int residue);
    logic [13:0] cm_field;
    logic [9:0] residue_field;
    cm_field = 14'(cm);
    residue_field = 10'(residue);
    return {cm_field, crc8_cm(cm_field), residue_field, crc5_residue(residue_field), 59'd0};
  endfunction

  // Slot j of P carries data when (j x Cm) mod (P - 1) < Cm
  static function automatic logic slot_is_data(input int j, input int cm, input int slots);
    longint product;
    if (slots < 2 || j < 1 || j > slots - 1) begin
      return 1'b0;
    end
    product = longint'(j) * longint'(cm);
    return (product % longint'(slots - 1)) < longint'(cm);
  endfunction

  static function automatic int clamp_int(input int value, input int low, input int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  static function automatic int floor_div(input longint a, input longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) begin
      q = q - 1;
    end
    return int'(q);
  endfunction

  // Target count from S(i), the arrivals W over four frames and Cm(i), before the step and P bounds
  static function automatic longint cm_target(input longint content, input longint window, input int cm_active,
                                              input int depth);
    longint x;
    longint target;
    x = 2 * content + window - 192 * longint'(cm_active) - 2 * longint'(65 * clamp_int(depth, 8, 240));
    target = longint'(floor_div(x + 96, 192));
    return target < 0 ? 0 : target;
  endfunction

  // Keep a count within 64 words of the nominal count and of the active Cm, then within P - 1. Where the two
  // ranges miss each other the step bound wins.
  static function automatic int cm_bounded(input longint target, input int cm_active, input int cm_nominal,
                                           input int slots);
    longint bounded;
    bounded = target;
    if (bounded < longint'(cm_nominal) - 64) begin
      bounded = longint'(cm_nominal) - 64;
    end else if (bounded > longint'(cm_nominal) + 64) begin
      bounded = longint'(cm_nominal) + 64;
    end
    bounded = clamp_int(int'(bounded), cm_active - 64, cm_active + 64);
    return clamp_int(int'(bounded), 0, slots > 1 ? slots - 1 : 0);
  endfunction

  // Next Cm from S(i), W, the active Cm and the depth
  static function automatic int cm_law(input longint content, input longint window, input int cm_active,
                                input int depth, input int cm_nominal, input int slots, input logic disturbed);
    longint target;
    if (disturbed) begin
      target = cm_nominal;
    end else begin
      target = cm_target(content, window, cm_active, depth);
    end
    return cm_bounded(target, cm_active, cm_nominal, slots);
  endfunction

  // The count that a pulse applies after a frame with a full FIFO, the highest that the bounds allow
  static function automatic int cm_drain(input int cm_active, input int cm_nominal, input int slots);
    return cm_bounded(longint'(cm_nominal) + 64, cm_active, cm_nominal, slots);
  endfunction

  // The count that a pulse applies when it ends a disturbed frame: the nominal count within P - 1
  static function automatic int cm_disturbed(input int cm_nominal, input int slots);
    return clamp_int(cm_nominal, 0, slots > 1 ? slots - 1 : 0);
  endfunction

  // Words by which a frame's Cm within P - 1 lies above the nominal count, negative below it, held within -255..255
  static function automatic int refill_excess(input int cm, input int cm_nominal, input int slots);
    return clamp_int(clamp_int(cm, 0, slots > 1 ? slots - 1 : 0) - cm_nominal, -255, 255);
  endfunction

  // Content at which REFILL ends in a frame: the depth moved by E + ceil(E / 2) blocks for the frame's excess
  // words E, within 8..244
  static function automatic int refill_level(input int cm, input int cm_nominal, input int slots, input int depth);
    int excess;
    excess = refill_excess(cm, cm_nominal, slots);
    return clamp_int(clamp_int(depth, 8, 240) + excess + floor_div(excess + 1, 2), 8, 244);
  endfunction
