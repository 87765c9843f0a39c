# after a frame that was not clean the rate term loses the 128 part of the nominal count's 384, so W is two thirds of it
# expect: gating: .*u_mapper\.u_step_gate: after the edge: operand is [0-9a-f]+, the control law gives [0-9a-f]+
s/rate_nominal ? 25'(nominal_active) << 7 : 25'd0/25'd0/
