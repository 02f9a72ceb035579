# $(ROUTE_CHECK_LAYOUT) scripts/check_routes.tcl, with FLOW_HOOKS set (tools/flow.mk)
# ROUTES_DEF is a routed layout and ROUTES_DRC the router's violation report of the same run.
# Router violations may stay open under the row ROUTES_PENDING_KEY of signoff/pending.

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl

foreach name {ROUTES_DEF ROUTES_DRC} {
    if {![info exists ::env($name)]} {
        error "check_routes: $name is not set"
    }
}
set def_file $::env(ROUTES_DEF)
set drc_file $::env(ROUTES_DRC)
set pending_file [file join $flow_dir .. signoff pending]
if {[info exists ::env(ROUTES_PENDING)]} {
    set pending_file $::env(ROUTES_PENDING)
}
set pending_key router-violations
if {[info exists ::env(ROUTES_PENDING_KEY)]} {
    set pending_key $::env(ROUTES_PENDING_KEY)
}

set passed 0
set failed 0
set open 0

proc verdict {state name detail {items {}}} {
    switch $state {
        PASS { incr ::passed }
        OPEN { incr ::open }
        default { incr ::failed }
    }
    puts "$state $name: $detail"
    foreach item [lrange $items 0 9] {
        puts "    $item"
    }
    if {[llength $items] > 10} {
        puts "    and [expr {[llength $items] - 10}] more"
    }
}

