// 8b/10b reference code

  // Code tables are written abcdei and fghj with a and f as the leftmost bit.
  static function automatic logic [5:0] code6_negative(input logic [4:0] x);
    case (x)
      5'd0: return 6'b100111;
      5'd1: return 6'b011101;
      5'd2: return 6'b101101;
      5'd3: return 6'b110001;
      5'd4: return 6'b110101;
      5'd5: return 6'b101001;
      5'd6: return 6'b011001;
      5'd7: return 6'b111000;
      5'd8: return 6'b111001;
      5'd9: return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  static function automatic int ones_count(input logic [9:0] value, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // Return the RD+ form: the complement of an unbalanced RD- code, and D.07 flipped
  static function automatic logic [5:0] code6_positive(input logic [4:0] x);
    logic [5:0] negative;
    negative = code6_negative(x);
    if (ones_count({4'b0, negative}, 6) != 3 || x == 5'd7) begin
      return ~negative;
    end
    return negative;
  endfunction

  // Map a symbol to its control code, 0xD for anything outside the table
  static function automatic logic [3:0] control_code(input logic [7:0] value);
    case (value)
      8'h1C: return 4'h0;
      8'h3C: return 4'h1;
      8'h5C: return 4'h2;
      8'h7C: return 4'h3;
      8'h9C: return 4'h4;
      8'hBC: return 4'h5;
      8'hDC: return 4'h6;
      8'hFC: return 4'h7;
      8'hF7: return 4'h8;
      8'hFB: return 4'h9;
      8'hFD: return 4'hA;
      8'hFE: return 4'hB;
      default: return 4'hD;
    endcase
  endfunction

  static function automatic logic [7:0] control_byte(input logic [3:0] code);
    case (code)
      4'h0: return 8'h1C;
      4'h1: return 8'h3C;
      4'h2: return 8'h5C;
      4'h3: return 8'h7C;
      4'h4: return 8'h9C;
      4'h5: return 8'hBC;
      4'h6: return 8'hDC;
      4'h7: return 8'hFC;
      4'h8: return 8'hF7;
      4'h9: return 8'hFB;
      4'hA: return 8'hFD;
      4'hB: return 8'hFE;
      default: return 8'h00;
    endcase
  endfunction

  static function automatic logic [7:0] control_symbol(input int index);
    return control_byte(4'(index));
  endfunction

  // Encode one symbol; rd is 0 for RD- and 1 for RD+. Returns group bit 0 = a.
  static function automatic logic [9:0] encode_8b10b(input logic k, input logic [7:0] value, input logic rd_in,
                                              output logic rd_out);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic rd_mid;
    logic alternate;
    logic [9:0] group;
    x = value[4:0];
    y = value[7:5];

    // Pick the 6b sub-block
    if (k && x == 5'd28) begin
      six = rd_in ? 6'b110000 : 6'b001111;
    end else begin
      six = rd_in ? code6_positive(x) : code6_negative(x);
    end
    rd_mid = (ones_count({4'b0, six}, 6) != 3) ? ~rd_in : rd_in;

    // Pick the 4b sub-block
    if (k && x == 5'd28) begin
      case (y)
        3'd0: four = rd_mid ? 4'b0100 : 4'b1011;
        3'd1: four = rd_mid ? 4'b1001 : 4'b0110;
        3'd2: four = rd_mid ? 4'b0101 : 4'b1010;
        3'd3: four = rd_mid ? 4'b0011 : 4'b1100;
        3'd4: four = rd_mid ? 4'b0010 : 4'b1101;
        3'd5: four = rd_mid ? 4'b1010 : 4'b0101;
        3'd6: four = rd_mid ? 4'b0110 : 4'b1001;
        default: four = rd_mid ? 4'b1000 : 4'b0111;
      endcase
    end else if (k) begin
      four = rd_mid ? 4'b1000 : 4'b0111;
    end else begin
      case (y)
        3'd0: four = rd_mid ? 4'b0100 : 4'b1011;
        3'd1: four = 4'b1001;
        3'd2: four = 4'b0101;
        3'd3: four = rd_mid ? 4'b0011 : 4'b1100;
        3'd4: four = rd_mid ? 4'b0010 : 4'b1101;
        3'd5: four = 4'b1010;
        3'd6: four = 4'b0110;
        default: begin
          alternate = (!rd_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                      (rd_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14));
          if (alternate) begin
            four = rd_mid ? 4'b1000 : 4'b0111;
          end else begin
            four = rd_mid ? 4'b0001 : 4'b1110;
          end
        end
      endcase
    end
    rd_out = (ones_count({6'b0, four}, 4) != 2) ? ~rd_mid : rd_mid;

    // Reverse into line order, a first
    for (int i = 0; i < 6; i++) begin
      group[i] = six[5 - i];
    end
    for (int i = 0; i < 4; i++) begin
      group[6 + i] = four[3 - i];
    end
    return group;
  endfunction

  // Decode tables per running disparity, built once from the encoder

  static function automatic int group_disparity(input logic [9:0] group);
    return 2 * ones_count(group, 10) - 10;
  endfunction

  static task automatic build_decode_tables(output int faults);
    logic [9:0] group;
    logic rd_out;
    logic [8:0] symbol;
    int entries [2];
    faults = 0;
    for (int rd = 0; rd < 2; rd++) begin
      entries[rd] = 0;
      for (int g = 0; g < 1024; g++) begin
        decode_valid[rd][g] = 1'b0;
        decode_symbol[rd][g] = 9'd0;
        decode_end_rd[rd][g] = 1'b0;
      end
    end
    for (int rd = 0; rd < 2; rd++) begin
      for (int s = 0; s < 268; s++) begin
        if (s < 256) begin
          symbol = {1'b0, 8'(s)};
        end else begin
          symbol = {1'b1, control_symbol(s - 256)};
        end
        group = encode_8b10b(symbol[8], symbol[7:0], 1'(rd), rd_out);

        // Check the running disparity rule of every code
        if (rd == 0 && !(group_disparity(group) == 0 || group_disparity(group) == 2)) begin
          faults++;
        end
        if (rd == 1 && !(group_disparity(group) == 0 || group_disparity(group) == -2)) begin
          faults++;
        end
        if ((group_disparity(group) != 0) == (rd_out == 1'(rd))) begin
          faults++;
        end
        if (decode_valid[rd][group]) begin
          faults++;
        end
        decode_valid[rd][group] = 1'b1;
        decode_symbol[rd][group] = symbol;
        decode_end_rd[rd][group] = rd_out;
        entries[rd]++;
      end
    end

    // A group in both tables must mean the same symbol
    for (int g = 0; g < 1024; g++) begin
      if (decode_valid[0][g] && decode_valid[1][g] && decode_symbol[0][g] != decode_symbol[1][g]) begin
        faults++;
      end
    end
    if (entries[0] != 268 || entries[1] != 268) begin
      faults++;
    end
  endtask

  // Decode one group by the specification's rules; rd is updated
  static function automatic logic [8:0] decode_8b10b(input logic [9:0] group, inout logic rd,
                                              output logic violation, output logic disparity_error);
    logic [8:0] symbol;
    violation = 1'b0;
    disparity_error = 1'b0;
    symbol = 9'd0;
    if (decode_valid[rd][group]) begin
      symbol = decode_symbol[rd][group];
      rd = decode_end_rd[rd][group];
    end else if (decode_valid[!rd][group]) begin
      symbol = decode_symbol[!rd][group];
      rd = decode_end_rd[!rd][group];
      disparity_error = 1'b1;
    end else begin
      violation = 1'b1;
      if (group_disparity(group) > 0) begin
        rd = 1'b1;
      end else if (group_disparity(group) < 0) begin
        rd = 1'b0;
      end
    end
    return symbol;
  endfunction
