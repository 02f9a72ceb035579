source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_common.tcl
set_thread_count $::env(ECO_THREADS)

read_db $build_dir/2_patch.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]
set core_chains 15
set ring_chain 15
set max_fanout 8

# new flops and their clocks, from the patch
set clock_of [dict create]
set data_of [dict create]
set file [open $build_dir/2_patch_cones.txt]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    switch [lindex $line 0] {
        clock {
            dict set clock_of [lindex $line 1] [lrange $line 3 end]
        }
        connect {
            if {[lindex $line 2] eq "D"} {
                dict set data_of [lindex $line 1] [lrange $line 3 end]
            }
        }
    }
}
close $file
set new_flops [dict keys $clock_of]

# segments
# A new flop whose D is the Q of another new flop on the same clock shifts behind it and
# stays plain, as in the base's scan step. Every other new flop heads a segment.
set follower_of [dict create]
set has_predecessor [dict create]
foreach name $new_flops {
    set data [dict get $data_of $name]
    if {[lindex $data 0] ne "pin" || [lindex $data 2] ne "Q"} continue
    set source [lindex $data 1]
    if {![dict exists $clock_of $source] || [dict get $clock_of $source] ne [dict get $clock_of $name]} continue
    dict lappend follower_of $source $name
}
dict for {source loads} $follower_of {
    if {[llength $loads] == 1} {
        dict set has_predecessor [lindex $loads 0] 1
    } else {
        dict unset follower_of $source
    }
}
set segments {}
foreach name $new_flops {
    if {[dict exists $has_predecessor $name]} continue
    set segment [list $name]
    while {[dict exists $follower_of [lindex $segment end]]} {
        lappend segment [lindex [dict get $follower_of [lindex $segment end]] 0]
    }
    lappend segments $segment
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# clock pins
# Each new flop joins the nearest leaf net of its clock below the same root (the port or the
# clock gate that the RTL asks for), where the leaf has room under the fanout limit. No clock
# buffer is added.
# The leaf's buffer is frozen and cannot be sized up, so the flop then moves to the middle of
# the leaf's other sinks. Left where the patch put it, the overflow synchronizer stretched its
# ring_clk leaf over 1.1 mm and the clock pin's slew reached 238 ps against 150.
set clock_report {}
foreach name $new_flops {
    set inst [$block findInst $name]
    set root [reference_net [dict get $clock_of $name]]
    set leaf [nearest_leaf $root $inst CLK $max_fanout]
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
        incr sinks
    }
    lassign [centre $inst] old_x old_y
    set box [$inst getBBox]
    set x [expr {$sum_x / $sinks - [$box getDX] / 2}]
    set y [expr {$sum_y / $sinks - [$box getDY] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    set moved [expr {(abs($x + [$box getDX] / 2 - $old_x) + abs($y + [$box getDY] / 2 - $old_y)) / [$block getDbUnitsPerMicron]}]
    lappend clock_report [list $name [$leaf getName] [llength [$leaf getITerms]] [format %.0f $moved]]
}

# swap
set scan_enable [$block findNet scan_en]
foreach segment $segments {
    set inst [$block findInst [lindex $segment 0]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
    set enable [nearest_leaf $scan_enable $scan_inst SCE $max_fanout]
    [$scan_inst findITerm SCE] connect $enable
    touch $enable
}
global_connect

# chains of the layout
# Each scan flop's SCD is traced back through buffers, hold delay cells and pairs of inverters
# to the tail of the element before it, or to a scan_in port. Plain flops follow the flop whose
# Q reaches their D.
set next_plain [dict create]
set after_tail [dict create]
set chain_start [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbpq_* $master_name]} {
        set source [behind_buffers [[$inst findITerm SCD] getNet]]
        if {[lindex $source 0] eq "port" && [regexp {^scan_in\[(\d+)\]$} [lindex $source 1] -> chain]} {
            dict set chain_start $chain $inst
        } elseif {[lindex $source 0] eq "pin" && [lindex $source 2] eq "Q"} {
            dict set after_tail [lindex $source 1] $inst
        } elseif {[lsearch -exact $new_flops [$inst getName]] < 0} {
            error "scan: the scan input of [$inst getName] comes from neither a flop nor a scan port"
        }
    } elseif {[string match sg13g2_dfrbpq_* $master_name] && [lsearch -exact $new_flops [$inst getName]] < 0} {
        set source [behind_buffers [[$inst findITerm D] getNet]]
        if {[lindex $source 0] ne "pin" || [lindex $source 2] ne "Q"} {
            error "scan: the plain flop [$inst getName] does not follow a flop"
        }
        dict set next_plain [lindex $source 1] $inst
    }
}

# elements of each chain in shift order: {head tail flops}
set base_lengths [dict create]
set base_chains {}
set file [open $::env(ECO_BASE_BUILD)/chains.txt]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    dict set base_lengths [lindex $line 0] [lindex $line 1]
    lappend base_chains $line
}
close $file
set chain_count [dict size $base_lengths]
set elements [dict create]
set lengths [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $chain_start $chain]} {
        error "scan: no flop follows scan_in\[$chain\]"
    }
    set head [dict get $chain_start $chain]
    set list {}
    set flops 0
    while {$head ne ""} {
        set tail $head
        set count 1
        while {[dict exists $next_plain $tail]} {
            set tail [dict get $next_plain $tail]
            incr count
        }
        lappend list [list $head $tail $count]
        incr flops $count
        if {$flops > 100000} {
            error "scan: chain $chain runs in a ring"
        }
        set head [expr {[dict exists $after_tail $tail] ? [dict get $after_tail $tail] : ""}]
    }
    if {$flops != [dict get $base_lengths $chain]} {
        error "scan: chain $chain holds $flops flops in the layout and [dict get $base_lengths $chain] in the base's list"
    }
    dict set elements $chain $list
    dict set lengths $chain $flops
}

