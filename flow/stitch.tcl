set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 16
set ring_chain 15
set core_clock clk
set ring_clock ring_clk
set first_stages {*_sync.first_stage* *_reset.first_stage*}
set isolation_buffer sg13g2_buf_1
set isolation_length 100.0

# Follows a net back through buffers, inverters and clock gates to a port. The answer is the
# port and the number of inversions on the way, or an empty list.
set traced_nets [dict create]
proc port_behind {net} {
    if {[dict exists $::traced_nets $net]} {
        return [dict get $::traced_nets $net]
    }
    set start $net
    set found {}
    set inversions 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set found [list [[lindex $bterms 0] getName] $inversions]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {$master_name in $::clock_gate_cells} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master_name -> kind]} {
            if {$kind eq "inv"} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    dict set ::traced_nets $start $found
    return $found
}

proc output_net {inst name} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $pin connect $net
    }
    return $net
}

# A buffer beside the flop that drives a long hop keeps the hop's wire off the flop's own
# functional net.
proc isolate {net x y name} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::isolation_buffer] scan_buffer_$name]
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set isolated [odb::dbNet_create $::block scan_isolated_$name]
    [$buffer findITerm X] connect $isolated
    return $isolated
}

# Removes a net that nothing reads any more, with the ties and buffers that only drove it.
proc remove_unread {net} {
    set removed 0
    if {[llength [$net getBTerms]]} {
        return 0
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+|inv_\d+)$} [[$inst getMaster] getName]]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        foreach input $inputs {
            incr removed [remove_unread $input]
        }
    }
    return $removed
}

# Splits elements along one axis into groups of exactly the given numbers of flops. A segment
# that would overfill a group is passed over and opens the next one, and the single flops
# behind it fill the gap.
proc split_by_flops {elements axis sizes} {
    set pending [lsort -real -index [expr {$axis eq "x" ? 1 : 2}] $elements]
    set groups {}
    foreach size [lrange $sizes 0 end-1] {
        set group {}
        set rest {}
        set flops 0
        foreach element $pending {
            set length [llength [lindex $element 0]]
            if {$flops + $length <= $size} {
                lappend group $element
                incr flops $length
            } else {
                lappend rest $element
            }
        }
        lappend groups $group
        set pending $rest
    }
    lappend groups $pending
    return $groups
}

# Orders a region's elements by a walk that goes from the tail of each element to the nearest
# head not yet taken, starting from a port. The heads are kept in square bins so that the
# search only widens while nothing closer can be found.
proc nearest_first {elements x y} {
    set bin 50.0
    set bins [dict create]
    set index 0
    foreach element $elements {
        dict lappend bins [expr {int([lindex $element 1] / $bin)}],[expr {int([lindex $element 2] / $bin)}] $index
        incr index
    }
    set columns [lmap key [dict keys $bins] {lindex [split $key ,] 0}]
    set rows [lmap key [dict keys $bins] {lindex [split $key ,] 1}]
    set first_column [tcl::mathfunc::min {*}$columns]
    set last_column [tcl::mathfunc::max {*}$columns]
    set first_row [tcl::mathfunc::min {*}$rows]
    set last_row [tcl::mathfunc::max {*}$rows]

    set order {}
    while {[llength $order] < [llength $elements]} {
        set column [expr {int($x / $bin)}]
        set row [expr {int($y / $bin)}]
        set reach [expr {max(abs($column - $first_column), abs($column - $last_column), \
            abs($row - $first_row), abs($row - $last_row))}]
        set best -1
        for {set ring 0} {$ring <= $reach} {incr ring} {
            if {$best >= 0 && ($ring - 1) * $bin > $best_distance} break
            foreach key [ring_keys $column $row $ring] {
                if {![dict exists $bins $key]} continue
                foreach index [dict get $bins $key] {
                    set element [lindex $elements $index]
                    set distance [expr {abs([lindex $element 1] - $x) + abs([lindex $element 2] - $y)}]
                    if {$best < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                        set best_key $key
                    }
                }
            }
        }
        set left [lsearch -all -inline -not -exact [dict get $bins $best_key] $best]
        if {[llength $left]} {
            dict set bins $best_key $left
        } else {
            dict unset bins $best_key
        }
        set element [lindex $elements $best]
        lappend order $element
        lassign [lrange $element 3 4] x y
    }
    return $order
}

proc ring_keys {column row ring} {
    if {$ring == 0} {
        return [list $column,$row]
    }
    set keys {}
    for {set step -$ring} {$step <= $ring} {incr step} {
        lappend keys [expr {$column + $step}],[expr {$row - $ring}] [expr {$column + $step}],[expr {$row + $ring}]
    }
    for {set step [expr {1 - $ring}]} {$step < $ring} {incr step} {
        lappend keys [expr {$column - $ring}],[expr {$row + $step}] [expr {$column + $ring}],[expr {$row + $step}]
    }
    return $keys
}

