# the refill level loses its floor of 8, so a small depth and a Cm below the nominal count give a level under 8 or wrap to a large one
# run: ppm
# expect: gating: .*u_mapper\.u_step_gate: after the edge: refill_level is ([0-7]|1[0-9a-f][0-9a-f]), the control law gives 8$
s/refill_level <= excess_level < \$signed(11'(DEPTH_MIN)) ? 9'(DEPTH_MIN) :/refill_level <=/
