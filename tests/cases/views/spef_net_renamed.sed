# Renames the first net of the fast corner's name map to one that the netlist lacks
# expect: warnings or errors with
0,/^\*1 \(\S*\)$/s//*1 \1_renamed/
