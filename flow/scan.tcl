source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/segments.tcl

read_db $build_dir/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: the netlist has no scan_en net"
}

lassign [scan_segments $block] segments rings

# The stitching step reads the segments by name, head first.
set segment_file $build_dir/3_scan_segments.txt
set file [open $segment_file w]
puts $file "# written by flow/scan.tcl: one scan segment a line, the scan flop first"
set flops 0
foreach segment $segments {
    set names {}
    foreach inst $segment {
        lappend names [$inst getName]
    }
    puts $file $names
    incr flops [llength $segment]
}
close $file

# swap
# Each head becomes a scan flop under its own name and in its own region, and its scan enable
# joins scan_en. Scan data stays open until the chains are stitched by location after global
# placement.
foreach segment $segments {
    set inst [lindex $segment 0]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    $scan_inst setDoNotTouch $dont_touch
    if {$region ne "NULL"} {
        $region addInst $scan_inst
    }
}

set clock_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_cells} {
        incr clock_gates
    }
}
set heads [llength $segments]
puts "scan: $flops flops, $heads swapped for $scan_flop, [expr {$flops - $heads}] kept plain behind their drivers"
puts "scan: $rings rings of plain flops opened, $clock_gates clock gates kept, segments in $segment_file"

save_stage 3_scan
write_figures 3_scan {}
