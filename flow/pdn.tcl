source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_scan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the top level. Each
# Metal1 rail is fed only where a strap of its net crosses it. The rows that end at the band
# link or at a macro leave up to 160 um of rail beyond the last strap at a pitch of 200 um, and
# the first routed layout dropped 24 mV there (2.2%) at a tenth of the cycles toggling, where
# the mean drop was 1.6 mV. At 100 um no rail end lies more than 100 um from a strap of its net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 100.0 -offset 25.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# A VDD strap every 40 um, 3 um wide, always lands inside the 47 um band at the pin edge where
# VDD! meets Metal4, whatever the orientation. The rest of the height holds VDDARRAY! and VSS!.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 40.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
write_figures 4_pdn {}
