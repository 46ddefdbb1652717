# Clock arrivals behind the port budgets

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $::env(CORNER)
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
