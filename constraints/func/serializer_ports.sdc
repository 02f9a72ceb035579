source /opt/signoff/sdc.tcl

set serializer_outputs [get_ports {out_sum[*] out_diff[*] out_line[*] out_valid}]
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 3.6 $serializer_outputs
set_output_delay {*}$outside -min 0.0 $serializer_outputs
