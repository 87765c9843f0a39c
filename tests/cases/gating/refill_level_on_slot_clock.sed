# the refill level is clocked behind the slot gate, which is shut at step 3, so it keeps the excess words where the level must load
# expect: gating: .*u_mapper\.u_step_gate: after the edge: refill_level is [0-9a-f]+, the control law gives [0-9a-f]+
/Move the refill level/,/refill_level <= 9'(DEPTH_DEFAULT);/s/posedge step_clk/posedge slot_clk/
