# a metal fix takes the spare clock gate spare_lane2_south1_icg0 into use and clocks a gearbox flip-flop of lane 2 from it
# expect: scan_capture: FAIL: spare gate spare_lane2_south1_icg0 is used: GCLK drives u_lane2\.u_gearbox\.count_stage\[0\]\S*/CLK
/^ *ICGx1_ASAP7_75t_L \\\?spare_lane2_south1_icg0 /s/(/(.GCLK(spare_lane2_south1_fix),/
/^ *SDFHx[0-9]*_ASAP7_75t_[A-Z]* \\u_lane2\.u_gearbox\.count_stage\[0\]\$_SDFF_PP0_ /s/\.CLK([^)]*)/.CLK(spare_lane2_south1_fix)/
