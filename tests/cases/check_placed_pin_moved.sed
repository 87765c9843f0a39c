# Placed design with scan_out[3] moved from the west edge into the south edge
# expect: pins: .*scan_out\[3\] is on the south edge, not the west
/^ *- scan_out\[3\] /,/PLACED/s/PLACED ( [0-9]* /PLACED ( 50000 /
