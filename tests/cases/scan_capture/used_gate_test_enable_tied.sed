# a metal fix clocks lane 2's gearbox count flip-flops through the listed spare clock gate spare_lane2_south1_icg0 but leaves its test enable on the tie cell, so its flip-flops cannot shift
# used: spare_lane2_south1_icg0
# used: spare_lane2_south1_inv0
# expect: scan_capture: FAIL: the test enable of spare_lane2_south1_icg0 comes from spare_lane2_south1_tie1/L \(TIELOx1_ASAP7_75t_L\), not scan_en
/^ *wire spare_lane2_south1_tie1_low;/a\ wire spare_lane2_south1_enable;
/^ *wire spare_lane2_south1_tie1_low;/a\ wire spare_lane2_south1_gclk;
/^ *INVx2_ASAP7_75t_L \\\?spare_lane2_south1_inv0 /s/\.A([^)]*)/.A(scan_en), .Y(spare_lane2_south1_enable)/
/^ *ICGx1_ASAP7_75t_L \\\?spare_lane2_south1_icg0 /s/(/(.GCLK(spare_lane2_south1_gclk), /
/^ *ICGx1_ASAP7_75t_L \\\?spare_lane2_south1_icg0 /,/;/s/\.ENA([^)]*)/.ENA(spare_lane2_south1_enable)/
/^ *SDFHx[0-9]*_ASAP7_75t_[A-Z]* \\u_lane2\.u_gearbox\.count_stage\[[01]\]\$_SDFF_PP0_ /s/\.CLK([^)]*)/.CLK(spare_lane2_south1_gclk)/
