# the spare clock gate in the channel of lane 1 has lost its enable, which then floats
# expect: scan_capture: FAIL: spare gate spare_lane1_north1_icg0 is untied: input ENA floats
/^ *ICGx1_ASAP7_75t_L \\\?spare_lane1_north1_icg0 /,/;/s/\.ENA([^)]*),\?//
