# Clock arrivals behind the port budgets

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Read one corner alone
# With several corners in one session the arrivals mix their delays.
switch $::env(CORNER) {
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
        error "port_arrivals: unknown corner $::env(CORNER), expected slow, typ or fast"
    }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
    read_liberty $sram_lib/${sram}_$sram_corner.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Time the routed design with the project's constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the early and late arrival at each clock's reference pin
set out [open $::env(OUT) w]
foreach clock {clk pclk} {
    set reference [at_mean_arrival $clock]
    if {[llength $reference] != 4 || [lindex $reference 2] ne "-reference_pin"} {
        error "port_arrivals: no reference pin for $clock"
    }
    set pin [lindex $reference 3]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        error "port_arrivals: no rising arrival at [get_full_name $pin]: $text"
    }
    puts $out [list $clock $::env(CORNER) [get_full_name $pin] $early $late]
    puts "port_arrivals: $clock $::env(CORNER) [get_full_name $pin] early $early late $late"
}
close $out
