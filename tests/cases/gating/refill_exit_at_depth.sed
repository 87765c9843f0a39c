# REFILL ends when the content reaches the depth, as in release 2.1, so the lane restarts before the content covers the frame's excess over the nominal count
# run: min_depth
# expect: gating: .*u_mapper\.u_slot_gate: after the edge: refill is [01], the control law gives [01]
s/assign content_ready = content_blocks >= refill_level;/assign content_ready = content_blocks >= {1'b0, depth_active};/
