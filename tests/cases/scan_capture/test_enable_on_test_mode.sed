# the lane buffer's block gate of lane 0 takes test_mode at its test enable, so it is open in every capture (design review R4)
# expect: scan_capture: FAIL: the test enable of u_lane0\.u_buffer\.u_block_gate\.u_icg comes from test_mode, not scan_en
/^ *ICGx[A-Za-z0-9_]* \\u_lane0\.u_buffer\.u_block_gate\.u_icg /,/;/s/\.SE([^)]*)/.SE(test_mode)/
