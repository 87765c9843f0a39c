# Placed design whose scan_out[2] gate is an OR in place of the AND with test_mode
# expect: chains: chain 2: scan_out\[2\] is not driven by an AND gate with test_mode
s/^\( *- scan_out_hold_2 \)AND2x[0-9]*_ASAP7_75t_L/\1OR2x2_ASAP7_75t_L/
