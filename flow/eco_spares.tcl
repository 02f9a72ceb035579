source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_common.tcl
set_thread_count $::env(ECO_THREADS)

read_db $::env(ECO_BASE_BUILD)/9_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines 6
set max_fanout 8

# free spares by kind
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}\\d+_" [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    set kind [[$inst getMaster] getName]
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        }
    }
    if {$open} {
        dict lappend free $kind $inst
    }
}
if {![dict size $free]} {
    error "spares: the base holds no free spare cells"
}

set touched [dict create]
set lost [dict create]
set created [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

set used {}
proc take {kind x y} {
    if {![dict exists $::free $kind] || ![llength [dict get $::free $kind]]} {
        error "spares: no free $kind left"
    }
    set best ""
    foreach inst [dict get $::free $kind] {
        lassign [centre $inst] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set list [dict get $::free $kind]
    dict set ::free $kind [lsearch -all -inline -not -exact $list $best]
    lappend ::used [list [$best getName] $kind [format %.1f [expr {$best_distance / $::dbu}]]]
    return $best
}

# A free spare that lies on the way from one place to another, adding at most a fifth to the
# distance: the one nearest the start, or the one nearest the middle. Empty if there is none.
proc take_between {kind from to where} {
    lassign $from fx fy
    lassign $to tx ty
    set direct [expr {abs($fx - $tx) + abs($fy - $ty)}]
    set best ""
    foreach inst [dict get $::free $kind] {
        lassign [centre $inst] cx cy
        set first [expr {abs($fx - $cx) + abs($fy - $cy)}]
        set second [expr {abs($cx - $tx) + abs($cy - $ty)}]
        if {$first + $second > 1.2 * $direct} continue
        set cost [expr {$where eq "start" ? $first : abs($first - $second)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign [centre $best] cx cy
    return [take $kind $cx $cy]
}

# A free spare flop near a place, chosen among the eight nearest so that the flop and its clock
# leaf are close together: a leaf is frozen, and a long new branch loads it and its sinks.
proc take_flop {place clock} {
    lassign $place x y
    set candidates {}
    foreach inst [dict get $::free $::scan_flop] {
        lassign [centre $inst] cx cy
        lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] [$inst getName]]
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
        lassign $candidate distance name
        set inst [$::block findInst $name]
        set leaf [nearest_leaf [[$::block findBTerm $clock] getNet] $inst CLK $::max_fanout]
        lassign [centre [driver_of $leaf]] lx ly
        lassign [centre $inst] cx cy
        set cost [expr {$distance + abs($lx - $cx) + abs($ly - $cy)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $name
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "spares: no free flop left"
    }
    return [take $::scan_flop {*}[centre [$::block findInst $best]]]
}

# Moves a pin of a cell from its net to another. A spare and its tie net stay dont_touch.
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spares: [[$inst getMaster] getName] has no pin $pin"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        touch $old
        dict set ::lost [$old getName] 1
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    touch $net
}

proc output {inst name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::created $name 1
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $inst setDoNotTouch $held
    touch $net
    return $net
}

proc register {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "spares: no register $name in the base"
    }
    return $inst
}

proc mean {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# A gate of the patch: the nearest free spare of its kind to the cells that it joins, its
# inputs on the given nets, its output on a new net.
proc gate {kind name inputs places} {
    lassign [mean $places] x y
    set inst [take $kind $x $y]
    foreach {pin net} $inputs {
        hook $inst $pin $net
    }
    return [list $inst [output $inst eco_$name]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "spares: [$net getName] has no driver"
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# nets that the patch reads besides register pins
# Of the nets that carry an adder's overflow, the first with room for one more load under the
# fanout limit is taken, a true one ahead of an inverted one. Where every such net is full, a
# spare copies the two-input gate that drives one of them, from its inputs.
set overflow_of [dict create]
set candidates_of [dict create]
set file [open $build_dir/2_spare_nets.txt]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line line_index field net_name polarity
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "spares: $net_name is not in the base"
    }
    dict lappend candidates_of $line_index,$field [list $net $polarity]
    if {![dict exists $overflow_of $line_index $field] && [loads $net] < $max_fanout} {
        dict set overflow_of $line_index $field [list net $net $polarity]
    }
}
close $file
set copy_kind {nand2 and2 nor2 or2 and2 and2 or2 or2}
dict for {key candidates} $candidates_of {
    lassign [split $key ,] line_index field
    if {[dict exists $overflow_of $line_index $field]} continue
    foreach candidate $candidates {
        lassign $candidate net polarity
        set driver [driver_of $net]
        if {![regexp {^sg13g2_(nand2|nor2|and2|or2)_\d+$} [[$driver getMaster] getName] -> type]} continue
        set inputs [list [[$driver findITerm A] getNet] [[$driver findITerm B] getNet]]
        if {[loads [lindex $inputs 0]] >= $max_fanout || [loads [lindex $inputs 1]] >= $max_fanout} continue
        set inverting [expr {$type in {nand2 nor2}}]
        dict set overflow_of $line_index $field [list copy $driver [dict get $copy_kind $type] $inputs \
            [expr {$inverting ? !$polarity : $polarity}]]
        break
    }
}

# home island of a field
# Every gate of a field's test for -32768 comes from one island, the nearest to the field's
# write registers that still has each kind free, so that the wires between them stay short.
set field_kinds {sg13g2_nor4_1 3 sg13g2_nor2_1 1 sg13g2_and4_1 1 sg13g2_inv_1 1 sg13g2_and2_1 1 sg13g2_a21o_1 1
    sg13g2_a21oi_1 2 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 1}
proc home_island {x y} {
    set counts [dict create]
    set places [dict create]
    dict for {kind insts} $::free {
        foreach inst $insts {
            regexp "^${::spare_prefix}(\\d+)_" [$inst getName] -> island
            dict incr counts $island,$kind
            dict set places $island [centre $inst]
        }
    }
    set best ""
    dict for {island place} $places {
        set complete 1
        foreach {kind count} $::field_kinds {
            if {![dict exists $counts $island,$kind] || [dict get $counts $island,$kind] < $count} {
                set complete 0
            }
        }
        if {!$complete} continue
        set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $island
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spares: no island has the kinds of a field's test left"
    }
    return $best
}

# A gate from one island.
proc island_gate {island kind name inputs} {
    foreach inst [dict get $::free $kind] {
        if {[string match "${::spare_prefix}${island}_*" [$inst getName]]} {
            lassign [centre $inst] x y
            set chosen [take $kind $x $y]
            foreach {pin net} $inputs {
                hook $chosen $pin $net
            }
            return [list $chosen [output $chosen eco_$name]]
        }
    }
    error "spares: island $island has no free $kind"
}

# The later of a line's two fields is the one with less setup slack at its write registers in
# the base, and the line's flag is built in its home island.
estimate_parasitics -placement
proc field_slack {line low} {
    set pins {}
    for {set bit $low} {$bit < $low + 16} {incr bit} {
        lappend pins [get_pins "gen_line\\\[$line\\\].u_line.write_data\\\[$bit\\\]\$_DFF_P_/D"]
    }
    set paths [find_timing_paths -to $pins -corner slow -path_delay max -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
}
set later_of {}
for {set line 0} {$line < $lines} {incr line} {
    lappend later_of [expr {[field_slack $line 16] < [field_slack $line 0] ? 0 : 1}]
}

# clipping in each line
# The low 16 bits of a saturated sum are -32768 exactly when bit 15 is set and bits 14 to 0
# are clear. Bit 0 of the write register is then set, and the field counts as clipped, as it
# does on a positive overflow. Every bit of a saturated sum arrives late, since the overflow
# selects it, so the test is two levels deep from bits 15 and 14 and three from the others.
set new_flops {}
set registers {}
set clipped {}
set homes {}
for {set line 0} {$line < $lines} {incr line} {
    set prefix "gen_line\\\[$line\\\].u_line"
    set field_outputs {}
    set field_places {}
    set line_homes {}
    set home_buffers {}
    # Both fields take their tests from their home islands before any other gate of the line
    # is taken, since the overflow taps take the nearest free spare of their kind and could
    # otherwise break up the island that the second field needs.
    set tests {}
    foreach {field low} {sum 16 difference 0} {
        set sum {}
        set places {}
        for {set bit 0} {$bit < 16} {incr bit} {
            set inst [register "$prefix.write_data\\\[[expr {$low + $bit}]\\\]\$_DFF_P_"]
            lappend sum [[$inst findITerm D] getNet]
            lappend places [centre $inst]
        }
        set home [home_island {*}[mean $places]]
        lappend homes "line $line $field: island $home"
        lappend line_homes $home
        # the island's buffer is kept for the field's output to the line's gate
        foreach inst [dict get $free sg13g2_buf_2] {
            if {[string match "${spare_prefix}${home}_*" [$inst getName]]} {
                lappend home_buffers $inst
                dict set free sg13g2_buf_2 [lsearch -all -inline -not -exact [dict get $free sg13g2_buf_2] $inst]
                break
            }
        }
        set zeros {}
        foreach group {0 1 2} {
            lassign [island_gate $home sg13g2_nor4_1 clip_${line}_${field}_zero_$group [list \
                A [lindex $sum [expr {4 * $group}]] B [lindex $sum [expr {4 * $group + 1}]] \
                C [lindex $sum [expr {4 * $group + 2}]] D [lindex $sum [expr {4 * $group + 3}]]]] inst net
            lappend zeros $net
        }
        lassign [island_gate $home sg13g2_nor2_1 clip_${line}_${field}_zero_3 [list A [lindex $sum 12] \
            B [lindex $sum 13]]] inst net
        lappend zeros $net
        lassign [island_gate $home sg13g2_and4_1 clip_${line}_${field}_low_zero [list A [lindex $zeros 0] \
            B [lindex $zeros 1] C [lindex $zeros 2] D [lindex $zeros 3]]] low_inst low_zero
        lassign [island_gate $home sg13g2_inv_1 clip_${line}_${field}_bit14_low [list A [lindex $sum 14]]] inst bit14_low
        lassign [island_gate $home sg13g2_and2_1 clip_${line}_${field}_top [list A [lindex $sum 15] B $bit14_low]] \
            inst top
        set bit0 [register "$prefix.write_data\\\[$low\\\]\$_DFF_P_"]
        lassign [island_gate $home sg13g2_a21o_1 clip_${line}_${field}_bit0 [list A1 $low_zero A2 $top \
            B1 [lindex $sum 0]]] bit0_inst bit0_net
        hook $bit0 D $bit0_net
        dict set tests $field [list $home $low_zero $top]
    }

    foreach field {sum difference} {
        lassign [dict get $tests $field] home low_zero top
        if {![dict exists $overflow_of $line $field]} {
            error "spares: no overflow net of line $line's $field adder has room for a load"
        }
        set source [dict get $overflow_of $line $field]
        if {[lindex $source 0] eq "net"} {
            lassign $source kind overflow polarity
        } else {
            lassign $source kind driver copy inputs polarity
            lassign [gate sg13g2_${copy}_1 clip_${line}_${field}_overflow_copy [list A [lindex $inputs 0] \
                B [lindex $inputs 1]] [list [centre $driver]]] copy_inst overflow
        }
        # The overflow selects every bit of the saturated sum, so its net takes the tap through
        # a spare beside its driver rather than a wire to the far gate.
        if {!$polarity} {
            lassign [gate sg13g2_inv_1 clip_${line}_${field}_overflow [list A $overflow] \
                [list [centre [driver_of $overflow]]]] inverter_inst overflow
        } elseif {[lindex $source 0] eq "net"} {
            lassign [gate sg13g2_buf_2 clip_${line}_${field}_overflow [list A $overflow] \
                [list [centre [driver_of $overflow]]]] buffer_inst overflow
        }
        # The field is clipped on an overflow, or at -32768. The flag takes the inverse from the
        # home island, so that the line's flag is one gate further.
        lassign [island_gate $home sg13g2_a21oi_1 clip_${line}_${field}_kept [list A1 $low_zero A2 $top \
            B1 $overflow]] kept_inst kept
        lappend field_outputs $kept
        lappend field_places [centre $kept_inst]
    }

    # write stage
    set add_write [register "$prefix.add_write\$_DFF_PN0_"]
    lassign [gate sg13g2_inv_1 clip_${line}_no_write [list A [[$add_write findITerm Q] getNet]] \
        [list [centre $add_write]]] no_write_inst no_write
    set later [lindex $later_of $line]
    lassign [island_gate [lindex $line_homes $later] sg13g2_a21oi_1 clip_${line}_write [list \
        A1 [lindex $field_outputs 0] A2 [lindex $field_outputs 1] B1 $no_write]] write_inst write_net
    # A field's inverse comes from a weak gate, so a long wire to the line's gate starts at the
    # buffer of the field's home island.
    lassign [centre $write_inst] write_x write_y
    foreach pin {A1 A2} kept_net [lrange $field_outputs 0 1] buffer [lrange $home_buffers 0 1] {
        set kept_inst [driver_of $kept_net]
        lassign [centre $kept_inst] kept_x kept_y
        lassign [centre $buffer] buffer_x buffer_y
        if {abs($kept_x - $write_x) + abs($kept_y - $write_y) > 100 * $dbu} {
            lappend used [list [$buffer getName] sg13g2_buf_2 [format %.1f [expr {hypot($buffer_x - $kept_x, $buffer_y - $kept_y) / $dbu}]]]
            hook $buffer A $kept_net
            hook $write_inst $pin [output $buffer eco_clip_${line}_[string tolower $pin]_kept]
        } else {
            dict lappend free sg13g2_buf_2 $buffer
        }
    }
    set flop [take_flop [centre $write_inst] clk]
    hook $flop D $write_net
    hook $flop RESET_B [[$add_write findITerm RESET_B] getNet]
    lappend new_flops [list $flop clk]
    lappend registers [list [$flop getName] "gen_line\\\[$line\\\].u_line.write_clipped\$_DFF_PN0_"]
    lappend clipped [output $flop eco_clip_${line}_clipped]
}

# forwarding ahead of hold delays
# Hold repair put delay cells on the nets from the write registers to the banks' write data,
# and the forwarding gates of the accumulate loop share them. A forwarding gate behind such a
# delay moves to the register's own output, which gains it the delay. The loop's shortest
# path still runs through the adder, so no hold margin is lost by it.
set forwarded 0
proc forward_loads {net delayed inverted} {
    set moved {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        set master_name [$master getName]
        if {[regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} $master_name -> type]} {
            set output [[$load findITerm [expr {[string match inv_* $type] ? "Y" : "X"}]] getNet]
            if {$output ne "NULL"} {
                set now_delayed [expr {$delayed || [string match dlygate* $type]
                    || [string match hold* [$load getName]]}]
                lappend moved {*}[forward_loads $output $now_delayed [expr {[string match inv_* $type] ? !$inverted : $inverted}]]
            }
        } elseif {$delayed && !$inverted && ![$master isBlock] && ![$master isSequential]} {
            lappend moved $iterm
        }
    }
    return $moved
}
for {set line 0} {$line < $lines} {incr line} {
    for {set bit 0} {$bit < 32} {incr bit} {
        set inst [register "gen_line\\\[$line\\\].u_line.write_data\\\[$bit\\\]\$_DFF_P_"]
        set q [[$inst findITerm Q] getNet]
        foreach iterm [forward_loads $q 0 0] {
            hook [$iterm getInst] [[$iterm getMTerm] getName] $q
            incr forwarded
        }
    }
}

# sticky flag, cleared by the core reset alone
# Its flop sits beside the ring's synchronizers, so that the long wires carry the six line
# flags, which have the whole clock period.
set ring_sync [register "u_register_ring.u_table_loaded_sync.first_stage\$_DFF_PN0_"]
set flag [take_flop [centre $ring_sync] clk]
set flag_q [output $flag eco_overflow]
set line_places [lmap net $clipped {centre [driver_of $net]}]
lassign [gate sg13g2_or4_1 overflow_lines [list A [lindex $clipped 0] B [lindex $clipped 1] C [lindex $clipped 2] \
    D [lindex $clipped 3]] [lrange $line_places 0 3]] lines_inst lines_net
lassign [gate sg13g2_or4_1 overflow_next [list A $lines_net B [lindex $clipped 4] C [lindex $clipped 5] D $flag_q] \
    [list [centre $lines_inst] {*}[lrange $line_places 4 5] [centre $flag]]] next_inst next_net
hook $flag D $next_net
set core_reset [register "u_output_merge.out_valid\$_DFF_PN0_"]
hook $flag RESET_B [[$core_reset findITerm RESET_B] getNet]
lappend new_flops [list $flag clk]
lappend registers [list [$flag getName] "overflow\$_DFFE_PN0P_"]

# status bit 2 through two ring_clk flops
set ring_reset [[$ring_sync findITerm RESET_B] getNet]
set first [take_flop [centre $ring_sync] ring_clk]
hook $first D $flag_q
hook $first RESET_B $ring_reset
set first_q [output $first eco_overflow_first]
set second [take_flop [centre $first] ring_clk]
hook $second D $first_q
hook $second RESET_B $ring_reset
set second_q [output $second eco_overflow_ring]
lappend new_flops [list $first ring_clk] [list $second ring_clk]
lappend registers [list [$first getName] "u_register_ring.u_overflow_sync.first_stage\$_DFF_PN0_"] \
    [list [$second getName] "u_register_ring.u_overflow_sync.q\$_DFF_PN0_"]

set status [register "u_register_ring.shift_status\\\[2\\\]\$_DFF_PN0_"]
set capture [reference_net {port ring_capture}]
lassign [gate sg13g2_a21o_1 status_overflow [list A1 $capture A2 $second_q B1 [[$status findITerm D] getNet]] \
    [list [centre $status] [centre $second]]] status_inst status_net
hook $status D $status_net

# clock, reset and scan enable pins
# Each flop joins the nearest leaf of the tree that drives the same pin of other flops, where
# the leaf has room under the fanout limit. No clock, reset or scan enable buffer is added.
proc tree_root {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    error "spares: [$net getName] is behind 64 buffers"
}

set scan_enable [$block findNet scan_en]
set leaf_report {}
foreach entry $new_flops {
    lassign $entry flop clock
    set reset_root [tree_root [[$flop findITerm RESET_B] getNet]]
    hook $flop RESET_B [nearest_leaf $reset_root $flop RESET_B $max_fanout]
    set leaf [nearest_leaf [[$block findBTerm $clock] getNet] $flop CLK $max_fanout]
    hook $flop CLK $leaf
    hook $flop SCE [nearest_leaf $scan_enable $flop SCE $max_fanout]
    lappend leaf_report [list [$flop getName] $clock [$leaf getName] [loads $leaf]]
}

# scan chains
# A new flop goes into a chain of its clock ahead of a scan flop of that chain, and takes over
# that flop's scan input. The core chains must stay within one flop of each other, so the new
# core flops go one at a time into the shortest chains, each pair of flop and chain taken by the
# least distance. The overflow synchronizer goes in as one segment, so that no chain ends on
# its first stage.
set chain_lengths [dict create]
set chain_ends [dict create]
set file [open $::env(ECO_BASE_BUILD)/chains.txt]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line chain length head_name tail_name
    dict set chain_lengths $chain $length
    dict set chain_ends $chain [list $head_name $tail_name]
}
close $file
set ring_chain [expr {[dict size $chain_lengths] - 1}]

# the chain of every flop, from each element's source traced back to a scan_in port
set source_of [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match $spare_prefix* [$inst getName]] || ![string match sg13g2_*df* $master_name]} continue
    set pin [expr {[string match sg13g2_sdf* $master_name] ? "SCD" : "D"}]
    set source [behind_buffers [[$inst findITerm $pin] getNet]]
    if {[lindex $source 0] eq "port"} {
        dict set source_of [$inst getName] [list port [lindex $source 1]]
    } elseif {[lindex $source 0] eq "pin" && [lindex $source 2] eq "Q"} {
        set previous [lindex $source 1]
        if {[catch {$previous getName} previous_name]} {
            set previous_name $previous
        }
        dict set source_of [$inst getName] [list flop $previous_name]
    }
}
set chain_of [dict create]
proc chain_of {name} {
    set path {}
    while {![dict exists $::chain_of $name]} {
        if {![dict exists $::source_of $name]} {
            error "spares: $name follows no flop"
        }
        lappend path $name
        if {[llength $path] > 100000} {
            error "spares: a chain runs in a ring"
        }
        lassign [dict get $::source_of $name] kind from
        if {$kind eq "port"} {
            if {![regexp {^scan_in\[(\d+)\]$} $from -> chain]} {
                error "spares: a chain starts at $from"
            }
            dict set ::chain_of $name $chain
            break
        }
        set name $from
    }
    set chain [dict get $::chain_of $name]
    foreach step $path {
        dict set ::chain_of $step $chain
    }
    return $chain
}
set places_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop && ![string match $spare_prefix* [$inst getName]]} {
        dict lappend places_of [chain_of [$inst getName]] [list [$inst getName] {*}[centre $inst]]
    }
}

