source [file join [file dirname [info script]] setup.tcl]

set stage $::env(PATH_GROUPS_STAGE)
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$stage eq "9_final"} {
    extract_parasitics -ext_model_file $platform_views/rcx_patterns.rules -for_timing
} elseif {$stage eq "7_global_route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

proc instance_of {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        return ""
    }
    return [get_full_name [get_property $pin instance]]
}

# Register names without bit indices and the generated suffix, so that the bits of one bus
# and the six lines fold into one stem.
proc stem {name} {
    regsub {\$_.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[]} name
    return $name
}

proc clock_name {clock} {
    if {$clock eq ""} {
        return none
    }
    return [get_full_name $clock]
}

proc is_macro {instance} {
    if {$instance eq ""} {
        return 0
    }
    return [[[$::block findInst $instance] getMaster] isBlock]
}

# path groups of the specification's budget section
proc path_group {path} {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [instance_of $start_pin]
    set end [instance_of $end_pin]
    set start_clock [clock_name [get_property $path startpoint_clock]]
    set end_clock [clock_name [get_property $path endpoint_clock]]
    if {$start eq "" || $end eq ""} {
        set port [get_full_name [expr {$start eq "" ? $start_pin : $end_pin}]]
        switch -glob -- $port {
            grp_* {return "ports, group inputs"}
            out_* {return "ports, serializer outputs"}
            ring_* {return "ports, ring"}
            scan_* {return "ports, scan (the flow's budget)"}
        }
        return "ports, clock and reset"
    }
    if {$start_clock ne $end_clock} {
        return "ring crossings"
    }
    if {[get_full_name $end_pin] ne "" && [string match */RESET_B [get_full_name $end_pin]]} {
        return "reset recovery"
    }
    if {[is_macro $end]} {
        return "SRAM inputs"
    }
    if {[is_macro $start]} {
        return "SRAM read"
    }
    set line ""
    regexp {^gen_line\[([0-9])\]} $end -> line
    switch -regexp -- $end {
        {u_line\.u_filter\.partial} {return "filter products and sums of four"}
        {u_line\.u_filter\.filtered} {return "filter final sum and saturation"}
        {u_line\.u_filter\.} {return "filter weight select"}
        {u_line\.(lanes|stream_|filter_depth|filter_offset)} {return "history lanes and line stream"}
        {u_line\.write_data\[} {return "accumulate loop and forwarding, line $line"}
        {u_line\.} {return "line address and control pipeline"}
        {u_estimator\.first_sum} {return "estimator correlators, first pass"}
        {u_estimator\.second_sum} {return "estimator correlators, second pass"}
        {u_estimator\.(group_best|group_valid)} {return "peak search"}
        {u_estimator\.lag} {return "lag update"}
        {u_estimator\.} {return "estimator store and window"}
        {^u_output_merge\.} {return "output merge"}
        {^u_register_ring\.} {return "register ring, $end_clock"}
        {^u_group_input\.} {return "group input"}
        {^u_core_reset\.} {return "reset synchronizer"}
        {^spare_} {return "spares"}
    }
    return "other"
}

# where a path's time goes: clock latency at both ends, clock to output, logic, buffers and
# inverters, wires, and the setup time with uncertainty and derates
proc path_breakdown {path} {
    set points [get_property $path points]
    set launch_pin [get_property [lindex $points 0] pin]
    set launch [instance_of $launch_pin]
    set launch_latency 0.0
    if {$launch ne "" && ![is_macro $launch]} {
        set clock_pin [get_pins -quiet $launch/CLK]
        if {[llength $clock_pin]} {
            set launch_latency [get_property $clock_pin arrival_max_rise]
        }
    } elseif {[is_macro $launch]} {
        foreach name {A_CLK B_CLK} {
            set clock_pin [get_pins -quiet $launch/$name]
            if {[llength $clock_pin]} {
                set launch_latency [get_property $clock_pin arrival_max_rise]
            }
        }
    }
    set first [get_property [lindex $points 0] arrival]
    set logic 0.0
    set buffers 0.0
    set wires 0.0
    set cells 0
    set logic_cells 0
    set previous $first
    set previous_instance $launch
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set instance [instance_of $pin]
        set delay [expr {$arrival - $previous}]
        if {$instance eq $previous_instance && $instance ne ""} {
            set master [get_property [get_cells $instance] ref_name]
            incr cells
            if {[regexp {^sg13g2_(buf|inv|dlygate|dlyg)} $master]} {
                set buffers [expr {$buffers + $delay}]
            } else {
                set logic [expr {$logic + $delay}]
                incr logic_cells
            }
        } else {
            set wires [expr {$wires + $delay}]
        }
        set previous $arrival
        set previous_instance $instance
    }
    set capture_latency 0.0
    set capture_pin [get_property $path endpoint_clock_pin]
    if {$capture_pin ne "" && [llength $capture_pin]} {
        set capture_latency [get_property $capture_pin arrival_max_rise]
    }
    set required [get_property $path required]
    set arrival [get_property $path arrival]
    set end_clock [get_property $path endpoint_clock]
    set end_period [expr {$end_clock eq "" ? 0.0 : [get_property $end_clock period]}]
    set setup [expr {$end_period + $capture_latency - $required}]
    return [list $cells $logic_cells $launch_latency [expr {$first - $launch_latency}] $logic $buffers $wires \
        $capture_latency $setup]
}

