# openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_DEF is the placed or routed layout, CHECK_GLOBAL_DEF the same design at global placement.

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_liberty [lindex $slow_libs 0]
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc verdict {name problems detail} {
    if {[llength $problems]} {
        incr ::failed
        puts "FAIL $name: $detail"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        if {[llength $problems] > 20} {
            puts "    and [expr {[llength $problems] - 20}] more"
        }
    } else {
        incr ::passed
        puts "PASS $name: $detail"
    }
}

proc um {value} { expr {$value / $::dbu} }

set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
if {![llength $macros] || ![llength $cells]} {
    error "check_floorplan: $::env(CHECK_DEF) holds [llength $macros] macros and [llength $cells] cells"
}

# core
# A DEF holds no core area, and the database takes the box of the rows for it. The rows beside
# the banks of rows N and S are cut, so that box ends at the banks, and the core is taken as the
# box of the rows and the macros instead. Rows N and S stand on the north and south core edges.
set boxes {}
foreach row [$block getRows] {
    lappend boxes [$row getBBox]
}
if {![llength $boxes]} {
    error "check_floorplan: $::env(CHECK_DEF) has no rows"
}
foreach inst $macros {
    lappend boxes [$inst getBBox]
}
lassign [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]] x1 y1 x2 y2
foreach box $boxes {
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
}
if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
    error "check_floorplan: rows or macros of $::env(CHECK_DEF) reach outside the die"
}
set core [odb::new_Rect $x1 $y1 $x2 $y2]

# utilization at global placement
# Cells without fill and decap, over the core outside the macros, from the COMPONENTS section
# of the global placement DEF. An ECO layout has none of its own and is given the base's.
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]

set file [open $::env(CHECK_GLOBAL_DEF)]
set text [read $file]
close $file
set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
if {$start < 0 || $end < 0} {
    error "check_floorplan: $::env(CHECK_GLOBAL_DEF) has no COMPONENTS section"
}
set cell_area 0.0
set counted 0
set unknown {}
foreach line [split [string range $text $start $end] "\n"] {
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        lappend unknown "$name: $master_name"
        continue
    }
    if {[$master isBlock] || [string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr counted
}
if {[llength $unknown]} {
    verdict utilization $unknown "cells of the global placement DEF that no LEF holds"
} else {
    set utilization [expr {100.0 * $cell_area / $free_area}]
    set problems {}
    if {$utilization > $utilization_limit} {
        lappend problems [format "%.1f%% is over the limit of %.1f%%" $utilization $utilization_limit]
    }
    verdict utilization $problems [format "%d cells, %.0f um2 over %.0f um2 of a %.2f x %.2f um core outside the macros: %.1f%% (limit %.1f%%)" \
        $counted $cell_area $free_area [um [$core dx]] [um [$core dy]] $utilization $utilization_limit]
}

# keep-outs
set halo_x [expr {round($halo_other_sides * $dbu)}]
set halo_y [expr {round($halo_pin_side * $dbu)}]
set problems {}
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $halo_x}]
    set y1 [expr {[$box yMin] - $halo_y}]
    set x2 [expr {[$box xMax] + $halo_x}]
    set y2 [expr {[$box yMax] + $halo_y}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
            lappend problems "[$inst getName] lies in the halo of [$macro getName]"
        }
    }
}
verdict keep-outs $problems "no cell within $halo_other_sides um beside or $halo_pin_side um above or below a macro"

