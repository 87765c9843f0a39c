# Placed design in which a metal fix drives D of the listed spare flip-flop spare_lane1_south2_ff0 from a lane 1 gearbox net and links it into no scan chain
# used: spare_lane1_south2_ff0
# expect: chains: listed spare spare_lane1_south2_ff0 is on no scan chain, not on chain 5 of clk_otn
/^ *- spare_lane1_south2_tie1_low /s/ ( spare_lane1_south2_ff0 D )//
/^ *- u_lane1\.u_gearbox\._0138_ /s/ + USE SIGNAL ;/ ( spare_lane1_south2_ff0 D ) + USE SIGNAL ;/
