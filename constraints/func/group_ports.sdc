source /opt/signoff/sdc.tcl

set group_inputs [get_ports {grp_sum_* grp_valid[*] grp_start grp_inverted}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.5 $group_inputs
set_input_delay {*}$outside -min 0.5 $group_inputs
