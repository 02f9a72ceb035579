# scan is held off for the whole functional mode
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports scan_mode]
