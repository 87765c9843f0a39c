# the half term shifts logically instead of arithmetically, so a negative E of -2 or less gives a half term near 1,000 blocks and the level leaves the law's
# run: errors
# expect: gating: .*u_mapper\.u_step_gate: after the edge: refill_level is (8|f8), the control law gives [0-9a-f]+$
s/assign level_half = (level_excess + 11'sd1) >>> 1;/assign level_half = (level_excess + 11'sd1) >> 1;/