# the nearest scan flop of a chain to a flop, and its distance
proc nearest_of_chain {inst chain} {
    lassign [centre $inst] x y
    set best ""
    foreach entry [dict get $::places_of $chain] {
        lassign $entry name cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc insert_segment {segment chain after_name distance} {
    set after [$::block findInst $after_name]
    set head [lindex $segment 0]
    set tail [lindex $segment end]
    hook $head SCD [[$after findITerm SCD] getNet]
    set previous $head
    foreach flop [lrange $segment 1 end] {
        hook $flop SCD [[$previous findITerm Q] getNet]
        set previous $flop
    }
    hook $after SCD [[$tail findITerm Q] getNet]
    dict set ::chain_lengths $chain [expr {[dict get $::chain_lengths $chain] + [llength $segment]}]
    if {[lindex [dict get $::chain_ends $chain] 0] eq $after_name} {
        dict set ::chain_ends $chain [list [$head getName] [lindex [dict get $::chain_ends $chain] 1]]
    }
    lappend ::scan_report [format "%s: chain %d ahead of %s, %.0f um" [$head getName] $chain $after_name \
        [expr {$distance / $::dbu}]]
}

set scan_report {}
set core_segments [lmap entry [lrange $new_flops 0 end-2] {lindex $entry 0}]
while {[llength $core_segments]} {
    set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chain_lengths] {
        expr {$chain == $ring_chain ? 1e9 : [dict get $chain_lengths $chain]}}]]
    set best ""
    foreach flop $core_segments {
        dict for {chain length} $chain_lengths {
            if {$chain == $ring_chain || $length != $shortest} continue
            lassign [nearest_of_chain $flop $chain] after distance
            if {$best eq "" || $distance < [lindex $best 3]} {
                set best [list $flop $chain $after $distance]
            }
        }
    }
    lassign $best flop chain after distance
    insert_segment [list $flop] $chain $after $distance
    set core_segments [lsearch -all -inline -not -exact $core_segments $flop]
}
lassign [nearest_of_chain $first $ring_chain] after distance
insert_segment [list $first $second] $ring_chain $after $distance
set core_lengths [lmap chain [dict keys $chain_lengths] {
    expr {$chain == $ring_chain ? [dict get $chain_lengths 0] : [dict get $chain_lengths $chain]}}]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    error "spares: the core chains differ by more than one flop"
}

