# The layout with clk_otn and otn_grant swapped in their order along the south edge
# expect: clk_otn is pin 51 of the south edge here and pin 52 in the reference
s/^\( *- \)clk_otn + NET clk_otn /\1otn_grant_swapped + NET otn_grant_swapped /
s/^\( *- \)otn_grant + NET otn_grant /\1clk_otn + NET clk_otn /
s/otn_grant_swapped/otn_grant/g