# router report
# Each entry is a type line, a sources line, an optional comment line and a box line with its
# layer. The router writes an empty file when no violation is left, so an empty report is clean.
# A line out of this order, or an entry cut short, means the report cannot be trusted.
set entries {}
set problems {}
if {![file isfile $drc_file] || ![file readable $drc_file]} {
    lappend problems "$drc_file is missing or unreadable"
} else {
    set file [open $drc_file]
    set number 0
    set expect type
    while {[gets $file line] >= 0} {
        incr number
        if {$expect eq "type" && [string trim $line] eq ""} continue
        if {$expect eq "type" && [regexp {^\s*violation type:\s*(\S.*?)\s*$} $line -> type]} {
            set sources ""
            set expect sources
        } elseif {$expect eq "sources" && [regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set sources [string trim $sources]
            set expect box
        } elseif {$expect eq "box" && [regexp {^\s*comment:} $line]} {
            set expect box_after_comment
        } elseif {$expect in {box box_after_comment}
                && [regexp {^\s*bbox = (.*\S)\s+on Layer\s+(\S+)\s*$} $line -> box layer]} {
            lappend entries [list $type $layer $box $sources]
            set expect type
        } else {
            lappend problems "line $number is not part of an entry: [string range $line 0 119]"
            set expect type
        }
    }
    close $file
    if {$expect ne "type"} {
        lappend problems "the report ends inside an entry, at line $number"
    }
}

if {[llength $problems]} {
    verdict FAIL router-report "$drc_file cannot be read as the router's report" $problems
} else {
    verdict PASS router-report "$drc_file: [llength $entries] entries, all read"

    # router violations
    set listed 0
    if {[file readable $pending_file]} {
        set file [open $pending_file]
        foreach line [split [read $file] "\n"] {
            if {[lindex [split [string trim $line]] 0] eq $pending_key} {
                set listed 1
            }
        }
        close $file
    }
    set kinds [dict create]
    set items {}
    foreach entry $entries {
        lassign $entry type layer box sources
        dict incr kinds "$type on $layer"
        lappend items "$type on $layer at $box: $sources"
    }
    set summary {}
    dict for {kind count} $kinds {
        lappend summary "$kind $count"
    }
    set summary [join $summary ", "]
    if {![llength $entries] && $listed} {
        verdict FAIL router-violations "none left, but $pending_file still lists $pending_key, and the row must go"
    } elseif {![llength $entries]} {
        verdict PASS router-violations "none left by the router"
    } elseif {$listed} {
        verdict OPEN router-violations "[llength $entries] left ($summary), listed in $pending_file as $pending_key" $items
    } else {
        verdict FAIL router-violations "[llength $entries] left ($summary)" $items
    }
}

# routed layout
set layout_read 0
if {![file isfile $def_file] || ![file readable $def_file]} {
    verdict FAIL routed-layout "$def_file is missing or unreadable"
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    if {[catch {read_def $def_file} message]} {
        verdict FAIL routed-layout "$def_file cannot be read: $message"
    } elseif {[ord::get_db_block] eq "NULL" || ![llength [[ord::get_db_block] getNets]]} {
        verdict FAIL routed-layout "$def_file holds no nets"
    } else {
        verdict PASS routed-layout "$def_file: [llength [[ord::get_db_block] getNets]] nets"
        set layout_read 1
    }
}

if {$layout_read} {

    # unrouted nets
    # A net needs a route when it joins two or more pins, counting instance pins and ports, and
    # is not a supply net. It counts as routed when it has any wire or via, regular or special.
    # A net whose pins only meet by abutment has no wire, so it counts as unrouted here.
    set routable 0
    set single 0
    set supplies 0
    set unrouted {}
    set unrouted_names [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            incr supplies
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} {
            incr single
            continue
        }
        incr routable
        if {[$net getWire] eq "NULL" && ![llength [$net getSWires]]} {
            lappend unrouted "[$net getName] ($pins pins)"
            dict set unrouted_names [$net getName] 1
        }
    }
    set others "$single nets of fewer pins and $supplies supply nets need none"
    if {[llength $unrouted]} {
        verdict FAIL unrouted-nets "[llength $unrouted] of $routable signal nets of two or more pins have no wire ($others)" $unrouted
    } else {
        verdict PASS unrouted-nets "all $routable signal nets of two or more pins have wire ($others)"
    }

    # open nets
    # The router's own wiring check joins the wires, vias and pin shapes of each net by metal and
    # gives every fault with its net: a pin that the rest does not reach, a wire end that reaches
    # nothing (a stub, or a piece cut off from the net) and a loop. Every fault fails. Nets
    # without wire fail above and are left out here.
    set wired [expr {$routable - [llength $unrouted]}]
    set hook ""
    if {[info exists ::env(FLOW_HOOKS)]} {
        set hook [file join $::env(FLOW_HOOKS) wiring_check.tcl]
    }
    if {$hook eq "" || ![file readable $hook]} {
        verdict FAIL open-nets "no wiring check: FLOW_HOOKS does not hold wiring_check.tcl"
    } elseif {[catch {source $hook} message]} {
        verdict FAIL open-nets "the wiring check did not run: $message"
    } elseif {[llength $wiring_unread] || [llength $wiring_faults] != $wiring_count} {
        verdict FAIL open-nets "the wiring check gave $wiring_count faults, of which [llength $wiring_faults] were read, and [llength $wiring_unread] lines that were not" $wiring_unread
    } else {
        set faults [dict create]
        set kinds [dict create]
        foreach fault $wiring_faults {
            lassign $fault name kind layer place
            if {[dict exists $unrouted_names $name]} continue
            dict lappend faults $name "$kind on $layer at $place"
            dict incr kinds $kind
        }
        set items {}
        dict for {name list} $faults {
            set item "$name: [join [lrange $list 0 2] {, }]"
            if {[llength $list] > 3} {
                append item " and [expr {[llength $list] - 3}] more"
            }
            lappend items $item
        }
        set summary {}
        dict for {kind count} $kinds {
            lappend summary "$kind $count"
        }
        if {[dict size $faults]} {
            verdict FAIL open-nets "[dict size $faults] of $wired wired signal nets have wire that misses a pin, is not one piece or holds a loop ([join $summary {, }])" $items
        } else {
            verdict PASS open-nets "the wire of each of the $wired wired signal nets reaches all its pins in one piece"
        }
    }
}

puts "check_routes: $passed passed, $failed failed, $open open"
if {$failed} {
    exit 1
}
