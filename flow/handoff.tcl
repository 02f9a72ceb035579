source [file join [file dirname [file normalize [info script]]] views.tcl]

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out_dir $::env(VIEWS_OUT)
set work_dir $::env(VIEWS_WORK)
set top $::env(DESIGN_TOP)
set_thread_count 4

# libraries of the corner
# Each session loads one corner, because with several loaded the timing model of the fast
# corner takes the slow corner's clock-to-output.
set typ_libs [list $platform_views/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_views/lib/${bank_master}_typ_1p20V_25C.lib $sram_views/lib/${store_master}_typ_1p20V_25C.lib]
switch $corner {
    slow { set libs $slow_libs }
    typ { set libs $typ_libs }
    fast { set libs $fast_libs }
    default { error "views: unknown corner $corner, expected slow, typ or fast" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1

proc compare_ports {view expected found} {
    set missing {}
    set differ {}
    dict for {name value} $expected {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $value} {
            lappend differ "$name: [dict get $found $name] for $value"
        }
    }
    set extra {}
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing] || [llength $extra] || [llength $differ]} {
        error "views: $view: [llength $missing] ports missing ([lrange $missing 0 9]),\
            [llength $extra] extra ([lrange $extra 0 9]), [llength $differ] differ ([join [lrange $differ 0 4] {, }])"
    }
    puts "views: $view matches the design in all [dict size $expected] ports"
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

if {$::env(VIEWS_STEP) eq "constraints"} {
    # constraints of one mode, as the timer resolves them on this layout
    foreach sdc $::env(VIEWS_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $out_dir/${top}_${mode}.sdc
} else {
    # constraints of the timing view
    # The timing view is written without set_driving_cell, because the model would count the
    # driver into every arc of its port and the top sets its own drivers.
    set view_sdc $work_dir/handoff_${mode}_${corner}.sdc
    set file [open $view_sdc w]
    foreach sdc $::env(VIEWS_SDC) {
        foreach line [split [read_text $sdc] \n] {
            if {![regexp {^\s*set_driving_cell\M} $line]} {
                puts $file $line
            }
        }
    }
    close $file
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]

    # parasitics
    # The platform's rules hold a single model, so the three corners get the same wires. The shift
    # views read the SPEF that the functional session of their corner wrote.
    set spef $out_dir/${top}_${corner}.spef
    if {$mode eq "func"} {
        extract_parasitics -ext_model_file $platform_views/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef

    # ports and the layers of their shapes
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        dict set ports [$bterm getName] [list [string tolower [$bterm getIoType]] [$bterm getSigType] [lsort -unique $layers]]
    }

    # timing view
    set name [expr {$mode eq "func" ? "${top}_${corner}" : "${top}_${mode}_${corner}"}]
    set lib $out_dir/$name.lib
    write_timing_model -library_name $name -cell_name $top $lib
    set found {}
    set pin ""
    foreach line [split [read_text $lib] \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin_name]} {
            set pin $pin_name
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set found $pin $direction
            set pin ""
        }
    }
    set expected {}
    dict for {port_name port} $ports {
        if {[lindex $port 1] eq "SIGNAL"} {
            dict set expected $port_name [lindex $port 0]
        }
    }
    compare_ports "$mode timing view of the $corner corner" $expected $found

    # scan enable arcs
    # scan_en switches between shift and capture, so the shift view must constrain it against
    # the clock of every chain it reaches.
    if {$mode eq "shift"} {
        set arcs {}
        set pin ""
        set related ""
        set type ""
        foreach line [split [read_text $lib] \n] {
            if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin_name]} {
                set pin $pin_name
            } elseif {$pin ne "scan_en"} {
                continue
            } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
                set related ""
                set type ""
            } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
            } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
            }
            if {$related ne "" && $type ne ""} {
                lappend arcs "$type $related"
                set related ""
                set type ""
            }
        }
        set missing {}
        foreach clock {clk ring_clk} {
            foreach check {setup_rising hold_rising} {
                if {"$check $clock" ni $arcs} {
                    lappend missing "$check $clock"
                }
            }
        }
        if {[llength $missing]} {
            error "views: the shift timing view of the $corner corner lacks the scan_en arcs\
                [join $missing {, }] (found: [join [lsort -unique $arcs] {, }])"
        }
        puts "views: scan_en has setup and hold arcs against clk and ring_clk in the $corner view"
    }

    if {$mode eq "func" && $corner eq "slow"} {
        # abstract
        set lef $out_dir/$top.lef
        write_abstract_lef -bloat_occupied_layers $lef
        set found {}
        set pin ""
        foreach line [split [read_text $lef] \n] {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                set layers {}
            } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                lappend layers $layer
            } elseif {$pin ne "" && [lindex $line 0] eq "END" && [lindex $line 1] eq $pin} {
                dict set found $pin [lsort -unique $layers]
                set pin ""
            }
        }
        set expected [dict map {port_name port} $ports {lindex $port 2}]
        compare_ports "abstract" $expected $found

        # netlist without fill and decap cells
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[$master isFiller]} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $out_dir/$top.v
    }
}
