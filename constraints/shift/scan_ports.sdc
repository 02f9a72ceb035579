source /opt/signoff/sdc.tcl

# Chains 0 to 14 shift on clk and chain 15 on ring_clk, so each chain port is timed against the
# clock of its own chain. scan_mode is held by the mode file and counts against clk.
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chains $chain
}
set clk_inputs [get_ports [concat scan_mode [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]]
set clk_outputs [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 18.0 $clk_inputs
set_input_delay {*}$outside -min 0.5 $clk_inputs
set_output_delay {*}$outside -max 18.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 18.0 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0.5 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 18.0 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[15]}]

# scan enable
# scan_en switches between shift and capture while both clocks run, and it reaches the scan
# flops and clock gates of both clocks, so it gets the same budget against each of them.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 18.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.5 [get_ports scan_en]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 18.0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.5 -add_delay [get_ports scan_en]
