if {[llength $argv] != 2} {
    puts stderr "usage: tclsh mutate.tcl NETLIST MUTANT"
    exit 2
}
lassign $argv netlist mutant

set channel [open $netlist r]
set text [read $channel]
close $channel

# The first two-input AND becomes an OR. Both cells have pins A, B and X, so only the function
# changes and the netlist still reads. A DEF names the cell in its COMPONENTS section, after the
# instance, and a Verilog netlist names it before the instance.
set from sg13g2_and2_1
set to sg13g2_or2_1
if {[file extension $netlist] eq ".def"} {
    set pattern "(?n)^\\s*-\\s+(\\S+)\\s+($from)\\s"
    set found [regexp -indices $pattern $text match instance cell]
} else {
    set pattern "(?n)^\\s*($from)\\s+(\\S+)\\s*\\("
    set found [regexp -indices $pattern $text match cell instance]
}
if {!$found} {
    puts stderr "mutate: no $from in $netlist"
    exit 1
}
set name [string range $text {*}$instance]
set text [string replace $text {*}$cell $to]

set channel [open $mutant w]
puts -nonewline $channel $text
close $channel
puts "mutate: $name changed from $from to $to in $mutant"
