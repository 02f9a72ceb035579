# The active coefficients load 16 cycles after a first-firing start that copies a table. A line's
# weights take them only while its lag phase is not 0, and the lag is 0 from each firing start
# until the inverted firing's first window ends. An RTL assertion checks that the coefficients are
# unchanged for the three cycles before every cycle in which a line's weights take them.
set_multicycle_path 4 -setup -from [get_cells {u_register_ring.active_coefficients*}]
# the hold edge follows the setup edge back to the launch cycle
set_multicycle_path 3 -hold -from [get_cells {u_register_ring.active_coefficients*}]
