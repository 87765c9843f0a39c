# Davangere-MAP, flat block: limits of the specification

kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x34 = 2.0

[timing]
# Gray pointers, handshakes and reset inputs: within one clk_otn period
max_delay_ns = 0.9

# functional clocks, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_otn"
modes = ["func"]
period_ns = 0.916
uncertainty_ns = [0.008, 0.0275]

[[timing.clock]]
name = "clk_rx*"
modes = ["func"]
period_ns = 2.034
uncertainty_ns = [0.008, 0.061]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 100 MHz on every domain
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# north: SerDes quad, on each lane's clk_rx
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.05, 0.81]

# south: ODU4 multiplexer, on clk_otn
[[timing.port]]
name = "otn_*"
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.41]

# west: register port, on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# west: scan chains in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port, clocks and resets too
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained workload: blocks delivered per 1,000 clk_rx cycles, lowest lane
[[goal]]
figure = "bench_lane_blocks_per_kcycle"
min = 249.9

# outline frozen at RTL freeze: die 286.308 x 76.680 um, sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 21954.1
