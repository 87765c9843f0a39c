# List of used spares that names spare_lane2_south5_nand1, which no planned island holds (lane 2's south band runs south0 to south4)
# used: spare_lane2_south5_nand1
# expect: spares: \S+:1: spare_lane2_south5_nand1 is no spare cell of the plan
