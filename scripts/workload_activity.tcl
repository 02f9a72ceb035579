# Workload activity for report_power, from a file that scripts/workload_activity.mk writes
# ($workload_activity_file), counted per period of the clock $workload_clock.
#
# A net of the layout that has a name of the simulation gives its activity to its drivers. A
# flop takes the activity of its register bit, found by its instance name without the synthesis
# suffix ($_DFF_P_ and the like), and a cell that the RTL instantiates (clock gates, SRAMs, the
# reset bypass) that of each of its pins. Inputs take theirs, and the rest is propagated. A gated
# clock thus follows the gate's output as simulated, not the gate's Liberty function of clock and
# enable, which counts the enable's own changes as clock edges.
source $workload_activity_file

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# inputs
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || ![info exists workload_activity($name)]} continue
    lassign $workload_activity($name) activity duty
    set_power_activity -input_ports $port -activity $activity -duty $duty -clock $workload_clock
}

# named nets
set nets 0
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists workload_activity($name)]} continue
    lassign $workload_activity($name) activity duty
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set_power_activity -pins $pin -activity $activity -duty $duty -clock $workload_clock
    }
    incr nets
}

# flops and instantiated cells
set flops 0
set cell_pins 0
foreach instance [get_cells *] {
    set name [string map {\\ {}} [get_full_name $instance]]
    if {[regsub {\$_\w*$} $name {} register] && [info exists workload_activity($register)]} {
        lassign $workload_activity($register) activity duty
        foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
            if {[get_property $pin lib_pin_name] eq "Q_N"} {
                set_power_activity -pins $pin -activity $activity -duty [expr {1.0 - $duty}] -clock $workload_clock
            } else {
                set_power_activity -pins $pin -activity $activity -duty $duty -clock $workload_clock
            }
        }
        incr flops
    } elseif {[info exists workload_instances($name)]} {
        foreach pin [get_pins -of_objects $instance] {
            set key $name.[get_property $pin lib_pin_name]
            if {![info exists workload_activity($key)]} continue
            lassign $workload_activity($key) activity duty
            set_power_activity -pins $pin -activity $activity -duty $duty -clock $workload_clock
            incr cell_pins
        }
    }
}
puts "workload activity: $nets nets, $flops flops and $cell_pins pins of instantiated cells, over $workload_cycles cycles"
