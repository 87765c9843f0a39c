# the excess words are held at 0 for a Cm below the nominal count, as in release 2.2, so the level stays at the depth where it must fall
# run: ppm
# expect: gating: .*u_mapper\.u_step_gate: after the edge: refill_level is 0, the control law gives 1[0-9a-f][0-9a-f]$
s/excess < -15'sd255 ? -9'sd255 : excess\[8:0\]/excess < 15'sd0 ? 9'sd0 : excess[8:0]/
