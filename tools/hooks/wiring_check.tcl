# laypnr's check of each net's wiring by metal alone
# It prints one line a fault and returns their count. Each line is taken apart here into net,
# kind, layer and place, opens first, so that the route check never reads the message itself.
set wiring_count [tee -quiet -variable wiring_text {check_wiring -verbose}]
set wiring_opens {}
set wiring_others {}
set wiring_unread {}
foreach line [split $wiring_text "\n"] {
    if {[regexp {^(\w+) (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} $line -> kind net layer x y]} {
        if {$kind eq "Open"} {
            lappend wiring_opens [list $net $kind $layer "($x, $y)"]
        } else {
            lappend wiring_others [list $net $kind $layer "($x, $y)"]
        }
    } elseif {[string trim $line] ne ""
            && ![regexp {^\[INFO (DRT-9905|LPN-0001)\] check_wiring: } $line]} {
        lappend wiring_unread $line
    }
}
set wiring_faults [concat $wiring_opens $wiring_others]
