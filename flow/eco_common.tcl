# the accumulate loop: read data and forwarded writes into the write register, slow corner
proc loop_slack {} {
    set to {}
    foreach cell [get_cells -quiet *u_line.write_data*] {
        if {[regexp {u_line\.write_data\\?\[} [get_full_name $cell]]} {
            lappend to $cell
        }
    }
    set from [get_cells -quiet *u_line.read_data_*]
    if {![llength $from] || ![llength $to]} {
        error "eco: no read_data or write_data registers"
    }
    set paths [find_timing_paths -from $from -to $to -corner slow -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "eco: no path from read_data to write_data"
    }
    return [get_property [lindex $paths 0] slack]
}

# The net that a reference of the patch file names: a new net, the output pin of a cell of the
# layout, or a port. An input port is met behind its port buffer.
proc reference_net {reference} {
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        net {
            set net [$block findNet [lindex $reference 1]]
        }
        pin {
            lassign $reference kind name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: $name is not in the layout"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_open_[incr ::open_pins]]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm [lindex $reference 1]] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isDoNotTouch]
                    && [regexp {^sg13g2_buf_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
        }
        default {
            error "eco: cannot read the reference $reference"
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $reference"
    }
    return $net
}

proc tie_net {value where} {
    set block [ord::get_db_block]
    set index [incr ::tie_count]
    lassign [expr {$value ? {sg13g2_tiehi L_HI} : {sg13g2_tielo L_LO}}] master_name pin
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco_tie_$index]
    set net [odb::dbNet_create $block eco_tie_net_$index]
    [$inst findITerm $pin] connect $net
    return $net
}

proc tie_pin {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net of a buffer tree below a root net that is nearest to a cell, among those that
# already drive this pin of flops and have room for one more load. The tree may hold inverters
# (a clock tree does), and only nets of the root's own polarity count.
proc nearest_leaf {root inst pin max_loads} {
    lassign [centre $inst] x y
    set best ""
    set pending [list $root 0]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set loads 0
        set kind 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            if {![$iterm isInputSignal]} continue
            incr loads
            set load [$iterm getInst]
            set master_name [[$load getMaster] getName]
            if {[[$iterm getMTerm] getName] eq $pin && [string match sg13g2_*df* $master_name]} {
                set kind 1
            } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master_name -> type]} {
                set output [[$load findITerm [expr {$type eq "buf" ? "X" : "Y"}]] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output [expr {$type eq "inv" ? !$inverted : $inverted}]
                }
            }
        }
        if {!$kind || $inverted || $loads >= $max_loads || $driver eq ""} continue
        lassign [centre $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no net below [$root getName] drives $pin pins with room for [$inst getName]"
    }
    return $best
}

proc removable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    return [expr {![$master isBlock] && ![$inst isDoNotTouch]
        && ![regexp {^sg13g2_(s?df|s?lgcp|dl|antennanp|fill|decap|tap)} $name]}]
}

# Removes a net that nothing reads any more, with its diodes and the cells that only drove it,
# and goes on behind them. Clock nets are left alone.
proc sweep {net} {
    if {[catch {$net getName}] || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} return
    set drivers {}
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            lappend drivers $inst
        } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            lappend diodes $inst
        } elseif {[$iterm isInputSignal]} {
            return
        }
    }
    foreach inst $drivers {
        if {![removable $inst]} return
    }
    set inputs {}
    foreach inst [concat $diodes $drivers] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend ::swept_cells [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
    foreach input [lsort -unique $inputs] {
        sweep $input
    }
}

# The element behind a scan or data pin, through buffers, hold delay cells and pairs of
# inverters: {port NAME}, {pin INST PIN}, or nothing for logic or an odd number of inverters.
proc behind_buffers {net} {
    set inverted 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} {
            return [expr {$inverted ? {} : [list port [[lindex [$net getBTerms] 0] getName]]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^sg13g2_inv_\d+$} $master_name]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master_name]} {
            return [expr {$inverted ? {} : [list pin $inst [[$driver getMTerm] getName]]}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}