# insertion
# A new segment goes in after the element of a chain of its clock where it adds the least wire.
# The core chains must stay within one flop of each other, so the core segments are shared out
# over the chains by the least wire in total under that rule, over every subset of segments.
set dbu [$block getDbUnitsPerMicron]
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc best_place {segment chain} {
    set head [$::block findInst [lindex $segment 0]]
    set tail [$::block findInst [lindex $segment end]]
    set list [dict get $::elements $chain]
    set best {}
    for {set index 0} {$index < [llength $list] - 1} {incr index} {
        set before [lindex $list $index 1]
        set after [lindex $list [expr {$index + 1}] 0]
        set cost [expr {[distance $before $head] + [distance $tail $after] - [distance $before $after]}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $index]
        }
    }
    return $best
}

# As in the base's stitching, a hop of over 100 um starts at a buffer beside its driver, which
# keeps the long wire off the driving flop's own net.
set isolation_length 100.0
set isolation_buffers {}
proc isolate {net load} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [distance $driver $load] <= $::isolation_length * $::dbu} {
        return $net
    }
    set index [llength $::isolation_buffers]
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_1] eco_scan_buffer_$index]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set isolated [odb::dbNet_create $::block eco_scan_isolated_$index]
    [$buffer findITerm X] connect $isolated
    lappend ::isolation_buffers $buffer
    touch $isolated
    return $isolated
}

