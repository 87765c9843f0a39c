// Integrated clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk);

  logic cell_enable;

  // Open the gate during reset, so that registers behind it take their reset
  assign cell_enable = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(cell_enable),
    .SE(test_enable),
    .GCLK(gated_clk));

endmodule
