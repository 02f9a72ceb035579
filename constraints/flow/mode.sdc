# The reset bypass is static in every mode that is signed off (0 in func, 1 in shift), so no
# mode times a transition of scan_mode. It is held at 0 here as in func, and only scan_en stays
# free, which lets the shift paths get hold repair.
set_case_analysis 0 [get_ports scan_mode]
