// Stand-ins for the kit cells that the lane buffer instantiates, for the
// formal run: the clock gates pass the clock, and the macros' read data are
// free in every cycle. Neither reaches the registers that the property reads
// (sram_enable, sram_write and sram_read), so the proof does not rest on what
// the cells do.

module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK;
endmodule

module ICGx8DC_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK;
endmodule

module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in);
  (* anyseq *) logic [33:0] read_word;
  assign rd_out = read_word;
endmodule
