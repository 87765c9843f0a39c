// Synchronizer with random resolution

// Stands in for the synchronizer wrapper in the FIFO test. A bit that changed
// within the capture window before an edge may be taken at its old value, as a
// flip-flop that goes metastable can resolve either way, so each bit of a bus
// settles on its own. A pointer that changes one bit per step then arrives as
// its old or its new value, and a code that changes several bits at once can
// arrive as a value that it never had.
module synchronizer #(parameter int STAGES = 2, parameter int WIDTH = 1) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q);

  real              window_ns;

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] late;
  real              changed_at [WIDTH];
  bit               resolve_late;
  longint           late_captures;

  initial begin
    resolve_late = !$test$plusargs("no_metastability");
    if (!$value$plusargs("capture_window_ns=%f", window_ns)) begin
      window_ns = 0.3;
    end
    seen = '0;
    late_captures = 0;
    for (int i = 0; i < WIDTH; i++) begin
      changed_at[i] = -1.0;
    end
  end

  // Note when each bit last changed
  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== seen[i]) begin
        changed_at[i] = $realtime;
      end
    end
    seen = d;
  end

  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      late[i] = resolve_late && ($realtime - changed_at[i] < window_ns) && ($urandom % 2 == 0);
    end
    stage[0] <= d ^ ((d ^ previous) & late);
    if (((d ^ previous) & late) != '0) begin
      late_captures++;
    end
    previous <= d;
    for (int s = 1; s < STAGES; s++) begin
      stage[s] <= stage[s - 1];
    end
  end

  assign q = stage[STAGES - 1];

  // Report how often a bus was taken with a bit at its old value
  final begin
    if ($test$plusargs("report_resolution") && WIDTH > 1) begin
      $display("synchronizer %m: %0d edges took a changing bit at its old value", late_captures);
    end
  end

endmodule
