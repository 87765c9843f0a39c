# the top of the count's range ignores the nominal count and stays a step above the present count
# run: ppm
# expect: gating: .*u_mapper\.u_step_gate: after the edge: bounded is [0-9a-f]+, the control law gives [0-9a-f]+
s/cm_above ? nominal_active : cm_active}) + \$signed/cm_active}) + $signed/
