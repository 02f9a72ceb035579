source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/4_pdn.odb
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# global placement
# Halos and channels take a tenth of the room outside the macros, so a start at 62% fills about
# 69% of the rows. The target sits just above that, which leaves the clock tree and the repairs,
# 15 to 20% more cell area, room next to the paths that need them.
global_placement -timing_driven -density 0.72
report_design_area
write_def $build_dir/5_1_global_place.def

# utilization as the floorplan counts it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "place: cells %.0f um2 at global placement, %.1f%% of the core outside the macros" $cell_area $utilization]

# scan chains
# The chains are stitched by location on the global placement, in this session, when the
# stitching script is there. Without it the scan data pins stay open.
set stitch_script $flow_dir/stitch.tcl
if {[file exists $stitch_script]} {
    set ::env(STITCH_SEGMENTS) $build_dir/3_scan_segments.txt
    source $stitch_script
} else {
    puts "place: $stitch_script is missing, so the scan chains stay unstitched"
}

# port buffers
# Every port that switches meets a buffer first, so that its load and slew stay the same
# whatever the logic behind it becomes. Clock and constant ports are left out.
buffer_ports -inputs -outputs

# Setup repair takes out buffers that gain no time, port buffers among them, so these are
# dont_touch.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "place: $port_buffers port buffers kept from repair"

# electrical repair
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
check_placement -verbose

# timing
# There is no clock tree yet, so every clock is ideal. Scan flops and clock gates are in, and
# the derates and uncertainty come from the SDC.
estimate_parasitics -placement
check_setup -verbose > $build_dir/5_place_check_setup.rpt
set figures [report_stage_timing 5_place "ideal clocks, after placement"]
lappend figures utilization_global_pct [format %.1f $utilization]

save_stage 5_place
write_figures 5_place $figures
