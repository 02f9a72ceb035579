kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# group ports from the far tiles
[[timing.port]]
name = "grp_*"
modes = ["func"]
input_ns = [0.5, 4.5]
driver = "sg13g2_buf_2"
load_ff = 10

# serializer outputs
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

# register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.5, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

# clock, reset and scan ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.5, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

# workload throughput, six lines at 125 MHz
[[goal]]
figure = "bench_pair_rate_msps"
min = 93.75

# outline fixed at RTL freeze: 3,513.60 x 1,984.50 um, 1.77:1, 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6972740
