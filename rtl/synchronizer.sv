// Clock domain synchronizer

module synchronizer #(parameter int STAGES = 2, parameter int WIDTH = 1) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // Check the stage count
  if (STAGES < 2 || STAGES > 3) begin : gen_stages_check
    $error("synchronizer: STAGES must be 2 or 3");
  end

  // Shift the foreign signal through the stages
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
