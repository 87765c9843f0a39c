# Renames the first reference pin of the shift constraints to a pin that the netlist lacks
# expect: stops with: .*not found
0,/-reference_pin \[get_pins {\([^}]*\)}\]/s//-reference_pin [get_pins {\1_renamed}]/
