source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/6_clock.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# layer adjustments
# Crowding Metal2 slows detailed routing most, since every pin is reached through it, so the
# global route leaves part of its tracks free. Adjustments of 0.65, 0.5 and 0.15 overflowed
# by 1,900 to 2,700 tracks at the junctions of the corridor with the bands and in the gaps of
# the centre rows; 0.4, 0.3 and 0.1 left about 100.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# coefficient bus
# The 288 active coefficient bits leave the ring in the south-west of band B and run the length
# of both bands to the weight selects of the six lines. They are kept on Metal3 to Metal5, so
# their east-west runs take the horizontal Metal3 and Metal5 tracks of the bands and leave
# Metal2 to the pins. Buffers that repair puts on them later keep the plan.
set block [ord::get_db_block]
set coefficient_nets {}
foreach inst [$block getInsts] {
    if {[string match {u_register_ring.active_coefficients*} [$inst getName]]} {
        lappend coefficient_nets [[$inst findITerm Q] getNet]
    }
}
if {[llength $coefficient_nets] != 288} {
    error "route: [llength $coefficient_nets] active coefficient flops, not 288"
}
set ::planned_nets $coefficient_nets
set ::planned_layers Metal3-Metal5
run_hook route_plan

# global route
global_route -congestion_iterations 100 -congestion_report_file $build_dir/7_global_route_congestion.rpt

# repair on the global routes
# Wires that detour round the macro rows show only now, so setup and hold are repaired again
# and the routes of the changed nets are brought up to date.
estimate_parasitics -global_routing
report_stage_timing 7_global_route_unrepaired "propagated clocks, global routes, before repair"
global_route -start_incremental
# Sign-off's extraction read up to 13% more load on some long nets than the estimate of the
# global routes, so 20% of each capacitance limit is kept in hand.
repair_design -cap_margin 20 -slew_margin 5
repair_timing -setup -hold -hold_margin 0.03
# Timing repair can load a net again after the design repair: in run 16 a rebuffer cell of setup
# repair drove 398 fF in sign-off against its limit of 300. The design repair therefore runs
# once more, with a third of each capacitance limit in hand.
repair_design -cap_margin 35 -slew_margin 10
detailed_placement
global_route -end_incremental

# congestion
# The router keeps the tracks and the use of each gcell in the database, where the use counts
# the tracks that the adjustments hold back. They go to a file for the picture, and overflow
# is the use over the tracks, summed over all gcells.
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set file [open $build_dir/7_global_route_congestion.txt w]
puts $file "# written by flow/route.tcl: layer, column, row, tracks and use of each gcell"
puts $file "grid [$block getDbUnitsPerMicron] [$grid getGridX]"
puts $file "grid_y [$grid getGridY]"
set core [$block getCoreArea]
puts $file "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $file "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
set overflow 0
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set tracks [expr {int([$grid getCapacity $layer $column $row])}]
            set use [expr {int([$grid getUsage $layer $column $row])}]
            puts $file "$name $column $row $tracks $use"
            if {$use > $tracks} {
                incr overflow [expr {$use - $tracks}]
            }
        }
    }
}
close $file
puts "route: overflow $overflow tracks"

# timing on the global routes
estimate_parasitics -global_routing
set figures [report_stage_timing 7_global_route "propagated clocks, global routes"]
lappend figures overflow $overflow

save_stage 7_global_route
write_figures 7_global_route $figures
