// Output calendar and south port

module output_calendar (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        otn_frame,
  input  logic        otn_grant,
  output logic [3:0]  frame_strobe,
  output logic [3:0]  slot_strobe,
  input  logic [95:0] lane_word [4],
  output logic [95:0] otn_data,
  output logic [1:0]  otn_lane,
  output logic        otn_valid);

  // Tag stages hold edges 2 to 7
  localparam int TAG_STAGES = 6;

  logic                  frame_in;
  logic                  grant_in;
  logic [1:0]            grant_index;
  logic [1:0]            grant_lane;
  logic [TAG_STAGES-1:0] tag_valid;
  logic [1:0]            tag_lane [TAG_STAGES];
  logic [47:0]           otn_data_high;
  logic [47:0]           otn_data_low;
  logic                  port_clock_enable;
  logic                  port_high_clk;
  logic                  port_low_clk;

  // Register the south inputs at the pins (edge 1)
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_in <= 1'b0;
      grant_in <= 1'b0;
    end else begin
      frame_in <= otn_frame;
      grant_in <= otn_grant;
    end
  end

  // Number the grants from the frame pulse; a grant with the pulse is grant 0
  assign grant_lane = frame_in ? 2'd0 : grant_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_index <= 2'd0;
    end else if (frame_in) begin
      grant_index <= {1'b0, grant_in};
    end else if (grant_in) begin
      grant_index <= grant_index + 2'd1;
    end
  end

  // Send the strobes to the lanes (edge 2). Each lane gets its own copy of
  // the frame strobe, placed in that lane, because both strobes feed the
  // lane's one-cycle slot decision and must not cross the strip in that cycle.
  // Synthesis must keep the four equal registers apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_strobe <= 4'd0;
      slot_strobe <= 4'd0;
    end else begin
      frame_strobe <= {4{frame_in}};
      for (int lane = 0; lane < 4; lane++) begin
        slot_strobe[lane] <= grant_in && grant_lane == 2'(lane);
      end
    end
  end

  // Carry the lane tag beside the lane pipelines (edges 2 to 7)
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
      for (int stage = 0; stage < TAG_STAGES; stage++) begin
        tag_lane[stage] <= 2'd0;
      end
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], grant_in};
      tag_lane[0] <= grant_lane;
      for (int stage = 1; stage < TAG_STAGES; stage++) begin
        tag_lane[stage] <= tag_lane[stage-1];
      end
    end
  end

  // Gate the port registers on a tagged word and the cycle after it. Without
  // a tag they load zero, so otn_valid, high after every tagged word, opens
  // the gate once more to take the zero. The west half of the word has a gate
  // of its own, because its pins lie in another lane's column.
  assign port_clock_enable = tag_valid[TAG_STAGES-1] | otn_valid;

  clock_gate u_port_high_gate (
    .clk(clk),
    .enable(port_clock_enable),
    .reset(reset),
    .test_enable(test_mode),
    .gated_clk(port_high_clk));

  clock_gate u_port_low_gate (
    .clk(clk),
    .enable(port_clock_enable),
    .reset(reset),
    .test_enable(test_mode),
    .gated_clk(port_low_clk));

  // Select the tagged lane word into the port registers (edge 8)
  always_ff @(posedge port_high_clk) begin
    if (reset || !tag_valid[TAG_STAGES-1]) begin
      otn_data_high <= '0;
    end else begin
      otn_data_high <= lane_word[tag_lane[TAG_STAGES-1]][95:48];
    end
  end

  always_ff @(posedge port_low_clk) begin
    if (reset || !tag_valid[TAG_STAGES-1]) begin
      otn_data_low <= '0;
      otn_lane <= 2'd0;
      otn_valid <= 1'b0;
    end else begin
      otn_data_low <= lane_word[tag_lane[TAG_STAGES-1]][47:0];
      otn_lane <= tag_lane[TAG_STAGES-1];
      otn_valid <= 1'b1;
    end
  end

  assign otn_data = {otn_data_high, otn_data_low};

endmodule
