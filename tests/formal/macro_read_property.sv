// Property of the lane buffer that the SRAM clock gates rest on
// (Davangere-MAP specification, section Macro gates): the cycle in which the
// block register may take the macros' read data follows an edge at which the
// macros were enabled for a read. A gated macro misses only the edges with
// ce_in low, after which release 1.1's macro model leaves rd_out unknown and
// release 1.2's keeps the last word read, so no register can tell them apart.

module macro_read_property (
  input logic clk,
  input logic reset,
  input logic sram_enable,
  input logic sram_write,
  input logic sram_read);

  logic started = 1'b0;
  logic enable_before;
  logic write_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    enable_before <= sram_enable;
    write_before <= sram_write;
  end

  // The run starts in reset, as the block does
  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  always_comb begin
    if (started && sram_read) begin
      assert (enable_before && !write_before);
    end
  end

endmodule

bind lane_buffer macro_read_property u_macro_read_property (
  .clk(clk),
  .reset(reset),
  .sram_enable(sram_enable),
  .sram_write(sram_write),
  .sram_read(sram_read));
