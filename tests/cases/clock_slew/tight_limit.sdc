# functional constraints with a clock-path slew limit of 20 ps, which no tree meets
# expect: clock_slew: FAIL: mode func: [0-9]+ pins of the clk_otn tree are over 20 ps
source constraints/func.sdc
set_max_transition -clock_path 20 [all_clocks]
