source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/trees.tcl

read_db $build_dir/5_place.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# keep-outs for new buffers, the pin side halo all round
set halo [expr {round($halo_pin_side * $dbu)}]
set ::macro_keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend ::macro_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# reset and scan enable trees
# Repair left these nets as strings of buffers up to 35 deep. Each becomes a tree of at most
# four levels, grouped by place.
set leaf_buffer [$db findMaster sg13g2_buf_4]
set trunk_buffer [$db findMaster sg13g2_buf_8]
foreach {driver prefix} {
    u_core_reset.u_bypass core_reset_tree
    u_register_ring.u_ring_reset.u_bypass ring_reset_tree
    scan_en scan_enable_tree
} {
    set inst [$block findInst $driver]
    if {$inst ne "NULL"} {
        set net [[$inst findITerm X] getNet]
    } else {
        set net [$block findNet $driver]
    }
    if {$net eq "NULL"} {
        error "clock: no net behind $driver"
    }
    # A port buffer stays, and the tree starts behind it.
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isDoNotTouch]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    set removed [strip_repeaters $net]
    lassign [build_buffer_tree $net $prefix $leaf_buffer $trunk_buffer] levels buffers
    puts "clock: [$net getName]: $removed repair buffers removed, a tree of $levels levels and $buffers buffers built"
}
global_connect
detailed_placement

# SRAM clock pins
# The 36 clock pins of the SRAMs come off clk before the tree is built, so that the register
# tree is balanced without them. They get a tree of their own from the port.
set sram_pins {}
foreach inst $macros {
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] ne [$block findNet clk]} {
            error "clock: [$inst getName]/$name is not on clk"
        }
        $iterm disconnect
        lappend sram_pins $iterm
    }
}

# register trees of clk and ring_clk
# IHP's fanout limit of 8 holds on clock nets too. The skew limit keeps the tree builder from
# spending skew on timing, which would make the lead of the SRAMs uneven.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15

# room on the ring clock's own leaves
# Revision eco adds a two-flop synchronizer on ring_clk, and its flops must join existing leaves
# under the fanout limit of 8. The flops that ring_clk reaches without a clock gate are few
# (reset and handshake synchronizers), so the tree builder may put them all on one leaf. Where
# the ungated leaves have fewer than two free pins, the fullest is split in two by a copy of its
# buffer on the same input net, which keeps the sinks at the same depth.
proc ungated_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} $master_name -> type]} {
                lappend pending [[[$iterm getInst] findITerm [expr {$type eq "buf" ? "X" : "Y"}]] getNet]
            } elseif {[string match sg13g2_*df* $master_name]} {
                incr flops
            }
        }
        if {$flops} {
            lappend leaves $net
        }
    }
    return $leaves
}
set ring_leaves [ungated_leaves [$block findNet ring_clk]]
set room 0
set fullest ""
set fullest_loads 0
foreach net $ring_leaves {
    set loads [expr {[llength [$net getITerms]] - 1}]
    incr room [expr {8 - $loads}]
    if {$loads > $fullest_loads} {
        set fullest $net
        set fullest_loads $loads
    }
}
if {$room < 2 && $fullest ne ""} {
    foreach iterm [$fullest getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
            set output_pin [[$iterm getMTerm] getName]
        }
    }
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] ring_clock_leaf_copy]
    $copy setLocation {*}[$leaf_buffer getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set copy_net [odb::dbNet_create $block ring_clock_leaf_copy_net]
    $copy_net setSigType CLOCK
    [$copy findITerm $output_pin] connect $copy_net
    set moved_sinks 0
    foreach iterm [$fullest getITerms] {
        if {[$iterm isOutputSignal] || $moved_sinks >= $fullest_loads / 2} continue
        $iterm disconnect
        $iterm connect $copy_net
        incr moved_sinks
    }
    global_connect
    detailed_placement
    puts "clock: ring_clk leaves had $room free pins, [$fullest getName] split, $moved_sinks sinks to a copy of its buffer"
} else {
    puts "clock: ring_clk leaves have $room free pins"
}

# SRAM tree
# The SRAMs are clocked about 0.9 ns (slow) and 0.4 ns (fast) ahead of the line flops. A tree
# of 36 pins from the port is about six buffers shallower than the register tree, which gives
# that lead. The clock report measures it.
set port_net [$block findNet clk]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set sram_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] sram_clock_root]
$sram_root setLocation [expr {[$port_box xMax] + round(20 * $dbu)}] [$port_box yMin]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $port_net
set sram_net [odb::dbNet_create $block sram_clock]
[$sram_root findITerm X] connect $sram_net
foreach iterm $sram_pins {
    $iterm connect $sram_net
}
global_connect
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size 8
detailed_placement

# The tree builder sets the depth of each tree by distance alone, so the lead varies by some
# 0.3 ns from one placement to the next. While it is over 1.0 ns at the slow corner, a buffer
# goes in ahead of the SRAM tree; while it is under 0.8 ns, one goes in ahead of the register
# tree. They are made dont_touch at the end, or setup repair could take them out again.
source $flow_dir/../scripts/clock_report.tcl
set delay_x [expr {([$port_box xMax] + round(10 * $dbu)) / double($dbu)}]
set delay_y [expr {[$port_box yMin] / double($dbu)}]
set delays 0
set delay_buffers {}
set sram_head $sram_root
estimate_parasitics -placement
set lead [sram_lead slow]
puts [format "clock: SRAM lead %.3f ns at the slow corner" $lead]
while {($lead > 1.0 || $lead < 0.8) && $delays < 4} {
    set side [expr {$lead > 1.0 ? "SRAM" : "register"}]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {($side eq "SRAM") == ([$iterm getInst] eq $sram_head)} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    lappend delay_buffers [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list $delay_x $delay_y] -buffer_name clock_delay -net_name clock_delay_net]
    if {$side eq "SRAM"} {
        foreach iterm [[[$sram_head findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set sram_head [$iterm getInst]
            }
        }
    }
    incr delays
    detailed_placement
    estimate_parasitics -placement
    set lead [sram_lead slow]
    puts [format "clock: SRAM lead %.3f ns at the slow corner after a buffer ahead of the %s tree" $lead $side]
}
foreach delay $delay_buffers {
    set_dont_touch $delay
}

# constraints with the tree
# The port delays count from the mean arrival at the registers once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
set figures [report_stage_timing 6_clock "propagated clocks, after the clock tree"]
write_clock_report $build_dir/6_clock_clocks.rpt

save_stage 6_clock
write_figures 6_clock $figures
