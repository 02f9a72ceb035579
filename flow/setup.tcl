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
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}
