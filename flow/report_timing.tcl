# Timing summary of a placed stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists ::env(SRAMS)]} {
    set srams $::env(SRAMS)
}

# Read both corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report the worst paths of each corner
foreach corner {slow fast} {
    puts [format "timing: %s setup worst %.3f ns, total %.2f ns; hold worst %.3f ns, total %.2f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 3

# Report each SRAM's read path, from its data outputs
set worst {}
foreach inst [get_cells -hierarchical *u_macro] {
    set pins [get_pins -of_objects $inst -filter "direction == output"]
    if {![llength $pins]} continue
    set slack [get_property [lindex [find_timing_paths -from $pins -path_delay max -corner slow] 0] slack]
    if {$slack eq ""} continue
    lappend worst [list [get_full_name $inst] $slack]
}
foreach entry [lsort -real -index 1 $worst] {
    puts [format "timing: SRAM read %-55s slack %.3f ns" [lindex $entry 0] [lindex $entry 1]]
}
