# a pulse that ends a disturbed frame in which the FIFO filled after the cause applies the nominal count instead of the drain count
# run: slots
# expect: gating: .*u_mapper\.u_step_gate: after the edge: cm_active is [0-9a-f]+, the control law gives [0-9a-f]+
s/end else if (full_frame && (done || disturbed || disturbed_now)) begin/end else if (full_frame \&\& done \&\& !(disturbed || disturbed_now)) begin/
