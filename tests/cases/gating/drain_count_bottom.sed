# the drain count is the bottom of the count's range instead of its top
# run: slots
# expect: gating: .*u_mapper\.u_step_gate: after the edge: cm_active is [0-9a-f]+, the control law gives [0-9a-f]+
s/assign drain_count = bound_high > .*$/assign drain_count = 14'(bound_low);/
