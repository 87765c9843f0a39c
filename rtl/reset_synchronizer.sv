// Reset synchronizer

module reset_synchronizer #(parameter int STAGES = 2) (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset);

  logic released;

  // The pin goes straight to the first stage, so that the crossing bound
  // covers a single wire from the pin.
  synchronizer #(.STAGES(STAGES), .WIDTH(1)) u_sync_reset (
    .clk(clk),
    .d(reset_n_pin),
    .q(released));

  // Hold reset released in test mode
  assign reset = ~(released | test_mode);

endmodule
