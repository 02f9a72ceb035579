source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/9_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_views/rcx_patterns.rules -for_timing

# power estimate
# Without a workload trace every net but the clocks is taken to toggle on a tenth of the
# cycles, and the clocks run at their periods. The SRAMs draw their Liberty power at that
# activity on their pins. Carrying an input activity of 0.2 through the logic instead gave
# 311 mW, most of it in registers whose gated clocks it takes to toggle far too often.
set_power_activity -global -activity 0.1
set report $build_dir/10_power.rpt
report_power -corner slow > $report
set file [open $report]
regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [read $file] -> internal switching leakage total
close $file
if {![info exists total]} {
    error "power: no total in $report"
}
puts [format "power: %.1f mW at the slow corner" [expr {$total * 1e3}]]

# static drop
# The block is fed along its TopMetal1 straps, which are its supply pins. The drop of each rail
# is read from the voltage at every instance pin on it.
set figures [list power_mw [format %.1f [expr {$total * 1e3}]]]
foreach {net volts} {VDD 1.08 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
    set voltages $build_dir/10_power_$net.csv
    analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $voltages
    set file [open $voltages]
    set worst 0.0
    set pins 0
    foreach line [lrange [split [read $file] \n] 1 end] {
        set fields [split $line ,]
        if {[llength $fields] < 2} continue
        set voltage [lindex $fields end]
        set worst [expr {max($worst, abs($voltage - $volts))}]
        incr pins
    }
    close $file
    if {!$pins} {
        error "power: no pin voltages in $voltages"
    }
    set percent [expr {100.0 * $worst / 1.08}]
    puts [format "power: %s drops %.1f mV at worst, %.2f%% of 1.08 V, over %d pins" $net [expr {$worst * 1e3}] $percent $pins]
    lappend figures ir_drop_${net}_mv [format %.1f [expr {$worst * 1e3}]] ir_drop_${net}_pct [format %.2f $percent]
}

write_figures 10_power $figures
