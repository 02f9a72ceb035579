# scan is held off for the whole functional mode
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports scan_mode]
# chain inputs carry nothing in this mode, and no limit gives them a budget here
set_case_analysis 0 [get_ports {scan_in[*]}]
