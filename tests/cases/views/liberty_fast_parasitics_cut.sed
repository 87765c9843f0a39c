# Cuts the fast corner's parasitics short at line 1,000,000, in the middle of the nets, as a file cut off in writing or copying would stand
# expect: liberty_ff\.spef holds [0-9]+ nets and ends with .*, not with a whole net
1000000,$d
