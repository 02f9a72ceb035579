# Values that the floorplan check reads as well as the flow.

# keep-outs around the SRAMs
# Three rows at the pin edge let the pins of a macro fan out on Metal2 and Metal3 before they
# meet cells, and one row elsewhere keeps cells off the macro's Metal1 obstruction.
set halo_pin_side 11.34
set halo_other_sides 3.78

# pin edges
set west_pins {grp_sum_* grp_valid* grp_start grp_inverted clk rst_n scan_en scan_mode scan_in* scan_out*}
set east_pins {out_sum* out_diff* out_line* out_valid}
set south_pins {ring_clk ring_rst_n ring_in ring_shift ring_capture ring_update ring_out}

# scan
set scan_flop sg13g2_sdfrbpq_1
set clock_gate_cells {sg13g2_slgcp_1}

# utilization in percent, cells without fill or decap over the core outside the macros
set utilization_limit 70.0

# routing
set bottom_signal_layer Metal2
set top_signal_layer Metal5
