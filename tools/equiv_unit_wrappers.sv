// Wrappers for the unit equivalence jobs against release 1.1 (make
// equiv-release-units): each configuration receiver of the lane with the
// parameters that rtl/lane.sv gives it. The same text is read with release
// 1.1's and with release 1.2's receiver.

module config_receiver_rx
  import davangere_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic [15:0] data,
  output logic        acknowledge,
  output logic [15:0] configuration);

  config_receiver #(
    .WIDTH(16),
    .STAGES(2),
    .RESET_VALUE(16'(HF_LENGTH_DEFAULT))
  ) u_receiver (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request(request),
    .data(data),
    .acknowledge(acknowledge),
    .configuration(configuration));

endmodule

module config_receiver_otn
  import davangere_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic [35:0] data,
  output logic        acknowledge,
  output logic [35:0] configuration);

  config_receiver #(
    .WIDTH(36),
    .STAGES(3),
    .RESET_VALUE({8'(DEPTH_DEFAULT), 14'(SLOTS_DEFAULT), 14'(CM_NOMINAL_DEFAULT)})
  ) u_receiver (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request(request),
    .data(data),
    .acknowledge(acknowledge),
    .configuration(configuration));

endmodule
