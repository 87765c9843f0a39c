# Placed design with the east macro of lane 2 moved down off the north edge of the core
# expect: north edge: u_lane2\.\S*high\S* tops out at
/^ *- u_lane2\.[^ ]*high[^ ]* fakeram7_256x34 /s/\(FIXED ( [0-9]* \)[0-9]* )/\110000 )/
