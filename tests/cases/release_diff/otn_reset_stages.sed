# the clk_otn reset synchronizer of the block loses a stage, a change in a file that the current RTL still shares with release 1.1
# expect: release_diff: davangere_map\.sv \(current RTL\): .*STAGES\(2\).*u_reset_otn \(
s/reset_synchronizer #(.STAGES(3)) u_reset_otn (/reset_synchronizer #(.STAGES(2)) u_reset_otn (/
