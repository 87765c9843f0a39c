# the refill level adds floor(E / 2) instead of ceil(E / 2), half a word short for an odd excess
# expect: gating: .*u_mapper\.u_step_gate: after the edge: refill_level is [0-9a-f]+, the control law gives [0-9a-f]+
s/assign level_half = (level_excess + 11'sd1) >>> 1;/assign level_half = level_excess >>> 1;/
