// Gray FIFO test at every allowed depth

`timescale 1ns/1ps

module fifo_tb;

  localparam int DEPTHS = 7;

  bit start;
  bit done [DEPTHS];
  int errors [DEPTHS];

  // One FIFO of each even depth from 4 to 16, each with its own clocks
  for (genvar i = 0; i < DEPTHS; i++) begin : g_depth
    fifo_harness #(.ENTRIES(4 + 2 * i), .INDEX(i)) u_harness (
      .start  (start),
      .done   (done[i]),
      .errors (errors[i]));
  end

  initial begin : watchdog
    #(200000.0);
    $display("ERROR watchdog: FIFO test still running at %0.0f ns", $realtime);
    $display("FIFO TEST FAIL");
    $finish;
  end

  initial begin : main
    int total;
    int finished;
    $display("FIFO test: depths 4 to 16, random clock ratios, resets of each end alone");
    start = 1'b1;
    finished = 0;
    while (finished < DEPTHS) begin
      #(1000.0);
      finished = 0;
      foreach (done[i]) begin
        finished += done[i] ? 1 : 0;
      end
    end
    total = 0;
    foreach (errors[i]) begin
      total += errors[i];
    end
    $display("FIFO test: %0d depths, %0d errors", DEPTHS, total);
    if (total == 0) begin
      $display("FIFO TEST PASS");
    end else begin
      $display("FIFO TEST FAIL");
    end
    $finish;
  end

endmodule
