# Netlist in which a metal fix clocks lane 2's gearbox count flip-flops through the spare clock gate spare_lane2_south1_icg0, its enable from scan_en through the spare inverter spare_lane2_south1_inv0 and its test enable on scan_en
# used: spare_lane2_south1_icg0
# used: spare_lane2_south1_inv0
# expect unlisted: scan_capture: FAIL: spare spare_lane2_south1_inv0 is used: input A is on net scan_en
/^ *wire spare_lane2_south1_tie1_low;/a\ wire spare_lane2_south1_enable;
/^ *wire spare_lane2_south1_tie1_low;/a\ wire spare_lane2_south1_gclk;
/^ *INVx2_ASAP7_75t_L \\\?spare_lane2_south1_inv0 /s/\.A([^)]*)/.A(scan_en), .Y(spare_lane2_south1_enable)/
/^ *ICGx1_ASAP7_75t_L \\\?spare_lane2_south1_icg0 /s/(/(.GCLK(spare_lane2_south1_gclk), /
/^ *ICGx1_ASAP7_75t_L \\\?spare_lane2_south1_icg0 /,/;/s/\.ENA([^)]*)/.ENA(spare_lane2_south1_enable)/
/^ *ICGx1_ASAP7_75t_L \\\?spare_lane2_south1_icg0 /,/;/s/\.SE([^)]*)/.SE(scan_en)/
/^ *SDFHx[0-9]*_ASAP7_75t_[A-Z]* \\u_lane2\.u_gearbox\.count_stage\[[01]\]\$_SDFF_PP0_ /s/\.CLK([^)]*)/.CLK(spare_lane2_south1_gclk)/
