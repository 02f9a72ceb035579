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

# spare cells
# One island holds these kinds and counts. The clipping patch's own kinds come first, then the
# kinds that most fixes need, delay cells for hold and a scan flop.
set spare_island {
    sg13g2_nor4_1 3 sg13g2_and4_1 1 sg13g2_and2_1 2 sg13g2_or2_1 2 sg13g2_or4_1 1 sg13g2_a21o_1 2
    sg13g2_inv_1 1 sg13g2_buf_2 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a21oi_1 2 sg13g2_o21ai_1 1
    sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_dlygate4sd3_1 2 sg13g2_sdfrbpq_1 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_prefix spare_

# Every register of these groups must have a spare of every kind within this distance, centre
# to centre.
set spare_reach 150.0
set spare_targets {
    {gen_line\[\d+\]\.u_line\.(add_|read_data_|write_data|write_address|write_enable|write_inverted|write_last|write_rotation_end|u_filter\.filtered|pair_)}
    {gen_line\[\d+\]\.u_estimator\.(group_best|group_valid|lag|window_complete)}
    {u_register_ring\.(shift_status|u_\w+_sync|request|acknowledge|table_loaded)}
    {u_output_merge\.}
}
