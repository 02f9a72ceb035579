# spare islands
# Islands go where the registers that a later fix is most likely to touch stand, and the spares
# are legalized into the free sites around them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# target registers
set targets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $spare_targets {
        if {[regexp "^$pattern" $name]} {
            lappend targets [centre_of $inst]
            break
        }
    }
}
if {![llength $targets]} {
    error "spares: no target registers"
}

# island centres
# A greedy cover of the targets by circles about other targets. An island's cells spread by
# some 30 um when they are legalized, so the circles are that much smaller than the reach.
proc cover {targets radius} {
    set bins [dict create]
    set index 0
    foreach target $targets {
        lassign $target x y
        dict lappend bins [expr {int($x / $radius)}],[expr {int($y / $radius)}] $index
        incr index
    }
    set neighbours {}
    set counts {}
    foreach target $targets {
        lassign $target x y
        set column [expr {int($x / $radius)}]
        set row [expr {int($y / $radius)}]
        set near {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [expr {$column + $dx}],[expr {$row + $dy}]
                if {![dict exists $bins $key]} continue
                foreach other [dict get $bins $key] {
                    lassign [lindex $targets $other] ox oy
                    if {hypot($ox - $x, $oy - $y) <= $radius} {
                        lappend near $other
                    }
                }
            }
        }
        lappend neighbours $near
        lappend counts [llength $near]
    }
    set covered [lrepeat [llength $targets] 0]
    set centres {}
    while {1} {
        set best -1
        set best_count 0
        for {set candidate 0} {$candidate < [llength $targets]} {incr candidate} {
            if {[lindex $counts $candidate] > $best_count} {
                set best $candidate
                set best_count [lindex $counts $candidate]
            }
        }
        if {$best < 0} break
        lappend centres [lindex $targets $best]
        foreach target [lindex $neighbours $best] {
            if {[lindex $covered $target]} continue
            lset covered $target 1
            foreach candidate [lindex $neighbours $target] {
                lset counts $candidate [expr {[lindex $counts $candidate] - 1}]
            }
        }
    }
    return $centres
}

# cells
# Each input is tied low through a tie cell of its island, at most spare_tie_fanout inputs a
# tie. A low reset holds every spare flop at 0. Gates are dont_touch, so that no repair removes
# or resizes them. The flops stay free, because the tree builder stops at a dont_touch flop.
set tie_master [$db findMaster $spare_tie]
set spare_count 0
set tie_count 0
set island 0
set new_spares [dict create]
set island_inputs [dict create]
proc add_island {x y} {
    upvar #0 block block db db spare_island spare_island spare_prefix spare_prefix island island \
        spare_count spare_count
    set inputs {}
    foreach {kind count} $spare_island {
        set master [$db findMaster $kind]
        if {$master eq "NULL"} {
            error "spares: no cell $kind"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set name $spare_prefix${island}_[string range $kind 7 end]_$copy
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
            $inst setPlacementStatus PLACED
            dict set ::new_spares $name 1
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT"} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
            incr spare_count
        }
    }
    dict set ::island_inputs $island $inputs
    incr island
}

# Ties are placed once the island's gates are legal, each at the middle of the inputs that it
# drives, which are neighbours in the island's rows.
proc add_ties {island} {
    upvar #0 block block spare_prefix spare_prefix tie_count tie_count tie_master tie_master \
        spare_tie_fanout spare_tie_fanout
    set inputs {}
    foreach iterm [dict get $::island_inputs $island] {
        lassign [centre_of [$iterm getInst]] x y
        lappend inputs [list $y $x [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    set inputs [lsort -integer -index 1 $inputs]
    set inputs [lsort -integer -index 0 $inputs]
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set group [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 0]
        }
        set tie [odb::dbInst_create $block $tie_master $spare_prefix${island}_tie_$tie_index]
        $tie setLocation [expr {$sum_x / [llength $group] - [$tie_master getWidth] / 2}] \
            [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        dict set ::new_spares [$tie getName] 1
        set net [odb::dbNet_create $block $spare_prefix${island}_tie_${tie_index}_low]
        foreach mterm [$tie_master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                [$tie findITerm [$mterm getName]] connect $net
            }
        }
        foreach entry $group {
            [[$block findInst [[lindex $entry 2] getName]] findITerm [lindex $entry 3]] connect $net
        }
        $net setDoNotTouch 1
        $tie setDoNotTouch 1
        incr tie_index
        incr tie_count
    }
    foreach entry $inputs {
        set inst [$block findInst [[lindex $entry 2] getName]]
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
}

# The new spares are legalized with every other cell locked, so that no cell moves.
proc legalize_spares {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_spares [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set ::new_spares [dict create]
}

# Targets that legalization left out of reach of a kind get islands of their own, round by
# round. The reach is held to 5 um less than the rule here, for the diodes that may still move
# cells.
set centres [cover $targets [expr {($spare_reach - 35.0) * $dbu}]]
set held_reach [expr {($spare_reach - 5.0) * $dbu}]
for {set round 1} {$round <= 4} {incr round} {
    set first_island $island
    foreach centre $centres {
        add_island {*}$centre
    }
    global_connect
    legalize_spares
    for {set index $first_island} {$index < $island} {incr index} {
        add_ties $index
    }
    global_connect
    legalize_spares
    set spares_of [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^${spare_prefix}\\d+_" [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
            dict lappend spares_of [[$inst getMaster] getName] [centre_of $inst]
        }
    }
    set missed {}
    foreach target $targets {
        lassign $target x y
        dict for {kind places} $spares_of {
            set near 0
            foreach place $places {
                if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $held_reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend missed $target
                break
            }
        }
    }
    puts "spares: round $round, $island islands, [llength $missed] target registers out of reach"
    if {![llength $missed]} break
    set centres [cover $missed [expr {($spare_reach - 35.0) * $dbu}]]
}
if {[llength $missed]} {
    error "spares: [llength $missed] target registers out of reach after four rounds"
}
check_placement -verbose

set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "spares: %d spare cells and %d tie cells in %d islands, %.0f um2" $spare_count $tie_count $island $spare_area]
set spare_figures [list spare_cells $spare_count spare_ties $tie_count spare_islands $island \
    spare_area_um2 [format %.0f $spare_area]]
