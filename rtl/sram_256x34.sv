// Lane buffer macro wrapper

module sram_256x34 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data);

  logic macro_clk;

  // Clock the macro only in its enabled cycles. The macro draws its clock
  // energy on every edge, and a disabled edge only makes the read data
  // unknown, which the lane never reads. The x8 gate drives the 25 fF clock
  // pin within the clock slew limit.
  ICGx8DC_ASAP7_75t_L u_clock_gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(macro_clk));

  fakeram7_256x34 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data));

endmodule
