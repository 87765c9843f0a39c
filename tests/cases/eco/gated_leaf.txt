# lane 0's lock-loss toggle is forced onto a leaf behind the clock gate of FIFO entry 2, which opens once in 64 cycles and would drop the one-cycle event
# expect: alarm_eco: clock: forced leaf clknet_leaf_0_u_lane0_u_fifo__0036_ for u_lane0\.lock_loss_toggle.* fails: clock gate u_lane0\.u_fifo\.gen_entry.*u_gate\.u_icg controls it
clknet_leaf_0_u_lane0_u_fifo__0036_