# long nets
# A new net's sink that lies further from the driver than a flop or gate of the islands drives
# well is moved behind a free spare buffer on the way, near the middle, as often as it takes.
set reach_limit [expr {600 * $dbu}]
set buffers 0
set unbuffered {}
proc split_long {net} {
    set driver [driver_of $net]
    lassign [centre $driver] dx dy
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        lassign [centre $sink] sx sy
        if {abs($dx - $sx) + abs($dy - $sy) <= $::reach_limit} continue
        set buffer [take_between sg13g2_buf_2 [list $dx $dy] [list $sx $sy] middle]
        if {$buffer eq ""} {
            lappend ::unbuffered [$net getName]
            continue
        }
        hook $buffer A $net
        set out [output $buffer eco_buffer_[incr ::buffers]]
        hook $sink [[$iterm getMTerm] getName] $out
        split_long $out
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [string match eco_* $name]} {
        split_long $net
    }
}

# checks
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[loads $net] > $max_fanout && ![string match ${spare_prefix}*_tie_* $name]} {
        error "spares: $name has [loads $net] loads"
    }
}

set file [open $build_dir/chains.txt w]
puts $file "# written by flow/eco_spares.tcl: chain, length in flops, first and last flop in shift order"
foreach chain [lsort -integer [dict keys $chain_lengths]] {
    puts $file [list $chain [dict get $chain_lengths $chain] {*}[dict get $chain_ends $chain]]
}
close $file

