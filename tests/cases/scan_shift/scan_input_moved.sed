# the second flip-flop of chain 0 takes its scan input from scan_in[1], so chain 0 is broken
# expect: scan_shift: FAIL: [0-9]+ bits differ
/^ *SDFH[A-Za-z0-9_]* \\u_lane0\.u_fifo\.write_index\[1\]/,/;/s/\.SI([^)]*)/.SI(scan_in[1])/
