source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_common.tcl
set_thread_count $::env(ECO_THREADS)

read_db $::env(ECO_BASE_BUILD)/9_final.odb
read_constraints
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# loop slack before the change, on extracted wires as the last step sees it and on placement
# estimates as the placement step sees it
extract_parasitics -ext_model_file $platform_views/rcx_patterns.rules -for_timing
set loop_extracted [loop_slack]
estimate_parasitics -placement
set loop_before [loop_slack]
puts [format "patch: accumulate loop %.3f ns before the change, extracted, %.3f ns on placement estimates" \
    $loop_extracted $loop_before]

# patch
set patch_file $build_dir/2_patch_cones.txt
set file [open $patch_file]
set records {}
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend records $line
}
close $file

set new_cells {}
set touched [dict create]
foreach record $records {
    set words $record
    switch [lindex $words 0] {
        remove {
            error "patch: [lindex $words 1] is gone from the patched netlist, and a register that leaves its scan chain needs the chain mended by hand"
        }
        register - gate {
            lassign $words kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
                error "patch: cannot create $name as a $master_name"
            }
            lappend new_cells [odb::dbInst_create $block $master $name]
        }
        output {
            lassign $words kind name pin net_name
            set net [odb::dbNet_create $block $net_name]
            if {$net eq "NULL"} {
                error "patch: the layout has a net $net_name already"
            }
            [[$block findInst $name] findITerm $pin] connect $net
        }
        net {
            if {[odb::dbNet_create $block [lindex $words 1]] eq "NULL"} {
                error "patch: the layout has a net [lindex $words 1] already"
            }
        }
    }
}

# connections
# A reset pin of a new flop waits for its place, since it joins the nearest leaf of its tree.
set ties 0
set old_nets {}
set tree_pins {}
foreach record $records {
    set words $record
    set kind [lindex $words 0]
    if {$kind ni {connect endpoint tree}} continue
    lassign $words kind name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: $name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $name has no pin $pin"
    }
    set reference [lrange $words 3 end]
    if {[lindex $reference 0] eq "tie"} {
        set net [tie_net [lindex $reference 1] $name.$pin]
        incr ties
    } else {
        set net [reference_net $reference]
    }
    if {$kind eq "tree"} {
        lappend tree_pins $iterm $net
        continue
    }
    if {$kind eq "endpoint"} {
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend old_nets $old
        }
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# places of the new cells
# Each new cell starts at the middle of the cells it connects to and is drawn, over a few
# rounds, to the middle of its neighbours. Nets with many pins, such as resets, do not pull.
set positions [dict create]
foreach inst $new_cells {
    dict set positions $inst {}
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pins [$net getITerms]
            if {[llength $pins] > 24} continue
            foreach other $pins {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $positions $other_inst]} {
                    set place [dict get $positions $other_inst]
                    if {![llength $place]} continue
                } else {
                    set box [$other_inst getBBox]
                    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
                set sum_x [expr {$sum_x + [lindex $place 0]}]
                set sum_y [expr {$sum_y + [lindex $place 1]}]
                incr count
            }
        }
        dict set next $inst [expr {$count ? [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] : {}}]
    }
    set positions $next
}
set unplaced 0
foreach inst $new_cells {
    set place [dict get $positions $inst]
    if {![llength $place]} {
        incr unplaced
        continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}
if {$unplaced} {
    error "patch: $unplaced new cells connect to nothing placed"
}

# reset pins of new flops
foreach {iterm net} $tree_pins {
    set leaf [nearest_leaf $net [$iterm getInst] [[$iterm getMTerm] getName] 8]
    $iterm connect $leaf
    dict set touched [$leaf getName] 1
}

# tie cells next to their loads
foreach inst [$block getInsts] {
    if {[string match eco_tie_* [$inst getName]]} {
        set load [lindex [[[$inst findITerm [tie_pin $inst]] getNet] getITerms] end]
        set box [[$load getInst] getBBox]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
    }
}

# dead logic
# Every cell whose outputs nobody reads any more goes, repair buffers and antenna diodes
# included, until a register, macro, clock gate, port or kept cell is met.
set swept_cells {}
foreach net $old_nets {
    sweep $net
}
foreach net $old_nets {
    if {![catch {$net getName} name] && [$block findNet $name] eq $net} {
        dict set touched $name 1
    }
}
global_connect

# touched nets and new cells for the later steps
set file [open $build_dir/2_patch_nets.txt w]
puts $file "# written by flow/eco_patch.tcl: new cells and nets whose pins changed"
foreach inst $new_cells {
    puts $file [list cell [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} {
        puts $file [list net $name]
    }
}
close $file

set registers [llength [lsearch -all $records {register *}]]
set gates [llength [lsearch -all $records {gate *}]]
set endpoints [llength [lsearch -all $records {endpoint *}]]
puts "patch: $endpoints register pins take new cones, $registers new flops, $gates new gates, $ties tie cells"
puts "patch: [llength $swept_cells] cells swept as dead logic, [dict size $touched] nets changed"
puts "patch: swept [lsort $swept_cells]"

save_stage 2_patch
write_figures 2_patch [list loop_slack_extracted [format %.3f $loop_extracted] \
    loop_slack_placed [format %.3f $loop_before] new_flops $registers new_gates $gates \
    swept_cells [llength $swept_cells] changed_pins $endpoints]
