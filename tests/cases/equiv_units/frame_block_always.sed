# mutant 106 of the sign-off's default draw, which its mutant check leaves alive: the frame block loads at every open edge of the frame gate, not only at the pulse
# unit: gmp_mapper
# expect: equiv-units: FAIL, gmp_mapper \(release_1_1\) exit 1 \(not equivalent\)
/always_ff @(posedge frame_clk)/,/end else if (frame_strobe) begin/s/end else if (frame_strobe) begin/end else if (1'b1) begin/