set core_segments {}
set assignment {}
foreach segment $segments {
    if {[lindex [dict get $clock_of [lindex $segment 0]] end] eq "ring_clk"} {
        lappend assignment $segment $ring_chain
    } else {
        lappend core_segments $segment
    }
}
set core_list {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain != $ring_chain} {
        lappend core_list $chain
    }
}
set count [llength $core_segments]
if {$count > 12} {
    error "scan: $count new core segments, too many to share out one subset at a time"
}
set total [tcl::mathop::+ {*}[lmap chain $core_list {dict get $lengths $chain}] {*}[lmap segment $core_segments {llength $segment}]]
set level [expr {$total / [llength $core_list]}]
set costs [dict create]
foreach chain $core_list {
    set index 0
    foreach segment $core_segments {
        dict set costs $chain $index [lindex [best_place $segment $chain] 0]
        incr index
    }
}
set full [expr {(1 << $count) - 1}]
set best [dict create 0 {0 {}}]
foreach chain $core_list {
    set length [dict get $lengths $chain]
    set next [dict create]
    dict for {mask entry} $best {
        lassign $entry cost choices
        set free [expr {$full & ~$mask}]
        set subset $free
        while 1 {
            set flops 0
            set added 0
            for {set index 0} {$index < $count} {incr index} {
                if {$subset & (1 << $index)} {
                    incr flops [llength [lindex $core_segments $index]]
                    set added [expr {$added + [dict get $costs $chain $index]}]
                }
            }
            set final [expr {$length + $flops}]
            if {$final >= $level && $final <= max($level + 1, $length)} {
                set key [expr {$mask | $subset}]
                set value [expr {$cost + $added}]
                if {![dict exists $next $key] || $value < [lindex [dict get $next $key] 0]} {
                    dict set next $key [list $value [concat $choices [list $chain $subset]]]
                }
            }
            if {$subset == 0} break
            set subset [expr {($subset - 1) & $free}]
        }
    }
    set best $next
}
if {![dict exists $best $full]} {
    error "scan: the new core flops cannot be shared out with the chains within one flop of each other"
}
foreach {chain subset} [lindex [dict get $best $full] 1] {
    for {set index 0} {$index < $count} {incr index} {
        if {$subset & (1 << $index)} {
            lappend assignment [lindex $core_segments $index] $chain
        }
    }
}

set insert_report {}
foreach {segment chain} $assignment {
    lassign [best_place $segment $chain] cost index
    set head [$block findInst [lindex $segment 0]]
    set tail [$block findInst [lindex $segment end]]
    set list [dict get $elements $chain]
    set before [lindex $list $index 1]
    set after [lindex $list [expr {$index + 1}] 0]

    set pin [$after findITerm SCD]
    set net [$pin getNet]
    $pin disconnect
    [$head findITerm SCD] connect [isolate $net $head]
    $pin connect [isolate [[$tail findITerm Q] getNet] $after]
    touch $net
    touch [[$tail findITerm Q] getNet]

    dict set elements $chain [linsert $list [expr {$index + 1}] [list $head $tail [llength $segment]]]
    dict set lengths $chain [expr {[dict get $lengths $chain] + [llength $segment]}]
    lappend insert_report [format "%-60s chain %2d after %-60s %6.1f um more wire" [lindex $segment 0] $chain \
        [$before getName] [expr {double($cost) / $dbu}]]
}

# chain list in the format of the base
set file [open $build_dir/chains.txt w]
puts $file "# written by flow/eco_scan.tcl: chain, length in flops, first and last flop in shift order"
foreach line $base_chains {
    lassign $line chain flops first last
    puts $file [list $chain [dict get $lengths $chain] $first $last]
}
close $file

set file [open $build_dir/3_scan_nets.txt w]
puts $file "# written by flow/eco_scan.tcl: new cells and nets whose pins changed"
foreach buffer $isolation_buffers {
    puts $file [list cell [$buffer getName]]
}
foreach name $new_flops {
    set inst [$block findInst $name]
    puts $file [list cell $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            touch [$iterm getNet]
        }
    }
}
foreach name [dict keys $touched] {
    puts $file [list net $name]
}
close $file

foreach line $clock_report {
    lassign $line name leaf loads moved
    puts [format "scan: %-60s clock leaf %s, %d pins, moved %s um to its sinks" $name $leaf $loads $moved]
}
foreach line $insert_report {
    puts "scan: $line"
}
set lengths_text [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}]
puts "scan: [llength $segments] segments of [llength $new_flops] new flops, [llength $isolation_buffers] buffers on hops over $isolation_length um, chain lengths $lengths_text"

save_stage 3_scan
write_figures 3_scan [list new_flops [llength $new_flops] scan_heads [llength $segments]]
