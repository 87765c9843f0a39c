# the list of used spares names the design's clock gate u_lane0.u_gearbox.u_pack_gate.u_icg, which is no spare; the netlist is left as it is
# used: u_lane0.u_gearbox.u_pack_gate.u_icg
# expect: scan_capture: FAIL: \S+:1: u_lane0\.u_gearbox\.u_pack_gate\.u_icg is no spare cell of the plan