set paths [find_timing_paths -corner slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e9]

# figures by group
set groups {}
foreach path $paths {
    set group [path_group $path]
    set slack [get_property $path slack]
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 1e9 0.0 0]
    }
    lassign [dict get $groups $group] count worst total failing
    incr count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
    }
    dict set groups $group [list $count $worst $total $failing]
}

set report [open $build_dir/${stage}_groups.rpt w]
puts $report [format "%s, slow corner, setup, clk at %.3f ns, one path for each endpoint" $stage $period]
puts $report ""
puts $report [format "%-46s %9s %9s %10s %8s" "path group" endpoints "WNS ns" "TNS ns" failing]
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count worst total failing
    puts $report [format "%-46s %9d %9.3f %10.3f %8d" $group $count $worst $total $failing]
}

# the worst distinct paths, folded by start and end stem
set sorted [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
set seen {}
set shown 0
puts $report ""
puts $report "worst distinct paths (bits and lines of one start and end stem folded into the worst)"
puts $report [format "%3s %7s %5s %5s %6s %6s %6s %6s %6s %6s %6s  %s" \
    rank "slack" cells logic launch clk-q logic bufs wires capt setup "start -> end (lines)"]
foreach entry $sorted {
    lassign $entry slack path
    set start_name [get_full_name [get_property $path startpoint]]
    set end_name [get_full_name [get_property $path endpoint]]
    set key "[stem $start_name] [stem $end_name]"
    set line "-"
    regexp {^gen_line\[([0-9])\]} $end_name -> line
    if {[dict exists $seen $key]} {
        dict lappend seen $key $line
        continue
    }
    dict set seen $key [list $line]
    if {$shown < 20} {
        incr shown
        lappend shown_keys $key
        dict set shown_paths $key [list $slack $start_name $end_name [path_breakdown $path]]
    }
}
set rank 0
foreach key $shown_keys {
    lassign [dict get $shown_paths $key] slack start_name end_name breakdown
    lassign $breakdown cells logic_cells launch clock_to_output logic buffers wires capture setup
    set lines [lsort -unique [dict get $seen $key]]
    puts $report [format "%3d %7.3f %5d %5d %6.2f %6.2f %6.2f %6.2f %6.2f %6.2f %6.2f  %s -> %s (%s)" \
        [incr rank] $slack $cells $logic_cells $launch $clock_to_output $logic $buffers $wires $capture $setup \
        $start_name $end_name [join $lines ,]]
}

# the flow's power estimate, made as in the power step at a tenth of the cycles
set_power_activity -global -activity 0.1
set power_report $build_dir/${stage}_power.rpt
report_power -corner slow > $power_report
set file [open $power_report]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [read $file] -> internal switching leakage total]} {
    error "path_groups: no total in $power_report"
}
close $file
puts $report ""
puts $report [format "flow's power estimate, slow corner, activity 0.1: %.1f mW" [expr {$total * 1e3}]]
close $report
puts "path_groups: wrote $build_dir/${stage}_groups.rpt"
