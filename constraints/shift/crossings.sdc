# The crossing bounds start at the registers, not at the clocks. scan_en reaches both domains,
# and the tester moves it on the same 40 ns time base as both clocks, so its paths into either
# domain are timed as ordinary paths against each clock.

# The update stage reaches the core behind the synchronized request, so its data must settle
# within one functional core period, taken here to the 0.1 ns below it.
set crossing_bound [expr {floor($::env(CORE_PERIOD_NS) * 10) / 10}]
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
# the crossings are built for asynchronous clocks, so a hold check between them means nothing
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks clk]

# The status bits reach the ring through synchronizers, held to one core period like the
# other direction.
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
# the crossings are built for asynchronous clocks, so a hold check between them means nothing
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks ring_clk]
