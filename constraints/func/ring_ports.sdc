source /opt/signoff/sdc.tcl

set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 18.0 $ring_inputs
set_input_delay {*}$outside -min 0.5 $ring_inputs
set_output_delay {*}$outside -max 18.0 [get_ports ring_out]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out]

# ring_rst_n is asserted asynchronously and released through a reset synchronizer. Its input
# delay only names a clock, and the bound below times it.
set_input_delay {*}$outside 0.0 [get_ports ring_rst_n]
# the path into the reset synchronizer is bounded like a crossing
set_max_delay [expr {floor($::env(CORE_PERIOD_NS) * 10) / 10}] -ignore_clock_latency -from [get_ports ring_rst_n]
# an asynchronous assertion has no hold check
set_false_path -hold -from [get_ports ring_rst_n]
