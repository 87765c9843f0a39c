# the gearbox gate of lane 0 has its enable tied low, so its flip-flops never capture and a forced-low enable changes nothing
# expect: scan_capture: FAIL: an enable stuck low on a gate marked NOT SEEN
/^ *ICGx[A-Za-z0-9_]* \\u_lane0\.u_gearbox\.u_pack_gate\.u_icg /,/;/s/\.ENA([^)]*)/.ENA(1'b0)/
