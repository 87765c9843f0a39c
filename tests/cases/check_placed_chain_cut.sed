# Placed design with scan_in[9] cut from the cell that it drives, at the head of its chain
# expect: chains: chain 9 starts at .*, not scan_in\[9\]
/^ *- scan_in\[9\] /s/( PIN scan_in\[9\] ) ( [^ ]* [^ ]* )/( PIN scan_in[9] )/
