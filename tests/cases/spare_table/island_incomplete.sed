# the XOR of the east strip island of lane 3 is taken out of the layout
# expect: spare_table: FAIL: spare_lane3_north2 is incomplete: lacks spare_lane3_north2_xor0
/^ *- spare_lane3_north2_xor0 [A-Z]/d
