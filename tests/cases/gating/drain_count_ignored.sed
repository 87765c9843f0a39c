# a pulse after a frame with a full FIFO applies the computed count, not the drain count
# run: slots
# expect: gating: .*u_mapper\.u_step_gate: after the edge: cm_active is [0-9a-f]+, the control law gives [0-9a-f]+
s/cm_active <= drain_count;/cm_active <= cm_next;/
