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

# slow corner timing
estimate_parasitics -placement
check_setup -verbose > $build_dir/5_place_check_setup.rpt
set report $build_dir/5_place_slow.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -corner slow -path_delay min -group_path_count 5 >> $report
report_wns -max >> $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_wns -max
report_tns -max

save_stage 5_place
