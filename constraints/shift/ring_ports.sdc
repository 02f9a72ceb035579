source /opt/signoff/sdc.tcl

set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update ring_rst_n}]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 18.0 $ring_inputs
set_input_delay {*}$outside -min 0.5 $ring_inputs
set_output_delay {*}$outside -max 18.0 [get_ports ring_out]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out]