set file [open $build_dir/2_spares_nets.txt w]
puts $file "# written by flow/eco_spares.tcl: nets whose pins changed, and whether the net is new, lost a pin or only gained pins"
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        set change [expr {[dict exists $created $name] ? "new" : [dict exists $lost $name] ? "lost" : "gained"}]
        puts $file [list net $name $change]
    }
}
close $file

# The registers of the patched RTL that the spare flops stand for, for the equivalence check.
set file [open $build_dir/2_spares_registers.txt w]
puts $file "# written by flow/eco_spares.tcl: spare flop, register of the patched RTL's synthesis"
foreach entry $registers {
    puts $file $entry
}
close $file

set file [open $build_dir/2_spares_used.txt w]
puts $file "# written by flow/eco_spares.tcl: spare, kind, distance in um from the cells it joins"
foreach entry $used {
    puts $file $entry
}
close $file

foreach line $homes {
    puts "spares: $line"
}
foreach line $leaf_report {
    puts "spares: [lindex $line 0] on [lindex $line 1] leaf [lindex $line 2], [lindex $line 3] loads"
}
foreach line $scan_report {
    puts "spares: $line"
}
set kinds [dict create]
foreach entry $used {
    dict incr kinds [lindex $entry 1]
}
puts "spares: $forwarded forwarding gates moved ahead of hold delays"
if {[llength $unbuffered]} {
    puts "spares: no spare buffer on the way for long nets [lsort -unique $unbuffered]"
}
puts "spares: [llength $used] spares used ([join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]), $buffers buffers on long nets, [dict size $touched] nets touched"

save_stage 2_spares
write_figures 2_spares [list forwarding_moved $forwarded spares_used [llength $used] long_net_buffers $buffers nets_touched [dict size $touched]]
