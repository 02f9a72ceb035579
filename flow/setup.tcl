set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
source $flow_dir/settings.tcl
source $flow_dir/views.tcl

# corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
}

proc read_constraints {} {
    foreach sdc $::env(FLOW_SDC) {
        read_sdc $sdc
    }
    source $::platform_views/setRC.tcl
    set_routing_layers -signal $::bottom_signal_layer-$::top_signal_layer

    # The SRAM inputs get 0.1 ns of hold margin beyond the clock's uncertainty in every repair,
    # because their hold times are long and vary most between the corners.
    set_clock_uncertainty -hold 0.15 [get_pins {*/A_CLK */B_CLK}]
}

# Steps that need a command of the layout tool's own are kept with the tool, one file a step.
# A step whose file is missing is left out, and the log says so.
proc run_hook {name} {
    set path $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $path]} {
        uplevel #0 [list source $path]
    } else {
        puts "hook: no $path, so $name is left out"
    }
}

# layer adjustments of every global route
# Crowding Metal2 slows detailed routing most, since every pin is reached through it, so the
# global route leaves part of its tracks free. Adjustments of 0.65, 0.5 and 0.15 overflowed
# by 1,900 to 2,700 tracks at the junctions of the corridor with the bands and in the gaps of
# the centre rows; 0.4, 0.3 and 0.1 left about 100.
proc set_routing_adjustments {} {
    set_global_routing_layer_adjustment Metal2 0.4
    set_global_routing_layer_adjustment Metal3 0.3
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
}

# The router keeps the tracks and the use of each gcell in the database, and overflow is the
# use over the tracks, summed over all gcells. With a file, each gcell goes to it as well.
proc global_route_overflow {{file ""}} {
    set grid [[ord::get_db_block] getGCellGrid]
    set tech [[ord::get_db] getTech]
    set overflow 0
    foreach name {Metal2 Metal3 Metal4 Metal5} {
        set layer [$tech findLayer $name]
        for {set row 0} {$row < [llength [$grid getGridY]]} {incr row} {
            for {set column 0} {$column < [llength [$grid getGridX]]} {incr column} {
                set tracks [expr {int([$grid getCapacity $layer $column $row])}]
                set use [expr {int([$grid getUsage $layer $column $row])}]
                if {$file ne ""} {
                    puts $file "$name $column $row $tracks $use"
                }
                if {$use > $tracks} {
                    incr overflow [expr {$use - $tracks}]
                }
            }
        }
    }
    return $overflow
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# stage figures
set stage_start [clock milliseconds]

proc peak_memory_mb {} {
    set file [open /proc/self/status]
    set text [read $file]
    close $file
    if {![regexp {VmHWM:\s+(\d+) kB} $text -> kilobytes]} {
        error "no peak memory in /proc/self/status"
    }
    return [expr {$kilobytes / 1024}]
}

# standard cells without fill, in um2
proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Timing of a stage: setup at the slow corner, hold at both, the worst and total slack of the
# failing ends of each (report_wns and report_tns take the worst of both corners), and the ends
# that fail. The figures go to NAME.figures as well.
proc report_stage_timing {name note} {
    set report $::build_dir/${name}_timing.rpt
    set file [open $report w]
    puts $file "$note: setup at the slow corner, hold at the fast corner"
    close $file
    report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> $report
    report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
    set figures {}
    set file [open $report a]
    foreach {corner delay key} {slow max setup fast min hold_fast slow min hold_slow} {
        set worst_path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set worst [tcl::mathfunc::min {*}[lmap path $worst_path {get_property $path slack}]]
        set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        set line [format "%s %s: worst %.3f ns, %d failing ends, total %.3f ns" $corner $delay $worst [llength $paths] $total]
        puts $file $line
        puts "$name: $line"
        lappend figures ${key}_wns [format %.3f $worst] ${key}_tns [format %.3f $total] ${key}_failing [llength $paths]
    }
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    report_checks -corner slow -path_delay max -group_path_count 2000 -slack_max 0 -format end > $::build_dir/${name}_setup_ends.rpt
    report_checks -corner fast -path_delay min -group_path_count 2000 -slack_max 0 -format end > $::build_dir/${name}_hold_ends.rpt
    return $figures
}

proc write_figures {name figures} {
    set file [open $::build_dir/$name.figures w]
    puts $file "seconds [expr {([clock milliseconds] - $::stage_start) / 1000}]"
    puts $file "peak_mb [peak_memory_mb]"
    puts $file [format "cell_area_um2 %.0f" [cell_area]]
    foreach {key value} $figures {
        puts $file "$key $value"
    }
    close $file
}
