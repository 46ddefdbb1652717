# Libraries of one corner

# Read the cells and SRAMs of one corner alone
# With several corners in one session, arrivals and views mix their delays.
proc read_corner_libraries {corner} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    switch $corner {
        slow {
            set cell_corner slow_1p08V_125C
            set sram_corner slow_1p08V_125C
        }
        typ {
            set cell_corner typ_1p20V_25C
            set sram_corner typ_1p20V_25C
        }
        fast {
            set cell_corner fast_1p32V_m40C
            set sram_corner fast_1p32V_m55C
        }
        default {
            error "unknown corner $corner, expected slow, typ or fast"
        }
    }
    read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
    set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
    if {[info exists ::env(SRAMS)]} {
        set srams $::env(SRAMS)
    }
    foreach sram $srams {
        read_liberty $sram_lib/${sram}_$sram_corner.lib
    }
}
