# Clock insertion delay, skew and SRAM clock lead

source [file join [file dirname [info script]] clock_plan.tcl]

source [file join [file dirname [info script]] corner_libraries.tcl]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set lead_min [expr {[info exists ::env(SRAM_LEAD_MIN)] ? $::env(SRAM_LEAD_MIN) : 0.0}]
set lead_max [expr {[info exists ::env(SRAM_LEAD_MAX)] ? $::env(SRAM_LEAD_MAX) : 0.5}]
# A level whose window holds at the slow corner alone sets its floor apart
if {$corner eq "slow" && [info exists ::env(SRAM_LEAD_SLOW_MIN)]} {
    set lead_min $::env(SRAM_LEAD_SLOW_MIN)
}
set port_spread [expr {[info exists ::env(PORT_SPREAD)] ? $::env(PORT_SPREAD) : 0.3}]

# Read one corner, as sign-off does
read_corner_libraries $corner
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Measure without the OCV derates, so that the figures are the tree's own
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set failures {}

# Report insertion delay and skew of each clock over its registers
foreach clock_name {clk pclk} {
    set sinks {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_memory]} { lappend sinks $pin }
    }
    set values [arrivals $sinks]
    if {![llength $values]} {
        lappend failures "clock $clock_name reaches no register"
        continue
    }
    lassign [spread $values] low mean high
    puts [format "clocks: %s %s registers %d, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $corner $clock_name [llength $values] $low $high $mean [expr {$high - $low}]]
}

# Report the branch behind each lane's clock gate, and the inferred gates together
# The gates are told apart by the registers behind them, not by name. Synthesis
# infers a gate on a bank of at most SYNTH_GATE_MAX_BITS registers, while each
# lane's own gate clocks the lane's whole engine of nearly a thousand.
set inferred_bits_max [expr {[info exists ::env(SYNTH_GATE_MAX_BITS)] ? $::env(SYNTH_GATE_MAX_BITS) : 8}]
set inferred {}
set gated {}
set lane_gates 0
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    set loads [sequential_loads [get_pins -of_objects $gate -filter "name == GCLK"] 16]
    set registers [register_clock_pins $loads]
    if {![llength $registers]} {
        lappend failures "clock gate [get_full_name $gate] reaches no register"
        continue
    }
    if {[llength $registers] <= $inferred_bits_max} {
        lappend inferred $gate
        lappend gated {*}$registers
        continue
    }
    incr lane_gates
    set values [arrivals $loads]
    if {![llength $values]} {
        lappend failures "clock gate [get_full_name $gate] has no clock arrival at its registers"
        continue
    }
    lassign [spread $values] low mean high
    puts [format "clocks: %s gate %s registers %d, insertion %.3f to %.3f ns, skew %.3f ns, gate input %.3f ns" \
        $corner [get_full_name $gate] [llength $values] $low $high [expr {$high - $low}] \
        [arrivals [get_pins -of_objects $gate -filter "name == CLK"]]]
}
if {!$lane_gates} {
    lappend failures "no clock gate drives more than $inferred_bits_max registers, so no lane gate was found"
}

if {[llength $inferred]} {
    lassign [spread [arrivals $gated]] low mean high
    puts [format "clocks: %s inferred gates %d, registers %d, insertion %.3f to %.3f ns, mean %.3f ns" \
        $corner [llength $inferred] [llength $gated] $low $high $mean]
}

# Stop on a block macro that no library read here describes as a memory
set memories [llength [get_cells -filter "is_memory == 1" *]]
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr blocks }
}
if {$memories != $blocks} {
    lappend failures "$blocks macros in the layout, $memories of them memories in the libraries read"
}

