source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

# rst_n is asserted asynchronously and released through a reset synchronizer. Its input delay
# only names a clock, and the bound below times it.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# the path into the reset synchronizer is bounded like a crossing
set_max_delay 9.0 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous assertion has no hold check
set_false_path -hold -from [get_ports rst_n]

# Scan ports carry no data in this mode. They are timed at the share of the period that
# shift gives them (18 of 40 ns), so a layout made with scan_en free also closes shift.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 4.05 $scan_inputs
set_input_delay {*}$outside -min 0.5 $scan_inputs
set_output_delay {*}$outside -max 4.05 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
