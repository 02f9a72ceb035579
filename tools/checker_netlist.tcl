set usage "usage: tclsh checker_netlist.tcl NETLIST OUTPUT \[-remove PORT..\] \[-tie CELL/PIN..\] \[-rename FILE\]"
if {[llength $argv] < 2} {
    puts stderr $usage
    exit 2
}
lassign $argv netlist output
set ports {}
set ties {}
set renames {}
set list ""
foreach word [lrange $argv 2 end] {
    switch -- $word {
        -remove { set list ports }
        -tie { set list ties }
        -rename { set list renames }
        default {
            if {$list eq ""} {
                puts stderr $usage
                exit 2
            }
            lappend $list $word
        }
    }
}

proc stop {message} {
    puts stderr "checker_netlist: $message"
    exit 1
}

set channel [open $netlist r]
set text [read $channel]
close $channel

# ports
if {[regexp -all {(?n)^\s*module\s} $text] != 1} {
    stop "$netlist does not hold exactly one module"
}
if {![regexp -indices {(?w)^\s*module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text header range]} {
    stop "no module header in $netlist"
}
lassign $range list_start list_end
set names [regexp -all -inline {[^\s,]+} [string range $text $list_start $list_end]]
foreach port $ports {
    set position [lsearch -exact $names $port]
    if {$position < 0} {
        stop "$port is not a port of $netlist"
    }
    set names [lreplace $names $position $position]
}

# A removed output stays as a wire, so its drivers remain in the netlist.
set head [string range $text 0 [expr {$list_start - 1}]]
set body [string range $text [expr {$list_end + 1}] end]
foreach port $ports {
    set pattern "(?w)^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;"
    if {[regsub $pattern $body "\\1wire\\2$port;" body] != 1} {
        stop "no single output declaration of $port in $netlist"
    }
}
set text "$head[join $names {, }]$body"

# open pins
# An instance is read up to the line that ends in ");". A pin that is missing or left empty
# gets 1'b0.
set tied 0
if {[llength $ties] > 0} {
    set lines [split $text \n]
    set result {}
    set instance {}
    set pins {}
    foreach line $lines {
        if {[llength $instance] == 0} {
            set pins {}
            if {[regexp {^\s*(\S+)\s} $line -> cell]} {
                foreach tie $ties {
                    lassign [split $tie /] cell_pattern pin
                    if {[string match $cell_pattern $cell]} {
                        lappend pins $pin
                    }
                }
            }
            if {[llength $pins] == 0} {
                lappend result $line
                continue
            }
        }
        lappend instance $line
        if {![regexp {\);\s*$} $line]} {
            continue
        }
        set block [join $instance \n]
        foreach pin $pins {
            if {[regsub "\\.$pin\\(\\s*\\)" $block ".$pin\(1'b0\)" block]} {
                incr tied
            } elseif {![regexp "\\.$pin\\(" $block]} {
                set first [string first ( $block]
                set block [string replace $block $first $first "(.$pin\(1'b0\), "]
                incr tied
            }
        }
        lappend result $block
        set instance {}
    }
    if {[llength $instance] > 0} {
        stop "an instance of $netlist does not end"
    }
    set text [join $result \n]
}

# renamed instances
# A file gives an instance and its new name on each line, as the layout database writes them.
# Registers built from spare flops take the names of the registers that they stand for, so that
# the check can pair them.
set renamed 0
foreach file $renames {
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 2} {
            stop "$file: cannot read the line $line"
        }
        lassign [string map {\\ {}} $line] old new
        set pattern "(?n)^(\\s*\\S+\\s+)\\\\?[string map {\[ \\\[ \] \\\] . \\. \$ \\\$} $old](\\s*\\()"
        if {[regsub $pattern $text "\\1\\\\$new \\2" text] != 1} {
            stop "$old is not one instance of $netlist"
        }
        incr renamed
    }
    close $channel
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "checker_netlist: ports removed: [llength $ports] ([join $ports { }]), open pins tied to 0: $tied, instances renamed: $renamed"
