# the list of used spares names spare_lane2_south1_icg0, which the netlist, left as it is, holds tied and open
# used: spare_lane2_south1_icg0
# expect: scan_capture: FAIL: spare spare_lane2_south1_icg0 is listed as used, but the netlist leaves it tied and open as inserted
