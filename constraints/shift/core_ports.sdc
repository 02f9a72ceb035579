source /opt/signoff/sdc.tcl

set core_inputs [get_ports {grp_sum_* grp_valid[*] grp_start grp_inverted rst_n}]
set core_outputs [get_ports {out_sum[*] out_diff[*] out_line[*] out_valid}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 18.0 $core_inputs
set_input_delay {*}$outside -min 0.5 $core_inputs
set_output_delay {*}$outside -max 18.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs
