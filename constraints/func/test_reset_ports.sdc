source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

# rst_n is asserted asynchronously and released through a reset synchronizer. Its input delay
# only names a clock, and the bound below times it.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# the path into the reset synchronizer is bounded like a crossing
set_max_delay [expr {floor($::env(CORE_PERIOD_NS) * 10) / 10}] -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous assertion has no hold check
set_false_path -hold -from [get_ports rst_n]

# Scan ports carry no data in this mode: the mode file holds scan_en, scan_mode and scan_in, and
# scan_out is gated off by scan_mode.
