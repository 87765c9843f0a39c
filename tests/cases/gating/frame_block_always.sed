# mutant 106 of the default draw in every lane: the frame block loads at every open edge of the frame gate, not only at the pulse
# expect: gating: .*u_frame_gate: (closed gate|after the edge)
/always_ff @(posedge frame_clk)/,/end else if (frame_strobe) begin/s/end else if (frame_strobe) begin/end else if (1'b1) begin/
