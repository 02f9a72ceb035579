source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_common.tcl
set_thread_count $::env(ECO_THREADS)

# A layout ECO starts from its legalized cells, a metal-only ECO from its rewired spares.
set start $::env(ECO_ROUTE_START)
read_db $build_dir/$start.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_adjustments

# changed nets
set nets {}
set file [open $build_dir/${start}_nets.txt]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    set net [$block findNet [lindex $line 1]]
    if {$net eq "NULL"} {
        error "route: [lindex $line 1] is not in the layout"
    }
    lappend nets $net
}
close $file

# global route of the changed nets
# Their old wires go, and each net is taken off one pin and put back on, which marks it for
# the incremental route.
global_route -start_incremental
set destroyed 0
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    # a port buffer is dont_touch, so another pin is taken where there is one, and a spare's
    # tie net is dont_touch while it is changed
    set iterm ""
    foreach candidate [$net getITerms] {
        if {![[$candidate getInst] isDoNotTouch]} {
            set iterm $candidate
            break
        }
    }
    if {$iterm eq ""} {
        set iterm [lindex [$net getITerms] 0]
    }
    if {$iterm ne ""} {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        set net_held [$net isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
        $net setDoNotTouch $net_held
    }
}
global_route -end_incremental
puts "route: [llength $nets] nets routed again, $destroyed of them had wires"

# detailed route
set drc_report $build_dir/8_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_signal_layer \
    -top_routing_layer $top_signal_layer -verbose 1
set antennas [check_antennas -report_file $build_dir/8_route_antennas.rpt]
puts "route: $antennas antenna violations after detailed route"

# Diodes need room in the rows, so the new fillers make way for them, and the changed nets are
# routed again. A metal-only ECO adds no cell, so its antenna violations stay for the record.
if {$antennas > 0 && $start ne "2_spares"} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    filler_placement -prefix ECO_FILLER_ {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_signal_layer \
        -top_routing_layer $top_signal_layer -verbose 1
    set antennas [check_antennas -report_file $build_dir/8_route_antennas.rpt]
    puts "route: $antennas antenna violations after the second detailed route"
}

check_placement -verbose
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "route: $violations router violations, $antennas antenna violations"

save_stage 8_route
write_figures 8_route [list nets_rerouted [llength $nets] router_violations $violations antenna_violations $antennas]
