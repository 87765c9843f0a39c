# Placed design whose spare NAND in lane 1's south band has lost input B from its tie net, so the input floats
# expect: spares: spare_lane1_south2_nand0 is untied: input B floats
s/ ( spare_lane1_south2_nand0 B )//
