# Slack of the metal-only change's new paths, one mode and corner a session

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner $::env(CORNER)
set names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $names $corner] cell_corner sram_corner

# Read the corner's libraries, the layout and the sign-off extraction
read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
foreach sram $srams {
    read_liberty $sram_lib/${sram}_${sram_corner}.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Report the worst setup and hold slack at each new endpoint
foreach endpoint $::env(ENDPOINTS) {
    set pin [get_pins $endpoint]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    puts [format "eco_slack: %s %s %-60s setup %s hold %s" $::env(MODE) $corner $endpoint \
        [expr {$setup eq "" ? "unconstrained" : [format %.3f $setup]}] \
        [expr {$hold eq "" ? "unconstrained" : [format %.3f $hold]}]]
}
