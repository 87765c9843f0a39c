# the refill level adds floor(E / 2) instead of ceil(E / 2), half a word short for an odd excess
# expect: gating: .*u_mapper\.u_step_gate: after the edge: refill_level is [0-9a-f]+, the control law gives [0-9a-f]+
s/10'((refill_level + 9'd1) >> 1)/10'(refill_level >> 1)/
