source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/segments.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# macro sizes from their LEF
set bank [[ord::get_db] findMaster $bank_master]
set store [[ord::get_db] findMaster $store_master]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set store_width [expr {double([$store getWidth]) / $dbu}]
set store_height [expr {double([$store getHeight]) / $dbu}]

# Neighbouring macros stand two side halos apart, so no row survives between them. The ring
# channel is 40.32 um wide, which leaves its seven pins room on the south edge.
# The centre rows are crossed north-south only in the corridor, the band link and the gaps
# between the reference stores. The band link carries band A's stream, about 100 wires, and the
# first global route of the full layout overflowed there and in the 7.56 um gaps between the
# stores, where Metal2 and Metal4 have 15 tracks each. The link is 60.48 um wide (126 tracks on
# each layer) and the stores stand 22.68 um apart; both come out of the corridor.
set macro_gap [expr {2 * $halo_other_sides}]
set store_gap [expr {6 * $halo_other_sides}]
set ring_channel 40.32
set band_link 60.48

# standard-cell area after scan
# Utilization is counted as at global placement after scan, so every flop that the scan step
# will swap counts at its scan size here already.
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
set scan_master [[ord::get_db] findMaster $scan_flop]
set plain_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set scan_step [expr {double([$scan_master getWidth] - [$plain_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set scan_heads [llength [lindex [scan_segments $block] 0]]
set synthesis_area $cell_area
set cell_area [expr {$cell_area + $scan_heads * $scan_step}]

# outline
# Row S is the widest: the ring channel and five banks, which fixes the core width. The core
# height was set at RTL freeze so that the cells filled 62% of the core outside the macros at
# global placement:
#   core height = (macro area + cell area * placement growth / 0.62) / core width
# Timing-driven global placement keeps the buffers and sizes of its own repairs, so the cells
# at global placement take more area than synthesis and scan give. In the trial placement of
# the first full-size netlist, 1,678,890 um2 of cells after scan became 1,742,693 um2 there,
# 3.8% more. With 4,073,908 um2 of macros in a core 3,498.24 um wide, that gave a core
# 1,969.38 um high (snapped up to rows) and a die of 3,513.60 x 1,984.50 um, 6.97 mm2 at
# 1.77:1. The outline stays so for every later netlist, and the log gives the utilization that
# it then expects and the height that 62% would need.
# Two rows and 16 sites between core and die leave the edge pins room to reach the core.
set placement_growth 1.038
set target_utilization 0.62
set core_height 1969.38
set core_margin_x 7.68
set core_margin_y 7.56
set core_width [snap_up [expr {$ring_channel + 5 * $bank_width + 4 * $macro_gap}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set placed_area [expr {$cell_area * $placement_growth}]
set needed_height [expr {[snap_up [expr {($macro_area + $placed_area / $target_utilization) / $core_width}] $row_height] \
    + 2 * $core_margin_y}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set utilization [expr {100.0 * $placed_area / ($core_width * $core_height - $macro_area)}]
puts [format "floorplan: cells %.0f um2 from synthesis, %.0f um2 with %d scan flops, %.0f um2 expected at global placement, macros %.0f um2" \
    $synthesis_area $cell_area $scan_heads $placed_area $macro_area]
puts [format "floorplan: %.1f%% of the core outside the macros expected at global placement, die %.3f mm2 at %.2f:1" \
    $utilization [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
if {$die_height != $needed_height} {
    puts [format "floorplan: %.0f%% would need a die %.2f um high (%.3f mm2), against the fixed %.2f um" \
        [expr {100 * $target_utilization}] $needed_height [expr {$die_width * $needed_height / 1e6}] $die_height]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
read_constraints

# rows of macros
# Slot x positions are shared by rows N and S, whose fifth slot ends on the east core edge.
# Rows C1 and C2 keep slot 1 empty as the west corridor and leave the band link between
# slots 4 and 5. They stand back to back on the centre line, pins facing out, so that the
# space over the short reference stores belongs to the bands.
set centre [expr {$core_bottom + $core_height / 2}]
set slot_x {}
for {set slot 0} {$slot < 5} {incr slot} {
    lappend slot_x [expr {$core_right - (5 - $slot) * $bank_width - (4 - $slot) * $macro_gap}]
}
set link_east [lindex $slot_x 4]
set store_x {}
for {set slot 1} {$slot < 4} {incr slot} {
    lappend store_x [snap_down [expr {$link_east - $band_link - (4 - $slot) * $store_width - (3 - $slot) * $store_gap}] $site_width]
}

set north_y [expr {$core_top - $bank_height}]
set centre_north_y [expr {$centre + $macro_gap / 2}]
set centre_south_bank_y [expr {$centre - $macro_gap / 2 - $bank_height}]
set centre_south_store_y [expr {$centre - $macro_gap / 2 - $store_height}]
set south_y $core_bottom

proc macro_of {line part} {
    return [format {gen_line[%d].%s.u_macro} $line $part]
}

# row N, banks of lines 0 to 2, pins south
set row_north [list [macro_of 0 u_line.u_bank_even] [macro_of 0 u_line.u_bank_odd] \
    [macro_of 1 u_line.u_bank_even] [macro_of 1 u_line.u_bank_odd] [macro_of 2 u_line.u_bank_even]]
# row S, banks of lines 3 to 5, pins north
set row_south [list [macro_of 3 u_line.u_bank_even] [macro_of 3 u_line.u_bank_odd] \
    [macro_of 4 u_line.u_bank_even] [macro_of 4 u_line.u_bank_odd] [macro_of 5 u_line.u_bank_even]]

set placements {}
foreach name $row_north x $slot_x {
    lappend placements $name $x $north_y R0
}
foreach name $row_south x $slot_x {
    lappend placements $name $x $south_y MX
}

# row C1, stores of lines 0 to 2 and the odd bank of line 2, pins north
# row C2, stores of lines 3 to 5 and the odd bank of line 5, pins south
foreach line {0 1 2} x $store_x {
    lappend placements [macro_of $line u_estimator.u_store] $x $centre_north_y MX
    lappend placements [macro_of [expr {$line + 3}] u_estimator.u_store] $x $centre_south_store_y R0
}
lappend placements [macro_of 2 u_line.u_bank_odd] $link_east $centre_north_y MX
lappend placements [macro_of 5 u_line.u_bank_odd] $link_east $centre_south_bank_y R0

foreach {name x y orientation} $placements {
    if {[$block findInst $name] eq "NULL"} {
        error "macro $name is not in the netlist"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}
set placed [expr {[llength $placements] / 4}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macro [$inst getName] has no slot in the floorplan"
    }
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d macros" $die_width $die_height $core_width $core_height $placed]
puts [format "floorplan: band height %.2f um" [expr {$north_y - $centre_north_y - $bank_height}]]
foreach {name x y orientation} $placements {
    puts [format "floorplan: %-40s %9.2f %9.2f %s" $name $x $y $orientation]
}

# keep-outs
# Cutting the rows makes the halos hard. The edge opposite the pins always faces another macro
# or the core edge, so the pin side halo serves both horizontal edges.
# The grid feeds every row it finds, and a row piece that no strap of one net crosses gets a
# strap pair of its own, with a via stack to Metal1 at each rail. Pieces of 15 um in the store
# gaps and at their mouths got such pairs, which took 10 of the 22.68 um of Metal2 and Metal4
# there, and the global route overflowed at the mouths. Pieces narrower than the 50 um between
# a VDD and a VSS strap are therefore not kept. That also empties the gaps and the strips
# beside the two west banks, the dead end beside the north-west bank included.
cut_rows -halo_width_x $halo_other_sides -halo_width_y $halo_pin_side -row_min_width 50

# The band link carries wires only. It keeps its rows under a blockage, because the VDD strap
# that the grid adds for them also feeds the east ends of band A's rows, 86 um past the last
# regular VDD strap.
set link_bottom $centre_south_bank_y
set link_top [expr {$centre_north_y + $bank_height}]
create_blockage -region [list [expr {[lindex $store_x 2] + $store_width}] $link_bottom $link_east $link_top]

# pins
# Group, clock, reset and scan ports face the west corridor, the clock and reset next to the
# centre. The serializer outputs leave at the east end of band B, and the ring enters by the
# channel at the west end of row S.
set corridor_bottom $centre_south_bank_y
set corridor_top $link_top
set band_b_bottom [expr {$south_y + $bank_height + $halo_pin_side}]
set band_b_top [expr {$centre_south_bank_y - $halo_pin_side}]

proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set centre_pins [ports_like {clk rst_n scan_en scan_mode}]
set corridor_pins {}
foreach name [ports_like $west_pins] {
    if {$name ni $centre_pins} {
        lappend corridor_pins $name
    }
}
set_io_pin_constraint -pin_names $corridor_pins -region left:$corridor_bottom-$corridor_top
set_io_pin_constraint -pin_names $centre_pins -region left:[expr {$centre - 20}]-[expr {$centre + 20}]
set_io_pin_constraint -pin_names [ports_like $east_pins] -region right:$band_b_bottom-$band_b_top
set_io_pin_constraint -pin_names [ports_like $south_pins] \
    -region bottom:$core_left-[expr {[lindex $slot_x 0] - $halo_other_sides}]
place_pins -hor_layers Metal3 -ver_layers Metal2

# The pin order is frozen at release 1.0, so every signal pin goes back where release 1.0's
# routed layout had it (flow/pins.tcl, written by scripts/pin_order --tcl from that DEF).
# The regions above keep their use for the ECO's check and for a later netlist with new ports.
source $flow_dir/pins.tcl

save_stage 2_floorplan
write_figures 2_floorplan {}
