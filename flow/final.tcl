source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/8_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# checks of the routed layout
# The router counts its violations again from the wires as they stand.
check_placement -verbose
set drc_report $build_dir/9_final_drc.rpt
detailed_route -check_only -output_drc $drc_report
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set antennas [check_antennas -report_file $build_dir/9_final_antennas.rpt]
puts "final: $violations router violations, $antennas antenna violations"

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 9_final
write_verilog $build_dir/9_final.v

# timing on extracted wires
# One set of extraction rules serves both corners here. Sign-off extracts each corner with its
# own rules, so these figures are the flow's own.
extract_parasitics -ext_model_file $platform_views/rcx_patterns.rules -for_timing
set figures [report_stage_timing 9_final "propagated clocks, extracted wires"]
source $flow_dir/../scripts/clock_report.tcl
write_clock_report $build_dir/9_final_clocks.rpt

write_figures 9_final [concat [list router_violations $violations antenna_violations $antennas] $figures]
