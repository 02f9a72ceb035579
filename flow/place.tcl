source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/4_pdn.odb
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# global placement
# Halos and channels take a tenth of the room outside the macros, so a start at 62% fills about
# 69% of the rows. The target sits just above that, which leaves the clock tree and the repairs,
# 15 to 20% more cell area, room next to the paths that need them.
global_placement -timing_driven -density 0.72
report_design_area
write_def $build_dir/5_1_global_place.def

# electrical repair
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
check_placement -verbose

# timing
# There is no clock tree yet, so every clock is ideal. Scan flops and clock gates are in, and
# the derates and uncertainty come from the SDC.
estimate_parasitics -placement
check_setup -verbose > $build_dir/5_place_check_setup.rpt
set report $build_dir/5_place_slow.rpt
set file [open $report w]
puts $file "setup at the slow corner and hold at the fast corner, ideal clocks, after placement"
close $file
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -corner fast -path_delay min -group_path_count 5 >> $report

# worst and total slack at each corner, since report_wns and report_tns take the worst of both
set file [open $report a]
foreach {corner delay} {slow max fast min slow min} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        set worst [expr {min($worst, $slack)}]
    }
    set line [format "%s %s: %d failing ends, worst %.3f ns, total %.3f ns" $corner $delay [llength $paths] $worst $total]
    puts $file $line
    puts $line
}
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_checks -corner slow -path_delay max -group_path_count 2000 -slack_max 0 -format end > $build_dir/5_place_slow_ends.rpt
report_checks -corner fast -path_delay min -group_path_count 2000 -slack_max 0 -format end > $build_dir/5_place_fast_ends.rpt

save_stage 5_place
