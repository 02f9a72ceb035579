# The cells' views are those of the kit's OpenROAD platform, which sign-off reads too. Its
# technology LEF names the TopVia1 rule as the DEF of this flow does.
set platform_views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set store_master RM_IHPSG13_2P_512x32_c2_bm_bist

set tech_lef $platform_views/lef/sg13g2_tech.lef
set cell_lefs [list $platform_views/lef/sg13g2_stdcell.lef $sram_views/lef/$bank_master.lef $sram_views/lef/$store_master.lef]
set slow_libs [list $platform_views/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_views/lib/${bank_master}_slow_1p08V_125C.lib $sram_views/lib/${store_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform_views/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_views/lib/${bank_master}_fast_1p32V_m55C.lib $sram_views/lib/${store_master}_fast_1p32V_m55C.lib]
