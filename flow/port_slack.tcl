# Worst port-path slack by interface

source [file join [file dirname [info script]] corner_libraries.tcl]
set corner $::env(CORNER)
switch $corner {
    slow { lassign {max setup} delay check }
    fast { lassign {min hold} delay check }
    default { error "port_slack: corner $corner has no check, expected slow or fast" }
}

# Read one corner, as sign-off does
# Read the extraction before the constraints, because at_mean_arrival
# measures the clock tree at the moment the SDC is read.
read_corner_libraries $corner
read_db $::env(ODB)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the reference register of each clock's port budgets
set out [open $::env(OUT).tmp w]
foreach clock_name {clk pclk} {
    set reference [at_mean_arrival $clock_name]
    if {[lindex $reference 2] ne "-reference_pin"} {
        error "port_slack: $clock_name has no reference register"
    }
    set pin [lindex $reference 3]
    set line [format "port_slack: %s reference %s %s arrival %.3f" $corner $clock_name \
        [get_full_name $pin] [get_property $pin arrival_max_rise]]
    puts $line
    puts $out $line
}

# Find the worst path of each interface and direction
set interfaces {
    north clk {smp_*}
    west clk {dsc_* sym_*}
    south clk {est_*}
    east pclk {paddr* psel penable pwrite pwdata* pstrb* prdata* pready pslverr}
}
set failures {}
foreach {interface clock_name patterns} $interfaces {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" $patterns]
        if {![llength $ports]} {
            lappend failures "$interface has no $direction port"
            continue
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            lappend failures "$interface $direction has no constrained $check path"
            continue
        }
        set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
        lassign [lindex $ranked 0] slack worst

        # Check the clock of the port's own delay
        set budget [get_property $worst [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
        if {[get_name $budget] ne $clock_name} {
            lappend failures "$interface $direction is timed on [get_name $budget], not $clock_name"
            continue
        }
        set line [format "port_slack: %s %s %s %s %s slack %.3f from %s to %s" $corner $interface $direction \
            $check $clock_name $slack \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        puts $line
        puts $out $line
    }
}
close $out

# Stop with the misses listed
foreach failure $failures {
    puts "port_slack: FAIL $failure"
}
if {[llength $failures]} {
    file delete $::env(OUT).tmp
    exit 1
}
file rename -force $::env(OUT).tmp $::env(OUT)
puts "port_slack: $corner done"
