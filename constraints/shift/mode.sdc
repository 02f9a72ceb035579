# every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# the tester drives the resets around the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
