# Placed design with scan_in[9] cut from the first flip-flop of its chain
# expect: chains: chain 9 starts at .*, not scan_in\[9\]
/^ *- scan_in\[9\] /s/( [^ ]* SI )//
