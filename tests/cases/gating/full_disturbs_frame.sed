# a full FIFO marks the frame disturbed again, as in release 2.0
# run: stopped_clock
# expect: gating: .*u_mapper\.u_frame_gate: (closed gate|after the edge): disturbed is 1, the control law gives 0
s/assign disturbed_now = refill | cause;/assign disturbed_now = refill | cause | fifo_full;/