# pin sides
set problems {}
set placed_ports 0
foreach {side patterns} [list left $west_pins right $east_pins bottom $south_pins] {
    foreach pattern $patterns {
        set found 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            incr found
            set box [$bterm getBBox]
            switch $side {
                left { set on_side [expr {[$box xMin] == [$die xMin]}] }
                right { set on_side [expr {[$box xMax] == [$die xMax]}] }
                bottom { set on_side [expr {[$box yMin] == [$die yMin]}] }
            }
            if {[$bterm getFirstPinPlacementStatus] eq "NONE" || !$on_side} {
                lappend problems "[$bterm getName] is not on the $side edge"
            }
            incr placed_ports
        }
        if {!$found} {
            lappend problems "no port matches $pattern"
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set listed 0
    foreach pattern [concat $west_pins $east_pins $south_pins] {
        if {[string match $pattern [$bterm getName]]} { set listed 1 }
    }
    if {!$listed} {
        lappend problems "[$bterm getName] has no edge in the flow's settings"
    }
}
verdict pin-sides $problems "$placed_ports ports: group, clock, reset and scan west, outputs east, ring south"

# macro orientation
# A macro's signal pins all lie on one edge. Just outside that edge there must be open core
# for at least two halos, and it must lie in the half of the core that holds the macro's band.
set centre [expr {([$core yMin] + [$core yMax]) / 2}]
set depth [expr {2 * $halo_y}]
set problems {}
foreach macro $macros {
    set box [$macro getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set pin_x [expr {($sum_x / $count - [$box xMin]) / [$box getDX]}]
    set pin_y [expr {($sum_y / $count - [$box yMin]) / [$box getDY]}]
    if {$pin_y < 0.05} {
        set face south
        set probe [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    } elseif {$pin_y > 0.95} {
        set face north
        set probe [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    } else {
        lappend problems "[$macro getName]: its signal pins face east or west ([format %.2f $pin_x])"
        continue
    }
    lassign $probe px1 py1 px2 py2
    if {$py1 < [$core yMin] || $py2 > [$core yMax]} {
        lappend problems "[$macro getName]: pins face $face, onto the core edge"
        continue
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set obox [$other getBBox]
        if {[$obox xMin] < $px2 && [$obox xMax] > $px1 && [$obox yMin] < $py2 && [$obox yMax] > $py1} {
            lappend problems "[$macro getName]: pins face $face, onto [$other getName]"
        }
    }
    if {[regexp {gen_line\\?\[(\d+)\\?\]} [$macro getName] -> line]} {
        set upper [expr {($py1 + $py2) / 2 > $centre}]
        if {$upper != ($line < 3)} {
            lappend problems "[$macro getName]: pins face $face, away from the band of line $line"
        }
    } else {
        lappend problems "[$macro getName]: no line index in its name"
    }
}
verdict macro-orientation $problems "[llength $macros] macros face open core in their own band"

# routing layers
# Wires and vias are read from the NETS section of the placed DEF, supply shapes from the database.
set tech [$db getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
proc top_level_of {name} {
    set layer [$::tech findLayer $name]
    if {$layer ne "NULL"} { return [list $name [$layer getRoutingLevel]] }
    set via [$::tech findVia $name]
    if {$via eq "NULL"} { set via [$::block findVia $name] }
    if {$via eq "NULL"} { return {} }
    set layer [$via getTopLayer]
    return [list [$layer getName] [$layer getRoutingLevel]]
}

set problems {}
if {$top_signal_layer ne "Metal5"} {
    lappend problems "the flow's top signal layer is $top_signal_layer, not Metal5"
}
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
    lappend problems "$::env(CHECK_DEF) has no NETS section"
} else {
    set net ""
    foreach line [split [string range $text $start $end] "\n"] {
        regexp {^\s*-\s+(\S+)} $line -> net
        foreach {match word} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)|\)\s+([A-Za-z]\w*)} $line] {
            foreach name [lrange [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)|\)\s+([A-Za-z]\w*)} $match] 1 end] {
                if {$name eq "" || $name in {RECT MASK VIRTUAL}} continue
                set found [top_level_of $name]
                if {![llength $found]} {
                    lappend problems "net $net: $name is neither a layer nor a via"
                } elseif {[lindex $found 1] > $top_level} {
                    lappend problems "net $net reaches [lindex $found 0]"
                }
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
                lappend problems "supply net [$net getName] uses TopMetal2"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach pbox [$bpin getBoxes] {
            set layer [$pbox getTechLayer]
            if {(!$supply && [$layer getRoutingLevel] > $top_level) || [$layer getName] eq "TopMetal2"} {
                lappend problems "port [$bterm getName] has a pin on [$layer getName]"
            }
        }
    }
}
verdict routing-layers $problems "signals on $bottom_signal_layer to $top_signal_layer, nothing on TopMetal2"

# spares
# A spare is free when every input is on a net that only a spare tie drives and its outputs are
# open. Every spare of the base layout must be free. An ECO layout is checked with
# CHECK_SPARES_USED=1, and then its used spares are counted and held to the scan rules instead.
# Reach is measured to every spare, used ones too, because it is a rule of the islands' placement.
set spares_used [expr {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) eq "1"}]
set tie_name "^${spare_prefix}(\\d+)_tie_\\d+\$"
set spare_name "^${spare_prefix}(\\d+)_(\\w+)_(\\d+)\$"
set problems {}
set islands [dict create]
set island_counts [dict create]
set spare_centres [dict create]
set free_spares [dict create]
set used_kinds [dict create]
set ties {}
set spare_count 0
foreach inst $cells {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} continue
    set master_name [[$inst getMaster] getName]
    if {[regexp $tie_name $name -> island]} {
        if {$master_name ne $spare_tie} {
            lappend problems "$name is a $master_name, not a $spare_tie"
        }
        lappend ties $inst
        continue
    }
    if {![regexp $spare_name $name -> island short copy]} {
        lappend problems "$name has the spare prefix but no island, kind and copy in its name"
        continue
    }
    if {"sg13g2_$short" ne $master_name} {
        lappend problems "$name is a $master_name"
    }
    incr spare_count
    dict set islands $island 1
    dict incr island_counts $island,$master_name
    set box [$inst getBBox]
    dict lappend spare_centres $master_name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]

    set connections {}
    set faults {}
    set drives 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL"} {
                lappend connections "[$mterm getName] open"
                lappend faults "[$mterm getName] open"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [[$other getInst] getName]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend drivers "port [$bterm getName]"
            }
            if {![llength $drivers]} {
                lappend faults "[$mterm getName] on [$net getName], which nothing drives"
            }
            if {[llength $drivers] != 1 || ![regexp $tie_name [lindex $drivers 0]]} {
                lappend connections "[$mterm getName] on [$net getName]"
            }
        } elseif {$net ne "NULL"} {
            lappend connections "[$mterm getName] drives [$net getName]"
            incr drives
        }
    }
    if {![llength $connections]} {
        dict set free_spares $inst 1
    } elseif {$spares_used} {
        # a used spare has every input driven and its output on a net
        if {!$drives} {
            lappend faults "its output is open"
        }
        if {[llength $faults]} {
            lappend problems "$name is used with [join $faults {, }]"
        }
        dict incr used_kinds $master_name
    } else {
        lappend problems "$name is used: [join $connections {, }]"
    }
}

