if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: tclsh mutate.tcl NETLIST MUTANT \[INSTANCE_PREFIX\]"
    exit 2
}
lassign $argv netlist mutant prefix

set channel [open $netlist r]
set text [read $channel]
close $channel

# The first two-input AND becomes an OR. Both cells have pins A, B and X, so only the function
# changes and the netlist still reads. A DEF names the cell in its COMPONENTS section, after the
# instance, and a Verilog netlist names it before the instance. With a prefix, only instances
# whose names start with it are taken.
set from sg13g2_and2_1
set to sg13g2_or2_1
if {[file extension $netlist] eq ".def"} {
    set pattern "(?n)^\\s*-\\s+($prefix\\S*)\\s+($from)\\s"
    set found [regexp -indices $pattern $text match instance cell]
} else {
    set pattern "(?n)^\\s*($from)\\s+(\\\\?$prefix\\S*)\\s*\\("
    set found [regexp -indices $pattern $text match cell instance]
}
if {!$found} {
    puts stderr "mutate: no $from named $prefix* in $netlist"
    exit 1
}
set name [string range $text {*}$instance]
set text [string replace $text {*}$cell $to]

set channel [open $mutant w]
puts -nonewline $channel $text
close $channel
puts "mutate: $name changed from $from to $to in $mutant"
