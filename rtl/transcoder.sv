// 64B/65B transcoder

module transcoder
  import davangere_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        symbol_valid,
  input  logic        block_start,
  input  logic        block_deliver,
  input  logic        hyperframe_start,
  input  logic [8:0]  symbol0,
  input  logic [8:0]  symbol1,
  input  logic        error0,
  input  logic        error1,
  output logic        word_valid,
  output logic [67:0] word);

  // Map a K character to its 4-bit code
  function automatic logic [3:0] control_code(input logic [8:0] symbol, input logic error);
    logic [3:0] code;
    code = CODE_ERROR;
    if (!error && symbol[8]) begin
      if (symbol[4:0] == 5'd28) begin
        code = {1'b0, symbol[7:5]};
      end else if (symbol[7:0] == 8'hF7) begin
        code = CODE_K23_7;
      end else if (symbol[7:0] == 8'hFB) begin
        code = CODE_K27_7;
      end else if (symbol[7:0] == 8'hFD) begin
        code = CODE_K29_7;
      end else if (symbol[7:0] == 8'hFE) begin
        code = CODE_K30_7;
      end
    end
    return code;
  endfunction

  // Collect four pairs of a delivered block
  logic [8:0] symbols [8];
  logic [7:0] errors;
  logic [1:0] pair;
  logic       collecting;
  logic       marker;
  logic       complete;
  logic       start;
  logic       more;
  logic [1:0] slot;

  assign start = symbol_valid & block_start & block_deliver;
  assign more = symbol_valid & collecting & ~start;
  assign slot = start ? 2'd0 : pair;

  always_ff @(posedge clk) begin
    if (start || more) begin
      symbols[{slot, 1'b0}] <= symbol0;
      symbols[{slot, 1'b1}] <= symbol1;
      errors[{slot, 1'b0}] <= error0;
      errors[{slot, 1'b1}] <= error1;
    end
    if (start) begin
      marker <= hyperframe_start;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair <= 2'd0;
      collecting <= 1'b0;
      complete <= 1'b0;
    end else begin
      complete <= more & (pair == 2'd3);
      if (start) begin
        pair <= 2'd1;
        collecting <= 1'b1;
      end else if (more) begin
        pair <= pair + 2'd1;
        collecting <= pair != 2'd3;
      end
    end
  end

  // Place control bytes first and data bytes after them, each in time order
  logic [7:0] controls;
  logic [7:0] value [8];
  logic [2:0] place [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      controls[i] = symbols[i][8] | errors[i];
    end
    for (int i = 0; i < 8; i++) begin
      logic [2:0] earlier;
      logic [2:0] later;
      earlier = 3'd0;
      later = 3'd0;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          earlier = earlier + 3'(controls[j]);
        end
        if (j > i) begin
          later = later + 3'(controls[j]);
        end
      end
      if (controls[i]) begin
        value[i] = {later != 3'd0, 3'(i), control_code(symbols[i], errors[i])};
        place[i] = earlier;
      end else begin
        value[i] = symbols[i][7:0];
        place[i] = 3'(i) + later;
      end
    end
  end

  // Register the bytes with their places
  logic [7:0] placed_value [8];
  logic [7:0][2:0] placed_at;
  logic       placed_control;
  logic       placed_marker;
  logic       placed_valid;

  always_ff @(posedge clk) begin
    placed_value <= value;
    for (int i = 0; i < 8; i++) begin
      placed_at[i] <= place[i];
    end
    placed_control <= controls != 8'd0;
    placed_marker <= marker;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      placed_valid <= 1'b0;
    end else begin
      placed_valid <= complete;
    end
  end

  // Gather the block, first byte in bits 63:56
  logic [64:0] block;

  always_comb begin
    block = {placed_control, 64'd0};
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 8; i++) begin
        if (placed_at[i] == 3'(p)) begin
          block[63 - 8 * p -: 8] = block[63 - 8 * p -: 8] | placed_value[i];
        end
      end
    end
  end

  // Add even parity over each 34-bit half
  always_ff @(posedge clk) begin
    word <= {^{placed_marker, block[64:33]}, placed_marker, block[64:33], ^block[32:0], block[32:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= placed_valid;
    end
  end

endmodule