# Check each SRAM's clock against the registers that feed it and read it
foreach macro [get_cells -filter "is_memory == 1" *] {
    set name [get_full_name $macro]
    set macro_arrival [arrivals [get_pins -of_objects $macro -filter "name == A_CLK"]]
    set neighbours [arrivals [sram_neighbours $macro]]
    if {![llength $neighbours] || $macro_arrival eq ""} {
        lappend failures "SRAM $name has no clock arrival or no neighbouring register"
        continue
    }
    lassign [spread $neighbours] low mean high
    set lead_low [expr {$low - $macro_arrival}]
    set lead_high [expr {$high - $macro_arrival}]
    set verdict ok
    if {$lead_low < $lead_min - 1e-4 || $lead_high > $lead_max + 1e-4} {
        set verdict MISS
        lappend failures [format "SRAM %s leads its registers by %.3f to %.3f ns, outside %.2f to %.2f ns" \
            $name $lead_low $lead_high $lead_min $lead_max]
    }
    puts [format "clocks: %s SRAM %s clock %.3f ns, %d registers %.3f to %.3f ns, lead %.3f to %.3f ns %s" \
        $corner $name $macro_arrival [llength $neighbours] $low $high $lead_low $lead_high $verdict]
}

# Report each SRAM's read slack, read hold slack and input hold slack, with the OCV derates back
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro [get_cells -filter "is_memory == 1" *] {
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
    set read [lindex [lsort -real [lmap pin $outputs {get_property $pin slack_max}]] 0]
    set read_hold [lindex [lsort -real [lmap pin $outputs {get_property $pin slack_min}]] 0]
    set hold [lindex [lsort -real [lmap pin $inputs {get_property $pin slack_min}]] 0]
    puts [format "clocks: %s SRAM %s read slack %.3f ns, read hold slack %.3f ns, input hold slack %.3f ns" \
        $corner [get_full_name $macro] $read $read_hold $hold]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Check the distance of each SRAM's read-capture registers from its nearest data pin
if {[info exists ::env(SRAM_CAPTURE_DISTANCE)]} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach macro [get_cells -filter "is_memory == 1" *] {
        set name [get_full_name $macro]
        set pins {}
        foreach iterm [[$block findInst $name] getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
                set box [$iterm getBBox]
                lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            }
        }
        set farthest 0.0
        foreach clock_pin [register_clock_pins [sequential_loads [get_pins -of_objects $macro -filter "direction == output"] 4]] {
            set box [[$block findInst [get_full_name [get_cells -of_objects $clock_pin]]] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set nearest [tcl::mathfunc::min {*}[lmap pin $pins {
                expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}}]]
            set farthest [expr {max($farthest, $nearest / $units)}]
        }
        set verdict ok
        if {$farthest > $::env(SRAM_CAPTURE_DISTANCE)} {
            set verdict MISS
            lappend failures [format "SRAM %s has a capture register %.1f um from its nearest data pin, more than %s um" \
                $name $farthest $::env(SRAM_CAPTURE_DISTANCE)]
        }
        puts [format "clocks: %s SRAM %s capture registers within %.1f um of a data pin %s" $corner $name $farthest $verdict]
    }
}

# Check the registers at the data ports against their mean arrival
foreach {clock_name patterns} $::clock_ports {
    set values [arrivals [port_register_clock_pins $patterns]]
    if {![llength $values]} {
        lappend failures "no register found at the ports of $clock_name"
        continue
    }
    lassign [spread $values] low mean high
    set worst [expr {max($high - $mean, $mean - $low)}]
    set verdict ok
    if {$worst > $port_spread + 1e-4} {
        set verdict MISS
        lappend failures [format "port registers of %s lie up to %.3f ns from their mean" $clock_name $worst]
    }
    puts [format "clocks: %s port registers of %s %d, arrival %.3f to %.3f ns, mean %.3f ns, widest %.3f ns from it %s" \
        $corner $clock_name [llength $values] $low $high $mean $worst $verdict]
}

# Stop with the misses listed
foreach failure $failures {
    puts "clocks: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "clocks: PASS"
