set_thread_count $::env(SYNTH_THREADS)

# slow corner views
# Flops other than sg13g2_dfrbpq_1 are kept out, so the scan swap is one cell for one. Clock
# gates are instantiated in the RTL and kept, never inferred. Latches, three-state drivers and
# the kit's hold cell have no place in this design.
set excluded {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
}
read_liberty $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $excluded

# wires from the technology LEF, not the library's wire load model
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# register names must match the RTL for the sign-off structure check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $::env(DESIGN_TOP)]
foreach parameter $::env(DESIGN_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach folder $::env(RTL_INCLUDE) {
    lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

foreach sdc $::env(SDC_FILES) {
    read_sdc -read_dir /opt/signoff $sdc
}

set report_dir $::env(SYNTH_REPORTS)
synthesize -stages $::env(SYNTH_STAGES)

report_results
report_results > $report_dir/1_synth_results.txt
report_cell_usage -flat > $report_dir/1_synth_cells.txt
report_checks -path_count 20 > $report_dir/1_synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
