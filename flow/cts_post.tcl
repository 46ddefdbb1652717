# Constraints and SRAM clocks after the clock tree

source [file join [file dirname [info script]] clock_plan.tcl]

# Read the SDC again so the port budgets count from the tree's mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TRK_SDC_FILE)
estimate_parasitics -placement

# Split the loads of a clock port that drives more than eight pins
# The tree builder can hang all leaf buffers of a small tree on the port, as it
# did with twelve on pclk in the second revision, which breaks the fanout limit
# of 8 at the port. Each group of loads, taken from west to east, gets a buffer.
set block [ord::get_db_block]
foreach clock_name {clk pclk} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock_name]] -filter "direction == input"]
    if {[llength $loads] <= 8} continue
    set placed {}
    foreach pin $loads {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        lappend placed [list [lindex [$inst getLocation] 0] $pin]
    }
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
        set group [lmap entry [lrange $placed $first [expr {$first + $size - 1}]] {lindex $entry 1}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $group \
            -buffer_name ${clock_name}_port_split -net_name ${clock_name}_port_split
    }
    puts "clocks: $clock_name drove [llength $loads] pins, now $groups buffers"
}

# Delay each clock at its root until its port registers reach the insertion
# that the chip's tree is balanced against, for a revision that replaces a
# released layout. Root buffers move every register alike, so skew and SRAM
# leads stay as the tree builder left them.
if {[info exists ::env(CLOCK_INSERTION)]} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach {clock_name target} $::env(CLOCK_INSERTION) {
        set sinks [port_register_clock_pins [dict get $::clock_ports $clock_name]]
        set mean [lindex [spread [arrivals $sinks]] 1]
        # Stop once another buffer would overshoot by more than it leaves short
        set step 0.1
        for {set added 0} {$added < 8 && $target - $mean > $step / 2.0} {incr added} {
            set loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock_name]] -filter "direction == input"]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
                -buffer_name ${clock_name}_insertion -net_name ${clock_name}_insertion
            estimate_parasitics -placement
            set before $mean
            set mean [lindex [spread [arrivals $sinks]] 1]
            set step [expr {$mean - $before}]
        }
        puts [format "clocks: %s port registers at %.3f ns after %d root buffers, target %.3f ns" \
            $clock_name $mean $added $target]
    }
}

# Move SRAM read-capture registers in front of their data pins
# Moved before the tree, they made it one or two levels deeper and 0.1 to
# 0.3 ns later, so they move once it is built, on their own leaf nets.
if {[info exists ::env(CAPTURE_DISTANCE_UM)]} {
    source [file join [file dirname [info script]] capture_place.tcl]
    detailed_placement
    estimate_parasitics -placement
}

# Delay the clock of each SRAM that leads its registers by more than 0.4 ns
# The tree builder balances the SRAMs' internal clock latency, so the queue SRAMs
# arrive about 0.7 ns ahead of their registers. The target window is 0 to 0.5 ns,
# and 0.4 leaves room for the change from estimated to extracted wires. A level
# with another window sets SRAM_LEAD_RAISE_BELOW and SRAM_LEAD_DELAY_ABOVE.
set raise_below [expr {[info exists ::env(SRAM_LEAD_RAISE_BELOW)] ? $::env(SRAM_LEAD_RAISE_BELOW) : 0.15}]
set delay_above [expr {[info exists ::env(SRAM_LEAD_DELAY_ABOVE)] ? $::env(SRAM_LEAD_DELAY_ABOVE) : 0.4}]
set lead_floor [expr {[info exists ::env(SRAM_LEAD_FLOOR)] ? $::env(SRAM_LEAD_FLOOR) : -1.0}]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach macro [get_cells -filter "is_memory == 1" *] {
    set name [get_full_name $macro]
    set clock_pin [get_pins -of_objects $macro -filter "name == A_CLK"]
    set neighbours [sram_neighbours $macro]
    # An SRAM that leads its latest register by less than 0.15 ns trails the
    # earliest ones once the registers spread after routing. Its clock pin then
    # moves one tree level up at a time, to the input net of the buffer that
    # drives it, and a buffer left with no load is removed.
    for {set raised 0} {$raised < 3} {incr raised} {
        set lead [sram_lead $neighbours $clock_pin]
        if {$lead >= $raise_below} break
        set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        if {[llength $driver] != 1} break
        set buffer [get_cells -of_objects $driver]
        if {![string match sg13g2_buf_* [get_property $buffer ref_name]]} break
        set db_buffer [$block findInst [get_full_name $buffer]]
        set old_net [[$db_buffer findITerm X] getNet]
        set upper_net [[$db_buffer findITerm A] getNet]
        set iterm [[$block findInst $name] findITerm A_CLK]
        $iterm disconnect
        $iterm connect $upper_net
        if {[llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy $db_buffer
            odb::dbNet_destroy $old_net
        }
        estimate_parasitics -placement
    }
    if {$raised > 0} {
        puts [format "clocks: SRAM %s clock raised %d tree levels, now leads its registers by %.3f ns" $name $raised \
            [sram_lead $neighbours $clock_pin]]
    }
    # Long leaf wires read late in the estimate, so a delay buffer that would
    # take the earliest register's lead under SRAM_LEAD_FLOOR is not added.
    set step 0.12
    for {set added 0} {$added < 8} {incr added} {
        set lead [sram_lead $neighbours $clock_pin]
        if {$lead <= $delay_above} break
        set earliest [expr {[lindex [spread [arrivals $neighbours]] 0] - [arrivals $clock_pin]}]
        if {$earliest - $step < $lead_floor} break
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin \
            -buffer_name sram_clock_delay -net_name sram_clock_delay
        estimate_parasitics -placement
        set step [expr {$lead - [sram_lead $neighbours $clock_pin]}]
    }
    puts [format "clocks: SRAM %s leads its registers by %.3f ns after %d delay buffers" $name $lead $added]
}

# Repair timing with the constraints and derates restored
read_sdc $::env(TRK_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
