source /opt/signoff/sdc.tcl

# Fifteen chains shift on clk and one on ring_clk, so every scan port is timed against both
# clocks and the chain order stays free.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 18.0 $scan_inputs
set_input_delay {*}$outside -min 0.5 $scan_inputs
set_output_delay {*}$outside -max 18.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 18.0 -add_delay $scan_inputs
set_input_delay {*}$outside -min 0.5 -add_delay $scan_inputs
set_output_delay {*}$outside -max 18.0 -add_delay $scan_outputs
set_output_delay {*}$outside -min 0.0 -add_delay $scan_outputs
