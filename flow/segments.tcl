proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc flops_of {block} {
    set flops {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_dfrbpq_* $master_name]} {
            lappend flops $inst
        } elseif {[string match sg13g2_*df* $master_name] && $master_name ne $::scan_flop} {
            error "scan: [$inst getName] is a $master_name, which has no one-to-one scan twin"
        }
    }
    return $flops
}

# A flop whose D is the Q of another flop on the same clock net already shifts, so it stays
# plain behind that flop. Only a Q with exactly one such flop at its loads keeps it, so every
# segment is a simple chain headed by a scan flop. The segments come back as lists of
# instances, head first, with the number of rings of plain flops that had to be opened.
proc scan_segments {block} {
    set flops [flops_of $block]

    # followers
    set candidates [dict create]
    foreach inst $flops {
        set driver [driver_of [[$inst findITerm D] getNet]]
        if {$driver eq "" || [[$driver getMTerm] getName] ne "Q"} continue
        set source [$driver getInst]
        if {![string match sg13g2_dfrbpq_* [[$source getMaster] getName]]} continue
        if {[[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} continue
        dict lappend candidates $source $inst
    }
    set follower_of [dict create]
    set predecessor_of [dict create]
    dict for {source loads} $candidates {
        if {[llength $loads] == 1} {
            dict set follower_of $source [lindex $loads 0]
            dict set predecessor_of [lindex $loads 0] $source
        }
    }

    # A ring of followers has no scan flop to enter it, so the member found first becomes one.
    set rings 0
    foreach inst [dict keys $predecessor_of] {
        set step $inst
        for {set length 0} {$length <= [llength $flops]} {incr length} {
            if {![dict exists $predecessor_of $step]} break
            set step [dict get $predecessor_of $step]
            if {$step eq $inst} {
                dict unset follower_of [dict get $predecessor_of $inst]
                dict unset predecessor_of $inst
                incr rings
                break
            }
        }
    }

    set segments {}
    foreach inst $flops {
        if {[dict exists $predecessor_of $inst]} continue
        set segment [list $inst]
        set step $inst
        while {[dict exists $follower_of $step]} {
            set step [dict get $follower_of $step]
            lappend segment $step
        }
        lappend segments $segment
    }
    return [list $segments $rings]
}
