source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/7_global_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# antennas on the global routes
# Diodes go in while the rows still have room, and the routes of their nets are brought up to
# date. The margin keeps long nets clear of the limit once they are routed in detail.
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose

# fill
# Plain fill cells only, since the kit's decap cells break rule M1.b. Placed before detailed
# routing, they are routed around.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# detailed route
set drc_report $build_dir/8_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_signal_layer \
    -top_routing_layer $top_signal_layer -verbose 1
set antennas [check_antennas -report_file $build_dir/8_route_antennas.rpt]
puts "route: $antennas antenna violations after the first detailed route"

# A second round of diodes needs room in the rows, so the fill comes out while it is placed,
# and the changed nets are routed again.
if {$antennas > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_signal_layer \
        -top_routing_layer $top_signal_layer -verbose 1
    set antennas [check_antennas -report_file $build_dir/8_route_antennas.rpt]
    puts "route: $antennas antenna violations after the second detailed route"
}

# checks
# The router writes the violations that are left to its report, one entry each.
check_placement -verbose
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "route: $violations router violations, $antennas antenna violations"

save_stage 8_route
write_figures 8_route [list router_violations $violations antenna_violations $antennas]
