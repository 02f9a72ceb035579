# Every driver and load is set here, ahead of the first port delay, because the mean clock
# arrival is measured when that delay is set and a load changed afterwards is timed wrongly.

set_max_fanout 8 [current_design]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]
