# mutant 14 of the default draw in every configuration receiver: the copy loads once the toggle is seen, one edge late
# expect: gating: .*u_config_gate
s/if (request_sync != seen) begin/if (request_sync == seen) begin/
