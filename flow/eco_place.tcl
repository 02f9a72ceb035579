source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_common.tcl
set_thread_count $::env(ECO_THREADS)

read_db $build_dir/3_scan.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# new cells and changed nets of the earlier steps
set new_cells [dict create]
set touched [dict create]
foreach list {2_patch_nets.txt 3_scan_nets.txt} {
    set file [open $build_dir/$list]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign $line kind name
        if {$kind eq "cell"} {
            dict set new_cells $name 1
        } else {
            dict set touched $name 1
        }
    }
    close $file
}

# start
set start [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} continue
    dict set start $inst [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient]]
}

# fill
# Fill cells are taken out while the new cells find room, and those that still fit go back
# under their own names, so that they neither move nor count as new.
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        lappend fillers [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
        dict unset start $inst
        odb::dbInst_destroy $inst
    }
}

# Every cell but the new ones is locked while the new ones are legalized, and set back after.
proc lock_existing {} {
    dict for {inst entry} $::start {
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq [lindex $entry 1]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_existing {} {
    dict for {inst entry} $::start {
        $inst setPlacementStatus [lindex $entry 2]
    }
}
lock_existing
detailed_placement
unlock_existing
check_placement -verbose

# timing of the patched cones before routing
estimate_parasitics -placement
set loop_placed [loop_slack]
puts [format "place: accumulate loop %.3f ns after the change, placement estimate" $loop_placed]
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -to [get_cells -quiet *u_line.write_data*] > $build_dir/5_place_loop.rpt

# repair
# Only the new cells may be sized or buffered: every other cell and net is dont_touch for the
# repair, and the new buffers join the new cells.
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair $inst 1
}
set patched_nets [dict create]
foreach name [dict keys $new_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set patched_nets [$iterm getNet] 1
        }
    }
}
# A base gate that drives a patched net may be resized, since the new cells it now drives can
# stand far from it. It keeps its place unless legalizing the larger cell moves it.
set sizable [dict create]
dict for {net value} $patched_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] && ![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]
                && ![string match sg13g2_*df* $master_name] && ![string match sg13g2_*lgcp* $master_name]
                && [$net getSigType] eq "SIGNAL"} {
            dict set sizable $inst 1
        }
    }
}
set kept_untouched {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && ![dict exists $sizable $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_untouched $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $patched_nets $net] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
# The new cells stand where the rows had room, up to 250 um from the cone they replace. On
# those long nets the router's detours cost up to 0.3 ns against the placement estimate, and
# sign-off's extraction reads them up to 0.6 ns slower than the flow's and with up to a third
# more capacitance. The repair therefore keeps half the slew and capacitance limits and 1.0 ns
# of setup in hand.
repair_design -slew_margin 50 -cap_margin 50
repair_timing -setup -hold -setup_margin 1.0 -hold_margin 0.03
foreach inst $kept_untouched {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set repair_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $before_repair $inst]} {
        dict set new_cells [$inst getName] 1
        incr repair_cells
    }
}
lock_existing
detailed_placement
unlock_existing
check_placement -verbose

estimate_parasitics -placement
set loop_repaired [loop_slack]
puts [format "place: accumulate loop %.3f ns after repair, placement estimate, %d repair cells" $loop_repaired $repair_cells]

# moves and sizes of the cells that were there
set moved 0
set resized 0
dict for {inst entry} $start {
    lassign $entry location master_name
    if {[$inst getLocation] ne $location} {
        incr moved
        dict set touched_cells $inst 1
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        incr resized
        dict set touched_cells $inst 1
    }
}
if {$moved > 400} {
    error "place: $moved cells of the base moved, over the ECO's limit of 400"
}

# fill back
# A filler goes back where no cell now stands, and new fillers close the gaps.
set dbu [$block getDbUnitsPerMicron]
set restored 0
set occupied [dict create]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} continue
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        dict set occupied [$box yMin],$x 1
    }
}
foreach filler $fillers {
    lassign $filler name master_name location orient
    set master [[ord::get_db] findMaster $master_name]
    lassign $location x0 y0
    set free 1
    for {set x $x0} {$x < $x0 + [$master getWidth]} {incr x $site_width} {
        if {[dict exists $occupied $y0,$x]} {
            set free 0
            break
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# nets to route again
set file [open $build_dir/5_place_nets.txt w]
puts $file "# written by flow/eco_place.tcl: nets whose pins are new, changed or moved"
foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
if {[info exists touched_cells]} {
    foreach inst [dict keys $touched_cells] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} {
        puts $file [list net $name]
    }
}
close $file

puts "place: [dict size $new_cells] new cells, $moved cells of the base moved, $resized resized"
puts "place: [llength $fillers] fillers taken out, $restored put back, [dict size $touched] nets to route again"
set figures [report_stage_timing 5_place "propagated clocks, placement estimates, after the ECO's placement"]
save_stage 5_place
write_figures 5_place [concat [list loop_slack_placed [format %.3f $loop_placed] loop_slack_repaired \
    [format %.3f $loop_repaired] new_cells [dict size $new_cells] cells_moved $moved cells_resized $resized \
    repair_cells $repair_cells] $figures]
