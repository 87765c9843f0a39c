// Status handshake, domain end

module status_responder #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_WIDTH = 2,
  parameter int STAGES = 2
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     request,
  input  logic [ADDRESS_WIDTH-1:0] address,
  output logic                     acknowledge,
  output logic [WIDTH-1:0]         reply,
  output logic [ADDRESS_WIDTH-1:0] select,
  input  logic [WIDTH-1:0]         word);

  logic request_sync;
  logic seen;

  // Bring the request toggle into the domain
  synchronizer #(.STAGES(STAGES), .WIDTH(1)) u_sync_request (
    .clk(clk),
    .d(request),
    .q(request_sync));

  // Capture the held address when the toggle changes, then load the reply
  // and acknowledge together a cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      seen <= 1'b0;
      acknowledge <= 1'b0;
      select <= '0;
      reply <= '0;
    end else begin
      seen <= request_sync;
      acknowledge <= seen;
      if (request_sync != seen) begin
        select <= address;
      end
      if (seen != acknowledge) begin
        reply <= word;
      end
    end
  end

endmodule
