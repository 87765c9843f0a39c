# a pulse that ends a disturbed frame without a full FIFO applies the count computed before the disturbance instead of the nominal count
# run: outage
# expect: gating: .*u_mapper\.u_step_gate: after the edge: cm_active is [0-9a-f]+, the control law gives [0-9a-f]+
s/end else if (disturbed || disturbed_now) begin/end else if (1'b0) begin/
