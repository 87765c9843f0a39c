// Configuration handshake, domain end

module config_receiver #(
  parameter int WIDTH = 16,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             request,
  input  logic [WIDTH-1:0] data,
  output logic             acknowledge,
  output logic [WIDTH-1:0] configuration);

  logic request_sync;
  logic seen;
  logic config_clock_enable;
  logic config_clk;

  // Bring the request toggle into the domain
  synchronizer #(.STAGES(STAGES), .WIDTH(1)) u_sync_request (
    .clk(clk),
    .d(request),
    .q(request_sync));

  // Gate the handshake end while no transfer is under way
  assign config_clock_enable = (request_sync ^ seen) | (seen ^ acknowledge);

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_clock_enable),
    .reset(reset),
    .test_enable(test_mode),
    .gated_clk(config_clk));

  // Capture the held bundle when the toggle changes, acknowledge a cycle later
  always_ff @(posedge config_clk) begin
    if (reset) begin
      seen <= 1'b0;
      acknowledge <= 1'b0;
      configuration <= RESET_VALUE;
    end else begin
      seen <= request_sync;
      acknowledge <= seen;
      if (request_sync != seen) begin
        configuration <= data;
      end
    end
  end

endmodule