# Splits elements into three bands by height and each band into five columns, one region a
# core chain, counted from the south-west corner.
proc split_into_regions {elements sizes} {
    set columns 5
    set band_sizes {}
    for {set start 0} {$start < [llength $sizes]} {incr start $columns} {
        lappend band_sizes [tcl::mathop::+ {*}[lrange $sizes $start [expr {$start + $columns - 1}]]]
    }
    set regions {}
    set start 0
    foreach band [split_by_flops $elements y $band_sizes] {
        lappend regions {*}[split_by_flops $band x [lrange $sizes $start [expr {$start + $columns - 1}]]]
        incr start $columns
    }
    return $regions
}

proc ends_on_first_stage {element} {
    set name [[lindex $element 0 end] getName]
    foreach pattern $::first_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# scan elements
# Each line of the segment file is one scan flop and the plain flops that shift behind it.
set segment_file $::env(STITCH_SEGMENTS)
set heads [dict create]
set followers [dict create]
set core_elements {}
set ring_elements {}
set file [open $segment_file]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set members {}
    foreach name $line {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "stitch: $name of $segment_file is not in the design"
        }
        lappend members $inst
    }
    set head [lindex $members 0]
    if {![string match sg13g2_sdfrbpq_* [[$head getMaster] getName]]} {
        error "stitch: segment head [$head getName] is a [[$head getMaster] getName], not a scan flop"
    }
    dict set heads $head 1
    set clock [port_behind [[$head findITerm CLK] getNet]]
    foreach inst [lrange $members 1 end] {
        if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} {
            error "stitch: [$inst getName] follows [$head getName] but is a [[$inst getMaster] getName]"
        }
        if {[port_behind [[$inst findITerm CLK] getNet]] ne $clock} {
            error "stitch: [$inst getName] is clocked apart from its segment head [$head getName]"
        }
        dict set followers $inst 1
    }
    set head_box [$head getBBox]
    set tail_box [[lindex $members end] getBBox]
    set element [list $members \
        [expr {([$head_box xMin] + [$head_box xMax]) / 2.0 / $dbu}] [expr {([$head_box yMin] + [$head_box yMax]) / 2.0 / $dbu}] \
        [expr {([$tail_box xMin] + [$tail_box xMax]) / 2.0 / $dbu}] [expr {([$tail_box yMin] + [$tail_box yMax]) / 2.0 / $dbu}]]
    if {$clock eq [list $core_clock 0]} {
        lappend core_elements $element
    } elseif {$clock eq [list $ring_clock 0]} {
        lappend ring_elements $element
    } else {
        error "stitch: [$head getName] is clocked from '$clock', not from the rising edge of $core_clock or $ring_clock"
    }
}
close $file

# every flop must be in exactly one segment
set missing {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbpq_* $master_name] && ![dict exists $heads $inst]} {
        lappend missing [$inst getName]
    } elseif {[string match sg13g2_dfrbpq_* $master_name] && ![dict exists $followers $inst]} {
        lappend missing [$inst getName]
    }
}
if {[llength $missing]} {
    error "stitch: [llength $missing] flops lie outside every segment, such as [lrange $missing 0 4]"
}

# scan enable
# Placement may have buffered scan_en already, so an enable pin passes if it reaches the port
# through buffers and an even number of inverters.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "stitch: the design has no scan_en net"
}
set tied_enables 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match sg13g2_sdfrbpq_* $master_name] && $master_name ni $clock_gate_cells} continue
    set pin [$inst findITerm SCE]
    if {[$pin getNet] eq "NULL"} {
        $pin connect $scan_enable
        incr tied_enables
    } else {
        lassign [port_behind [$pin getNet]] port inversions
        if {$port ne "scan_en" || $inversions % 2} {
            error "stitch: [$inst getName]/SCE is not driven from scan_en"
        }
    }
}

# regions
# Segments stay in the region where they lie. The single flops are then shared out so that
# every core chain gets exactly its length, which whole segments alone could not give.
set core_flops 0
set singles {}
foreach element $core_elements {
    incr core_flops [llength [lindex $element 0]]
    if {[llength [lindex $element 0]] == 1} {
        lappend singles $element
    }
}
set core_chains [expr {$chain_count - 1}]
set sizes {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend sizes [expr {$core_flops / $core_chains + ($chain < $core_flops % $core_chains)}]
}

