# Moves otn_valid in the abstract far east of where the routed block has it
# expect: pin otn_valid: the LEF has
/^  PIN otn_valid$/,/^  END otn_valid$/s/RECT  \([0-9.]*\) /RECT  1\1 /