# ties
foreach tie $ties {
    set loads {}
    foreach iterm [$tie getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [[$load getInst] getName]
            }
        }
    }
    if {[llength $loads] > $spare_tie_fanout} {
        lappend problems "[$tie getName] drives [llength $loads] inputs, over $spare_tie_fanout"
    }
    if {!$spares_used} {
        foreach load $loads {
            if {![regexp $spare_name $load] || [regexp $tie_name $load]} {
                lappend problems "[$tie getName] drives $load, which is no spare"
            }
        }
    }
}

# islands
# The islands go in after timing repair on the global routes, so a placed layout, which has no
# detailed routes, may hold none.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set island_count [expr {[llength [dict keys $islands]] ? [tcl::mathfunc::max {*}[dict keys $islands]] + 1 : 0}]
if {!$island_count && $routed} {
    lappend problems "the layout has detailed routes and no spare cell"
}
for {set island 0} {$island < $island_count} {incr island} {
    foreach {kind count} $spare_island {
        set found [expr {[dict exists $island_counts $island,$kind] ? [dict get $island_counts $island,$kind] : 0}]
        if {$found != $count} {
            lappend problems "island $island holds $found $kind, not $count"
        }
    }
}
dict for {key found} $island_counts {
    lassign [split $key ,] island kind
    if {![dict exists $spare_island $kind]} {
        lappend problems "island $island holds $found $kind, a kind that no island has"
    }
}

# reach
# The database marks no master as sequential when it is read from LEF and DEF, so a register is
# a cell whose Liberty has a register clock pin.
set register_masters [dict create]
foreach cell [get_lib_cells */*] {
    foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port is_register_clock]} {
            dict set register_masters [get_property $cell name] 1
        }
    }
}

proc nearest {x y points} {
    set best Inf
    foreach {px py} $points {
        set distance [expr {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return [expr {sqrt($best)}]
}

set target_count 0
set worst -1.0
set worst_at "none"
foreach inst $cells {
    if {![dict exists $register_masters [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set matched 0
    foreach pattern $spare_targets {
        if {[regexp "^$pattern" $name]} {
            set matched 1
            break
        }
    }
    if {!$matched} continue
    incr target_count
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach {kind count} $spare_island {
        if {![dict exists $spare_centres $kind]} continue
        set distance [um [nearest $x $y [dict get $spare_centres $kind]]]
        if {$distance > $worst} {
            set worst $distance
            set worst_at "$name, $kind"
        }
        if {$distance > $spare_reach} {
            lappend problems [format "%s has its nearest %s at %.1f um" $name $kind $distance]
        }
    }
}
if {!$target_count} {
    lappend problems "no register matches the spare targets"
}

if {!$island_count && !$routed} {
    set detail "no spare cell in a layout without detailed routes, $target_count target registers"
} else {
    set detail [format "%d islands, %d spares, %d ties, %d target registers, worst reach %.1f um (%s), limit %.0f um" \
        $island_count $spare_count [llength $ties] $target_count $worst $worst_at $spare_reach]
}
if {$spares_used} {
    set used {}
    dict for {kind found} $used_kinds {
        lappend used "$kind $found"
    }
    if {[llength $used]} {
        append detail ", used: [join $used {, }]"
    } else {
        append detail ", none used"
    }
}
verdict spares $problems $detail

# scan flops
# A flop is a scan flop, or a plain flop that shifts behind another flop: its D is that flop's
# Q through repeaters at most, both have the same clock source, no other plain flop follows the
# same Q, and the chain of plain flops leads back to a scan flop. The scan enable of every
# scan flop and clock gate comes from the scan_en port.
# A repeater is a cell of one input and one output whose Liberty function is that input or its
# inverse. Hold repair puts delay cells between the flops of a shift register, and they count.
# Spare flops are in no chain and are left out, except the used ones of an ECO layout.
set repeaters [dict create]
foreach cell [get_lib_cells */*] {
    set inputs {}
    set outputs {}
    foreach port [get_lib_pins -of_objects $cell] {
        switch [get_property $port direction] {
            input { lappend inputs [get_property $port name] }
            output { lappend outputs [$port function] }
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
    set input [lindex $inputs 0]
    set function [lindex $outputs 0]
    if {$function eq $input} {
        dict set repeaters [get_property $cell name] [list $input 0]
    } elseif {$function eq "!$input"} {
        dict set repeaters [get_property $cell name] [list $input 1]
    }
}
if {![dict size $repeaters]} {
    error "check_floorplan: the cell library has no buffer or inverter"
}

proc trace_back {net} {
    set inverted 0
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} { return {} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set master_name [[[$driver getInst] getMaster] getName]
        if {![dict exists $::repeaters $master_name]} {
            return [list pin $driver $inverted]
        }
        lassign [dict get $::repeaters $master_name] input inverting
        set inverted [expr {$inverted ^ $inverting}]
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    return {}
}

# Before the clock tree one net clocks thousands of flops, so each net is traced once.
set clock_sources [dict create]
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $::clock_sources $net]} {
        set source [trace_back $net]
        if {[lindex $source 0] eq "pin"} {
            lset source 1 [[lindex $source 1] getInst]
        }
        dict set ::clock_sources $net $source
    }
    return [dict get $::clock_sources $net]
}

