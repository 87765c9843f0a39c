# Ties the VSS pin of the first cell of the netlist with supplies to VDD
# expect: is VDD, not on VSS
0,/\.VSS(VSS)/s//.VSS(VDD)/
