set_thread_count $::env(ECO_THREADS)
source [file join [file dirname [info script]] final.tcl]
source $flow_dir/eco_common.tcl

# the accumulate loop on extracted wires
set loop_final [loop_slack]
puts [format "final: accumulate loop %.3f ns, extracted" $loop_final]
set file [open $build_dir/9_final.figures a]
puts $file [format "loop_slack_extracted %.3f" $loop_final]
close $file