set problems {}
set scan_flops 0
set plain_flops 0
set gates 0
set predecessor_of [dict create]
set scan_heads [dict create]
set spare_flops 0
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match $spare_prefix* [$inst getName]] && (!$spares_used || [dict exists $free_spares $inst])} {
        if {[dict exists $register_masters $master_name]} {
            incr spare_flops
        }
        continue
    }
    if {[string match sg13g2_sdfrbpq_* $master_name] || $master_name in $clock_gate_cells} {
        if {$master_name in $clock_gate_cells} {
            incr gates
        } else {
            incr scan_flops
            dict set scan_heads $inst 1
        }
        set source [trace_back [[$inst findITerm SCE] getNet]]
        if {$source ne [list port scan_en 0]} {
            lappend problems "[$inst getName]/SCE is not driven from scan_en"
        }
    } elseif {[string match sg13g2_dfrbpq_* $master_name]} {
        incr plain_flops
        set source [trace_back [[$inst findITerm D] getNet]]
        lassign $source kind driver inverted
        if {$kind ne "pin" || [[$driver getMTerm] getName] ne "Q" || $inverted
                || ![string match sg13g2_*dfrbpq_* [[[$driver getInst] getMaster] getName]]} {
            switch $kind {
                pin { set origin "[[$driver getInst] getName]/[[$driver getMTerm] getName] ([[[$driver getInst] getMaster] getName])" }
                port { set origin "port $driver" }
                default { set origin "no driver" }
            }
            if {$inverted} {
                append origin ", inverted"
            }
            lappend problems "[$inst getName] is a $master_name whose D is not the Q of a flop but $origin"
            continue
        }
        set predecessor [$driver getInst]
        if {[clock_source $predecessor] ne [clock_source $inst]} {
            lappend problems "[$inst getName] is a $master_name clocked apart from [$predecessor getName] at its D"
            continue
        }
        dict set predecessor_of $inst $predecessor
    } elseif {[string match sg13g2_*df* $master_name] || [string match sg13g2_*lgcp* $master_name]} {
        lappend problems "[$inst getName] is a $master_name"
    }
}

# segments
set followers [dict create]
dict for {inst predecessor} $predecessor_of {
    dict lappend followers $predecessor $inst
}
dict for {predecessor loads} $followers {
    if {[llength $loads] > 1} {
        lappend problems "[llength $loads] plain flops follow [$predecessor getName]"
    }
}
set limit [dict size $predecessor_of]
dict for {inst predecessor} $predecessor_of {
    set step $inst
    for {set length 0} {$length <= $limit} {incr length} {
        if {[dict exists $scan_heads $step] || ![dict exists $predecessor_of $step]} break
        set step [dict get $predecessor_of $step]
    }
    if {![dict exists $scan_heads $step]} {
        lappend problems "[$inst getName] leads back to no scan flop"
    }
}
if {!$scan_flops} {
    lappend problems "the layout holds no scan flop"
}
verdict scan-flops $problems "$scan_flops scan flops and $gates clock gates enabled from scan_en, $plain_flops plain flops behind them, $spare_flops spare flops left out"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
