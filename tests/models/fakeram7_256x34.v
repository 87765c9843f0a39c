// Lane buffer macro model

// The kit's model ORs a written word into the old one. This one replaces it,
// reads the old word on a write, and makes the output unknown where the
// kit's does: on a cycle without enable, and everywhere after an unknown
// write or address.
`timescale 1ns/1ps
module fakeram7_256x34 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [33:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [33:0] wd_in;
  input clk;
  input ce_in;

  reg [33:0] mem [0:255];
  integer index;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 34'bx;
    end

    // Lose every word after a write that may have gone anywhere
    if (ce_in !== 1'b0 && we_in !== 1'b0 && (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx)) begin
      for (index = 0; index < 256; index = index + 1) begin
        mem[index] <= 34'bx;
      end
    end
  end
endmodule
