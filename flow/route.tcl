source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/6_clock.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_adjustments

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
# global routes, and in run 16 a rebuffer cell of setup repair drove 398 fF in sign-off against
# its limit of 300, so the design repair keeps a third of each capacitance limit in hand. It
# runs ahead of the timing repair and again after it, for the nets that timing repair loaded.
# Each design repair buffers the filter's products, whose lane selects fan out widely, and took
# up to 0.96 ns from them, so setup is repaired once more at the end.
# Revision eco's clipping test follows each line's saturated sums into a flop of its own, and
# its metal-only patch can resize no cell, so the repair keeps 1.7 ns of every path into the
# write registers beside its margin. On the base of the six-tap interpolator the test took about
# 1.4 ns of line 4's loop in the flow, and sign-off read that path 0.28 ns slower still. The
# room is taken off again after the repair, so the reports time these paths at the period.
# Apart from these, the filter's products are the only paths within 0.5 ns of the period, and
# sign-off's extraction of the routed layout found them 0.10 ns slower than these routes, so
# setup is repaired to 0.3 ns.
set write_pins [get_pins {gen_line\[*\].u_line.write_data\[*\]*/D}]
set_max_delay [expr {$::env(CORE_PERIOD_NS) - 1.7}] -to $write_pins
repair_design -cap_margin 35 -slew_margin 10
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.03
repair_design -cap_margin 35 -slew_margin 10
repair_timing -setup -setup_margin 0.3
unset_path_exceptions -to $write_pins
detailed_placement

# spare cells
# They go into the free sites once timing is repaired, with the other cells locked, so the base
# keeps the placement that timing was closed on. Their tie nets join this incremental route.
# That route reports some 490 tracks over the adjusted capacity, all on gcell edges with free
# tracks, where a fresh route of every net reports about 50. The fresh routes loaded nets beyond
# what repair had seen, and a repair on them cost 0.3 ns of setup in sign-off, so the
# incremental routes stay.
source $flow_dir/spares.tcl
global_route -end_incremental

# congestion
# The use of each gcell counts the tracks that the adjustments hold back. Every gcell goes to
# a file for the picture.
set grid [$block getGCellGrid]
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
set overflow [global_route_overflow $file]
close $file
puts "route: overflow $overflow tracks"

# timing on the global routes
estimate_parasitics -global_routing
set figures [report_stage_timing 7_global_route "propagated clocks, global routes"]
lappend figures overflow $overflow {*}$spare_figures

save_stage 7_global_route
write_figures 7_global_route $figures
