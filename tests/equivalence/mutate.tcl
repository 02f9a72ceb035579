if {[llength $argv] != 2} {
    puts stderr "usage: tclsh mutate.tcl NETLIST MUTANT"
    exit 2
}
lassign $argv netlist mutant

set channel [open $netlist r]
set text [read $channel]
close $channel

# The first two-input AND becomes an OR. Both cells have pins A, B and X, so only the function
# changes and the netlist still reads.
set from sg13g2_and2_1
set to sg13g2_or2_1
if {![regexp -indices "(?n)^\\s*($from)\\s+(\\S+)\\s*\\(" $text match cell instance]} {
    puts stderr "mutate: no $from in $netlist"
    exit 1
}
set name [string range $text {*}$instance]
set text [string replace $text {*}$cell $to]

set channel [open $mutant w]
puts -nonewline $channel $text
close $channel
puts "mutate: $name changed from $from to $to in $mutant"
