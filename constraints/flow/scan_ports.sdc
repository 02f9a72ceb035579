source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

# The flow leaves scan_en free, so the scan ports are timed here at the share of the period that
# shift gives them (18 of 40 ns), and a layout made this way also closes shift.
set scan_budget [expr {floor($::env(CORE_PERIOD_NS) * 18 / 40 * 100) / 100}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.5 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
