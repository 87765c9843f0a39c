# List of used spares that names spare_lane2_south3_nand1, which the placed design leaves as inserted
# used: spare_lane2_south3_nand1
# expect: spares: spare_lane2_south3_nand1 is listed as used, but the layout leaves it tied and open as inserted
