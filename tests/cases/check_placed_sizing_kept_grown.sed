# Netlist grown to 7,600 um2 of standard cells in the kept outline, which it then fills past the ceiling of 70%
# expect: utilization: the outline kept from [^ ]+ gives 7[0-9]\.[0-9]+%, not from 64\.5% to the ceiling of 70\.0%
s/"standard_cell_area_um2": [0-9.]*,/"standard_cell_area_um2": 7600.0,/
