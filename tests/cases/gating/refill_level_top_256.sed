# the refill level is held at the buffer's 256 blocks instead of 244, as in release 2.2, which leaves no room for the rise after a late refill
# run: registers
# expect: gating: .*u_mapper\.u_step_gate: after the edge: refill_level is 100, the control law gives f4$
s/localparam int REFILL_LEVEL_MAX = 244;/localparam int REFILL_LEVEL_MAX = 256;/
