source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: the netlist has no scan_en net"
}

# Every flop becomes a scan flop under its own name, and its scan enable joins scan_en. Scan
# data stays open until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![string match sg13g2_dfrbpq_* $master_name]} {
        if {[string match sg13g2_*df* $master_name] && $master_name ne $scan_flop} {
            error "scan: [$inst getName] is a $master_name, which has no one-to-one scan twin"
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
}

set clock_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_cells} {
        incr clock_gates
    }
}
puts "scan: $swapped flops swapped for $scan_flop, $clock_gates clock gates kept"

save_stage 3_scan
