# Every driver and load is set here, ahead of the first port delay, because the mean clock
# arrival is measured when that delay is set and a load changed afterwards is timed wrongly.

set_max_fanout 8 [current_design]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# group ports from the far tiles
set_load 0.010 [get_ports {grp_sum_* grp_valid[*] grp_start grp_inverted}]

# serializer, ring, clock, reset and scan ports
set_load 0.020 [get_ports {out_sum[*] out_diff[*] out_line[*] out_valid}]
set_load 0.020 [get_ports {ring_clk ring_rst_n ring_in ring_shift ring_capture ring_update ring_out}]
set_load 0.020 [get_ports {clk rst_n scan_en scan_mode scan_in[*] scan_out[*]}]
