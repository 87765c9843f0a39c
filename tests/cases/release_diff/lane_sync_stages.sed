# the lane's link-state synchronizer loses a stage, a change outside the proved units
# expect: release_diff: FAIL, [0-9]+ differences outside the proved units
s/synchronizer #(.STAGES(3), .WIDTH(2)) u_sync_rx_state (/synchronizer #(.STAGES(2), .WIDTH(2)) u_sync_rx_state (/
