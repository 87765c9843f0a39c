# List of used spares with two instance names on one line
# used: spare_lane2_south3_nand1 spare_lane2_south3_nand0
# expect: spares: \S+:1: unparsed line, not one instance name
