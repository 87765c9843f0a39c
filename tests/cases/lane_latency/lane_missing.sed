# the workload log without the figures of lane 2
# expect: lane_latency: FAIL: lane 2: no figure
/^FIGURE lane2_/d
