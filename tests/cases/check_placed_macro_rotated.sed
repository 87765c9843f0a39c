# Placed design with the west macro of lane 1 upright, its pins turned away from the channel
# expect: orientation: u_lane1\.\S*low\S* is N, not mirrored
/^ *- u_lane1\.[^ ]*low[^ ]* fakeram7_256x34 /s/ ) FN / ) N /