set segments {}
set segment_flops {}
set centres {}
foreach region [split_into_regions $core_elements $sizes] {
    set kept {}
    set flops 0
    set sum_x 0.0
    set sum_y 0.0
    foreach element $region {
        lassign $element members x y
        if {[llength $members] > 1} {
            lappend kept $element
            incr flops [llength $members]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lappend segments $kept
    lappend segment_flops $flops
    set count [expr {max([llength $region], 1)}]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A region whose segments alone pass its length hands the segment nearest another region with
# room over to that region.
for {set region 0} {$region < $core_chains} {incr region} {
    while {[lindex $segment_flops $region] > [lindex $sizes $region]} {
        set best {}
        set index 0
        foreach element [lindex $segments $region] {
            lassign $element members x y
            for {set other 0} {$other < $core_chains} {incr other} {
                if {$other == $region || [lindex $sizes $other] - [lindex $segment_flops $other] < [llength $members]} continue
                lassign [lindex $centres $other] centre_x centre_y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $index $other]
                }
            }
            incr index
        }
        if {![llength $best]} {
            error "stitch: the segments of core chain $region do not fit in any chain"
        }
        lassign $best distance index other
        set element [lindex $segments $region $index]
        set length [llength [lindex $element 0]]
        lset segments $region [lreplace [lindex $segments $region] $index $index]
        lset segment_flops $region [expr {[lindex $segment_flops $region] - $length}]
        lset segments $other [concat [lindex $segments $other] [list $element]]
        lset segment_flops $other [expr {[lindex $segment_flops $other] + $length}]
    }
}

set quotas [lmap size $sizes flops $segment_flops {expr {$size - $flops}}]
set chain_regions [dict create]
set chain 0
foreach region_singles [split_into_regions $singles $quotas] {
    dict set chain_regions $chain [concat [lindex $segments $chain] $region_singles]
    incr chain
}
dict set chain_regions $ring_chain $ring_elements

# stitch
set chain_file [file join $::env(FLOW_BUILD) chains.txt]
set file [open $chain_file w]
puts $file "# written by flow/stitch.tcl: chain, length in flops, first and last flop in shift order"
set removed 0
set buffers 0
set longest 0
puts [format "%5s  %-8s  %6s  %10s  %9s  %12s" chain clock flops "scan flops" "wire (mm)" "longest (um)"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "stitch: the design has no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    set box [$scan_in getBBox]
    set x [expr {[$box xMin] / $dbu}]
    set y [expr {[$box yMin] / $dbu}]
    set order [nearest_first [dict get $chain_regions $chain] $x $y]

    if {[ends_on_first_stage [lindex $order end]]} {
        set position [llength $order]
        while {[incr position -1] >= 0 && [ends_on_first_stage [lindex $order $position]]} {}
        if {$position < 0} {
            error "stitch: chain $chain holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    }

    set net [$scan_in getNet]
    set hops {}
    set flops 0
    set position 0
    foreach element $order {
        lassign $element members head_x head_y tail_x tail_y
        set pin [[lindex $members 0] findITerm SCD]
        if {[$pin getNet] ne "NULL"} {
            error "stitch: [[lindex $members 0] getName]/SCD is already connected"
        }
        set hop [expr {abs($head_x - $x) + abs($head_y - $y)}]
        if {$position > 0 && $hop > $isolation_length} {
            set net [isolate $net $x $y ${chain}_$position]
            incr buffers
        }
        $pin connect $net
        set net [output_net [lindex $members end] scan_chain_${chain}_$position]
        lappend hops $hop
        set x $tail_x
        set y $tail_y
        incr flops [llength $members]
        incr position
    }

    # The RTL drives scan_out low until the chains exist.
    set box [$scan_out getBBox]
    set hop [expr {abs([$box xMin] / $dbu - $x) + abs([$box yMin] / $dbu - $y)}]
    if {$hop > $isolation_length} {
        set net [isolate $net $x $y ${chain}_$position]
        incr buffers
    }
    # A chain may end on a flop without reset, so scan_out is gated by scan_mode: it reads 0 in
    # functional mode instead of an unknown after reset.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate_$chain]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    set net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm X] connect $net

    # The port gets its own buffer here: with scan_mode held at 0 in the flow the gate's output is
    # a constant, which the flow's port buffering passes over.
    set port_box [$scan_out getBBox]
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer_$chain]
    $port_buffer setLocation [$port_box xMin] [$port_box yMin]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_out_port_$chain]
    [$port_buffer findITerm X] connect $net

    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    $port_buffer setDoNotTouch 1
    if {$tie_net ne "NULL"} {
        incr removed [remove_unread $tie_net]
    }
    lappend hops $hop

    set clock [expr {$chain == $ring_chain ? $ring_clock : $core_clock}]
    set first [[lindex $order 0 0 0] getName]
    set last [[lindex $order end 0 end] getName]
    puts $file [list $chain $flops $first $last]
    puts [format "%5d  %-8s  %6d  %10d  %9.1f  %12.0f" $chain $clock $flops [llength $order] \
        [expr {[tcl::mathop::+ {*}$hops] / 1000.0}] [tcl::mathfunc::max 0 {*}[lrange $hops 1 end-1]]]
    set longest [expr {max($longest, $flops)}]
}
close $file
puts "stitch: [dict size $heads] scan flops and [dict size $followers] plain flops in $chain_count chains, longest $longest, list in $chain_file"
puts "stitch: $buffers buffers on hops over $isolation_length um, $tied_enables scan enables tied to scan_en, $removed tie and buffer cells removed from scan_out"
