// Clock gate cell model

// The enable is latched while the clock is low and opens the gate for the
// next high phase. The kit's ICG cells of every size and threshold voltage
// are mapped to this model for simulation.
`timescale 1ns/1ps
module clock_gate_cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enabled;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enabled <= ENA | SE;
    end else if (CLK !== 1'b1) begin
      enabled <= 1'bx;
    end
  end

  assign GCLK = CLK & enabled;
endmodule
