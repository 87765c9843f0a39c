# Placed design in which a metal fix links the listed spare flip-flop spare_lane0_north0_ff0, clocked by clk_rx0, into lane 0's clk_otn chain 4 rather than chain 0
# used: spare_lane0_north0_ff0
# expect: chains: listed spare spare_lane0_north0_ff0 is on chain 4, not on chain 0 of clk_rx0
/^ *- spare_lane0_north0_tie1_low /s/ ( spare_lane0_north0_ff0 SI )//
/^ *- u_lane0\._0149_ /s/ ( u_lane0\.u_otn_config\.configuration\\\[12\\\]\$_SDFFE_PP0P_ SI )/ ( spare_lane0_north0_ff0 SI )/
/^END NETS/i\    - spare_lane0_north0_link ( spare_lane0_north0_ff0 QN ) ( u_lane0.u_otn_config.configuration\\[12\\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
