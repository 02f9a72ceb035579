# Sourced in a layout session with propagated clocks and parasitics. It measures the clock
# arrival at every flop, clock gate and SRAM clock pin at each corner, as the mean of the early
# and late rising arrival, and writes insertion delay, skew and the SRAM lead to a report.

proc rising_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2}]]
    }
    return {}
}

proc spread {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# {group {times}} at one corner. The line flops are the registers of the six lines on clk.
proc clock_arrivals {scene {groups {}}} {
    set block [ord::get_db_block]
    set times [dict create]
    set srams 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        set name [$inst getName]
        if {[$master isBlock]} {
            set kind sram
            set pins [list $name/A_CLK $name/B_CLK]
        } elseif {[string match sg13g2_*df* $master_name]} {
            # a free spare flop has its clock pin tied
            if {[tied [$inst findITerm CLK]]} continue
            set kind flop
            set pins [list $name/CLK]
        } elseif {[string match sg13g2_*lgcp* $master_name]} {
            set kind gate
            set pins [list $name/CLK]
        } else {
            continue
        }
        foreach pin $pins {
            set found [rising_arrival [get_pins $pin] $scene]
            if {![llength $found]} {
                error "clock_report: no rising clock arrival at $pin at $scene"
            }
            lassign $found clock time
            switch $kind {
                sram {
                    if {$clock ne "clk"} {
                        error "clock_report: $pin is not clocked by clk at $scene"
                    }
                    dict lappend times "SRAM clock pins" $time
                    incr srams
                }
                flop {
                    dict lappend times "$clock registers" $time
                    if {$clock eq "clk" && [regexp {^gen_line\\?\[} $name]} {
                        dict lappend times "line flops" $time
                    }
                }
                gate {
                    dict lappend times "$clock clock gates" $time
                }
            }
        }
    }
    if {$srams != 36 || ![dict exists $times "line flops"]} {
        error "clock_report: $srams SRAM clock pins and no line flops"
    }
    return $times
}

# mean arrival at the line flops less that at the SRAM clock pins
proc sram_lead {scene} {
    set times [clock_arrivals $scene]
    return [expr {[lindex [spread [dict get $times "line flops"]] 1] - [lindex [spread [dict get $times "SRAM clock pins"]] 1]}]
}

proc write_clock_report {path} {
    set file [open $path w]
    puts $file "clock arrival, mean of early and late rising edge, ns"
    puts $file [format "%-6s %-24s %6s %7s %7s %7s %7s" corner group pins mean min max spread]
    set leads {}
    foreach scene {slow fast} {
        set times [clock_arrivals $scene]
        foreach group [lsort [dict keys $times]] {
            lassign [spread [dict get $times $group]] count mean low high
            puts $file [format "%-6s %-24s %6d %7.3f %7.3f %7.3f %7.3f" $scene $group $count $mean $low $high [expr {$high - $low}]]
        }
        lappend leads $scene [expr {[lindex [spread [dict get $times "line flops"]] 1] - [lindex [spread [dict get $times "SRAM clock pins"]] 1]}]
    }
    puts $file ""
    foreach {scene lead} $leads {
        set line [format "SRAM lead at %s: %.3f ns (mean of the line flops less mean of the SRAM clock pins)" $scene $lead]
        puts $file $line
        puts "clock_report: $line"
    }
    close $file
    return $leads
}
