# mutant 14 of the sign-off's default draw, which its mutant check leaves alive: the configuration copy loads once the toggle is seen, one edge late
# unit: config_receiver_rx
# expect: equiv-units: FAIL, config_receiver_rx \(release_1_1\) exit 1 \(not equivalent\)
s/if (request_sync != seen) begin/if (request_sync == seen) begin/
