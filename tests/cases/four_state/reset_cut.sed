# the clk_cfg reset synchronizer's output is cut, so the register file never leaves an unknown state
# expect: four_state: FAIL: [0-9]+ samples with an unknown output
/^ *[A-Za-z0-9_]* \\u_reset_cfg\.u_sync_reset\.stage\[1\]/,/;/s/\.QN([^)]*)/.QN()/
