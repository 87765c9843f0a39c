# the frame gate no longer opens on a full FIFO, so full_seen misses a FIFO that fills outside refill and the drain count is never applied
# run: stopped_clock
# expect: gating: .*u_mapper\.u_frame_gate: closed gate: full_seen is 0, the control law gives 1
/assign frame_clock_enable = /s/ | fifo_full;/;/
