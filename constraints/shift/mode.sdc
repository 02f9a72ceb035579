# The tester sets scan_mode before a test and holds it through every shift and capture, so no
# change of it is timed. At 1 the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
