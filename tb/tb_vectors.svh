// Reference model vectors

  // Check the bench's coding functions against the model's vector files
  static task automatic check_vectors();
    logic [9:0] group;
    logic rd;
    logic rd_after;
    logic violation;
    logic disparity_error;
    logic [8:0] symbol;
    logic [79:0] symbols;
    logic [79:0] decoded;
    logic [64:0] block;
    logic [67:0] word;
    logic [8:0] expected_symbol;
    int faults;
    int rows;
    int cm;
    int slots;
    int next_cm;
    int entry;

    // Fill with a pattern no vector line can hold, so a short or missing file shows
    for (int i = 0; i < 268; i++) begin
      vector_line_code[i] = '1;
    end
    for (int i = 0; i < 2048; i++) begin
      vector_line_decode[i] = '1;
    end
    for (int i = 0; i < 64; i++) begin
      vector_blocks[i] = '1;
      vector_count_words[i] = '1;
      vector_cm_control[i] = '1;
      vector_cm_window[i] = '1;
    end
    for (int i = 0; i < 12; i++) begin
      vector_slot_patterns[i] = '1;
    end
    $readmemh("tb/vectors/line_code.hex", vector_line_code);
    $readmemh("tb/vectors/line_decode.hex", vector_line_decode);
    $readmemh("tb/vectors/blocks.hex", vector_blocks);
    $readmemh("tb/vectors/count_words.hex", vector_count_words);
    $readmemh("tb/vectors/slot_patterns.hex", vector_slot_patterns);
    $readmemh("tb/vectors/cm_control.hex", vector_cm_control);
    $readmemh("tb/vectors/cm_window.hex", vector_cm_window);

    // 8b/10b encoding from both disparities
    faults = 0;
    for (int i = 0; i < 268; i++) begin
      symbol = (i < 256) ? {1'b0, 8'(i)} : {1'b1, control_symbol(i - 256)};
      if (vector_line_code[i][30:22] != symbol) begin
        faults++;
      end
      group = encode_8b10b(symbol[8], symbol[7:0], 1'b0, rd_after);
      if (group != vector_line_code[i][21:12] || rd_after != vector_line_code[i][1]) begin
        faults++;
      end
      group = encode_8b10b(symbol[8], symbol[7:0], 1'b1, rd_after);
      if (group != vector_line_code[i][11:2] || rd_after != vector_line_code[i][0]) begin
        faults++;
      end
    end
    vector_report("line_code.hex", 268, faults);

    // 8b/10b decoding of every group from both disparities
    faults = 0;
    for (int i = 0; i < 2048; i++) begin
      rd = 1'(i / 1024);
      symbol = decode_8b10b(10'(i % 1024), rd, violation, disparity_error);
      if (vector_line_decode[i] != {violation, disparity_error, rd, 1'b0, violation ? 9'd0 : symbol}) begin
        faults++;
      end
    end
    vector_report("line_decode.hex", 2048, faults);

    // Transcoded blocks and FIFO words
    faults = 0;
    for (int i = 0; i < 64; i++) begin
      for (int s = 0; s < 8; s++) begin
        entry = 224 - 12 * s;
        symbols[10 * s +: 10] = {vector_blocks[i][entry + 9], vector_blocks[i][entry + 8 -: 9]};
      end
      block = transcode(symbols);
      if (block != vector_blocks[i][132:68]) begin
        faults++;
      end
      word = {1'b0, vector_blocks[i][136], block[64:33], 1'b0, block[32:0]};
      word[67] = ^word[66:34];
      word[33] = ^word[32:0];
      if (word != vector_blocks[i][67:0]) begin
        faults++;
      end
      if (!untranscode(block, decoded) || decoded != normal_symbols(symbols)) begin
        faults++;
      end
    end
    vector_report("blocks.hex", 64, faults);

    // Count words with their CRCs
    faults = 0;
    for (int i = 0; i < 64; i++) begin
      cm = int'(vector_count_words[i][141:128]);
      entry = int'(vector_count_words[i][113:104]);
      if (crc8_cm(14'(cm)) != vector_count_words[i][127:120] || crc5_residue(10'(entry)) != vector_count_words[i][100:96] ||
          count_word(cm, entry) != vector_count_words[i][95:0]) begin
        faults++;
      end
    end
    vector_report("count_words.hex", 64, faults);

    // Data and stuff slots by the modulo rule
    faults = 0;
    for (int i = 0; i < 12; i++) begin
      slots = int'(vector_slot_patterns[i][1311:1296]);
      cm = int'(vector_slot_patterns[i][1295:1280]);
      for (int j = 1; j <= 1280; j++) begin
        if (slot_is_data(j, cm, slots) != vector_slot_patterns[i][1280 - j]) begin
          faults++;
        end
      end
    end
    vector_report("slot_patterns.hex", 12, faults);

    // Cm law rows with fewer than four clean frames, where W is four times A(i-1)
    faults = 0;
    for (int i = 0; i < 64; i++) begin
      next_cm = cm_law(longint'(vector_cm_control[i][115:96]), 4 * longint'(vector_cm_control[i][95:76]),
                       int'(vector_cm_control[i][75:60]), int'(vector_cm_control[i][59:52]),
                       int'(vector_cm_control[i][51:36]), int'(vector_cm_control[i][35:20]), vector_cm_control[i][16]);
      if (next_cm != int'(vector_cm_control[i][15:0])) begin
        faults++;
        if (faults <= 3) begin
          fail($sformatf("cm_control.hex line %0d: bench law gives %0d, model %0d", i, next_cm, vector_cm_control[i][15:0]));
        end
      end
    end
    vector_report("cm_control.hex", 64, faults);

    // Cm law rows with four clean frames, where W is the sum of their arrivals
    faults = 0;
    for (int i = 0; i < 64; i++) begin
      next_cm = cm_law(longint'(vector_cm_window[i][115:96]), longint'(vector_cm_window[i][95:76]),
                       int'(vector_cm_window[i][75:60]), int'(vector_cm_window[i][59:52]),
                       int'(vector_cm_window[i][51:36]), int'(vector_cm_window[i][35:20]), vector_cm_window[i][16]);
      if (next_cm != int'(vector_cm_window[i][15:0])) begin
        faults++;
        if (faults <= 3) begin
          fail($sformatf("cm_window.hex line %0d: bench law gives %0d, model %0d", i, next_cm, vector_cm_window[i][15:0]));
        end
      end
    end
    vector_report("cm_window.hex", 64, faults);
  endtask

  static function automatic void vector_report(input string name, input int rows, input int faults);
    if (faults != 0) begin
      fail($sformatf("model vectors %s: %0d mismatches with the bench's own functions", name, faults));
    end else begin
      note($sformatf("model vectors %s: %0d rows agree with the bench", name, rows));
    end
  endfunction
