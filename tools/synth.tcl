# Moresca-TRK synthesis

# Take the output folder, thread count, SDC and RTL files from the command line
lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "moresca_trk"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists ::env(SYNTH_MACROS)]} {
    set macros $::env(SYNTH_MACROS)
}
file mkdir $out_dir

# Read the slow corner, macros last so the cells set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layout views for the wire estimate
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/${macro}.lef
}

# Keep scan flops, physical cells and the plain latch clock gate for layout
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}

# Keep every register of the source until the outline is frozen
# Kept registers keep their enable multiplexers, so the low-power build,
# which gates them, lets constant and equal registers go.
set gating [info exists ::env(SYNTH_UNGATED)]
set_register_policy keep
if {!$gating} {
    set_keep_registers
}
set_design_rules -same_polarity

# Read the RTL, keeping module borders so cells can be counted by module
read_rtl -top $top {*}$rtl_files
set_keep_hierarchy trk_*
set_reset_inputs {rst_n presetn}
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file
set_thread_count $threads

# Gate register banks that share an enable, but for the registers listed
if {$gating} {
    read_sdc $::env(SYNTH_GATING_SDC)
    set ungated {}
    foreach line [split [read [open $::env(SYNTH_UNGATED)]] "\n"] {
        if {[llength $line]} { lappend ungated [lindex $line 0] }
    }
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(SYNTH_GATE_MIN_BITS) \
        -max_bits $::env(SYNTH_GATE_MAX_BITS) -except $ungated
}
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/$top.v
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
if {$gating} {
    write_hints $out_dir/hints
}
