# the east half of the port takes its bits one place off, which a gate that is open does not hide
# expect: gating: .*u_calendar\.u_port_low_gate: after the edge: otn_data_half is [0-9a-f]+, release 1\.1 gives [0-9a-f]+
s/otn_data_low <= lane_word\[tag_lane\[TAG_STAGES-1\]\]\[47:0\];/otn_data_low <= lane_word[tag_lane[TAG_STAGES-1]][48:1];/
