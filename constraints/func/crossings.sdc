# The update stage reaches the core behind the synchronized request, so its data must settle
# within one core period, taken here to the 0.1 ns below it.
set crossing_bound [expr {floor($::env(CORE_PERIOD_NS) * 10) / 10}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring_clk and clk are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The status bits reach the ring through synchronizers, held to one core period like the
# other direction.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# clk and ring_clk are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
