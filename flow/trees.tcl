# Repair strings buffers and inverter pairs on a high-fanout net. They are taken out, and every
# load is put back on the net itself; a load behind an odd number of inverters stops the flow.
# An inverter under a name from synthesis is logic, not a repeater, and counts as a load, and
# so does a buffer under dont_touch.
proc strip_repeaters {net} {
    set repeaters {}
    set sinks {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set next {}
        foreach {current inverted} $nets {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_\d+$} $master_name -> kind]
                        && !($kind eq "inv" && [regexp {^_\d+_$} [$inst getName]])
                        && ![$inst isDoNotTouch]} {
                    lappend repeaters $inst
                    set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                    lappend next [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]
                } elseif {$inverted} {
                    error "[$inst getName]/[[$iterm getMTerm] getName] takes [$net getName] inverted"
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set nets $next
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach inst $repeaters {
        foreach iterm [$inst getITerms] {
            set inner [$iterm getNet]
            if {$inner ne "NULL" && $inner ne $net && [$iterm isOutputSignal]} {
                odb::dbNet_destroy $inner
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach iterm $sinks {
        $iterm connect $net
    }
    return [llength $repeaters]
}

# Loads are split in two along the longer side of their spread until at most eight remain, so
# each group is a whole number of full groups of eight but one.
proc split_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $loads]
    set groups [expr {([llength $loads] + $size - 1) / $size}]
    set cut [expr {($groups / 2) * $size}]
    return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $size] \
        [split_loads [lrange $sorted $cut end] $size]]
}

# A place for a new buffer at the middle of its loads, moved out of any macro and its halo.
proc free_spot {x y} {
    foreach box $::macro_keepouts {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# Buffer tree on a high-fanout net
# Every level groups its loads by place in eights and drives each group from a buffer at the
# group's middle, until the driver is left with eight loads or fewer. The leaf level uses the
# smaller buffer, since its groups are close together.
proc build_buffer_tree {net prefix leaf_master trunk_master} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $x $y $iterm]
    }
    set level 0
    set buffers 0
    while {[llength $loads] > 8} {
        set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
        set next {}
        set index 0
        foreach group [split_loads $loads 8] {
            set name ${prefix}_${level}_$index
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 0]
                incr sum_y [lindex $load 1]
            }
            lassign [free_spot [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            # a net may not share its buffer's name, or the netlist written from the layout
            # declares the name twice
            set group_net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $group_net
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $group_net
            }
            [$buffer findITerm A] connect $net
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
            incr buffers
        }
        set loads $next
        incr level
    }
    return [list $level $buffers]
}
