# The active coefficients load only at a first-firing start, where phase 0 leaves them unused,
# and are read again in the inverted firing, a whole firing later. An RTL assertion checks that
# they hold still through every inverted firing.
set_multicycle_path 4 -setup -from [get_cells {u_register_ring.active_coefficients*}]
# the hold edge follows the setup edge back to the launch cycle
set_multicycle_path 3 -hold -from [get_cells {u_register_ring.active_coefficients*}]
