# Registers kept on the free clock

source [file join [file dirname [info script]] clock_plan.tcl]
source [file join [file dirname [info script]] corner_libraries.tcl]

# Read the ungated netlist of release 1.1
read_corner_libraries slow
read_verilog $::env(NETLIST)
link_design moresca_trk

# Collect the registers that the clock check groups with each SRAM
set kept {}
foreach macro [get_cells -filter "is_memory == 1" *] {
    foreach pin [sram_neighbours $macro] {
        dict set kept [get_full_name [get_cells -of_objects $pin]] sram
    }
}
set sram_count [dict size $kept]

# Collect the registers at the data ports, as the clock check finds them
foreach pin [port_register_clock_pins [concat {*}[dict values $::clock_ports]]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $kept $name]} { dict set kept $name port }
}

# Collect the registers behind each lane's clock gate
# A gate nested behind the lane gate makes the longest branch of the tree, to
# which the tree builder then pads every other branch, port registers included.
set before [dict size $kept]
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    foreach pin [register_clock_pins [sequential_loads [get_pins -of_objects $gate -filter "name == GCLK"] 0]] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $kept $name]} { dict set kept $name lane_gate }
    }
}
set lane_count [expr {[dict size $kept] - $before}]

# Write each register word as synthesis names it, with a slash after each module instance
set words {}
dict for {name reason} $kept {
    regsub {\$.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    set parts [split $name .]
    set word [lindex $parts 0]
    for {set i 1} {$i < [llength $parts]} {incr i} {
        set separator [expr {[string match u_* [lindex $parts [expr {$i - 1}]]] ? "/" : "."}]
        append word $separator [lindex $parts $i]
    }
    dict set words $word $reason
}
set out [open $::env(OUT) w]
foreach word [lsort [dict keys $words]] {
    puts $out "$word [dict get $words $word]"
}
close $out
puts "ungated_registers: $sram_count beside SRAMs, [expr {$before - $sram_count}] more at the ports,\
    $lane_count more behind the lane gates, [dict size $words] words written to $::env(OUT)"
