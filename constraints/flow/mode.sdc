# The reset bypass is static in every mode that is signed off (0 in func, 1 in shift), so no
# mode times a transition of scan_mode. It is held at 0 here as in func, and only scan_en stays
# free, which lets the shift paths get hold repair.
set_case_analysis 0 [get_ports scan_mode]

# The crossing bounds between clk and ring_clk also catch the scan ports of the ring's chain,
# and there the input delay counts from the mean arrival of the clk tree while the bound ignores
# the ring's latency, so 1.8 ns are left for the scan enable tree. Shift runs at 40 ns, and its
# mode times these paths against ring_clk, so the flow leaves them to it. The crossings' hold
# exception takes their hold as well, so the flow repairs neither.
set_false_path -setup -from [get_ports {scan_en scan_in[*]}] -to [get_clocks ring_clk]
