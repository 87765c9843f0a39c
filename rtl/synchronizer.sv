// Clock domain synchronizer

module synchronizer #(parameter int STAGES = 2, parameter int WIDTH = 1) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q);

  logic [WIDTH-1:0] stage [STAGES];

  // Check the stage count
  if (STAGES < 2 || STAGES > 3) begin : gen_stages_check
    $error("synchronizer: STAGES must be 2 or 3");
  end

  // Shift the foreign signal through the stages
  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index - 1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
