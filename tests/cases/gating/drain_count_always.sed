# every pulse applies the drain count, as if the FIFO had been full in every frame
# expect: gating: .*u_mapper\.u_step_gate: after the edge: cm_active is [0-9a-f]+, the control law gives [0-9a-f]+
s/end else if (full_frame && (done || disturbed || disturbed_now)) begin/end else if (done || disturbed || disturbed_now) begin/
