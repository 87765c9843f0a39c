# Placed design in which a metal fix drives input A of the spare NAND spare_lane2_south3_nand1 from the lane 2 gearbox net u_lane2.u_gearbox._0138_, its output still open
# used: spare_lane2_south3_nand1
# expect unlisted: spares: spare_lane2_south3_nand1 is used: input A is on net u_lane2\.u_gearbox\._0138_
/^ *( spare_lane2_south3_nand1 A ) /s/( spare_lane2_south3_nand1 A ) //
/^ *- u_lane2\.u_gearbox\._0138_ /s/ + USE SIGNAL ;/ ( spare_lane2_south3_nand1 A ) + USE SIGNAL ;/
