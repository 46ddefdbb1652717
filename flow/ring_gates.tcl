# Inferred clock gates beside the ring SRAMs

source [file join [file dirname [info script]] clock_plan.tcl]
source [file join [file dirname [info script]] corner_libraries.tcl]

read_corner_libraries slow
read_verilog $::env(NETLIST)
link_design moresca_trk

# Collect the registers within four cells of each ring SRAM's pins
set near {}
foreach macro [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] {
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
    set registers [concat [sequential_drivers $inputs 4] [sequential_loads $outputs 4]]
    foreach pin [register_clock_pins $registers] {
        dict set near [get_full_name $pin] [get_full_name $macro]
    }
}
if {[dict size $near] == 0} {
    puts "ring_gates: FAIL no register found beside a ring SRAM"
    exit 1
}

# List those clocked by a gate that synthesis inferred
set gated 0
dict for {clock_pin macro} $near {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $clock_pin]] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set gate [get_cells -of_objects $driver]
    if {[get_property $gate ref_name] ne "sg13g2_slgcp_1" || [string match *u_gate.u_cell [get_full_name $gate]]} continue
    puts "ring_gates: $clock_pin beside $macro is clocked by [get_full_name $gate]"
    incr gated
}
puts "ring_gates: $gated of [dict size $near] registers within four cells of a ring SRAM are behind inferred gates"
if {$gated} {
    puts "ring_gates: FAIL"
    exit 1
}
puts "ring_gates: PASS"
