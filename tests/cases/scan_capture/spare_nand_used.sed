# a metal fix drives input A of the spare NAND spare_lane2_south3_nand1 from the lane 2 gearbox net _0138_, and the list of used spares does not name it
# expect: scan_capture: FAIL: spare spare_lane2_south3_nand1 is used: input A is on net \\u_lane2\.u_gearbox\._0138_
/^ *NAND2x1_ASAP7_75t_L \\\?spare_lane2_south3_nand1 /s/\.A([^)]*)/.A(\\u_lane2.u_gearbox._0138_ )/
