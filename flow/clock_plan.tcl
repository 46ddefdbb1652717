# Clock structure queries

# Return the pins of registers and macros that the given pins reach through at
# most depth combinational cells, forward from output pins to the loads they
# reach, or backward from input pins to the outputs that drive them
proc sequential_reach {pins depth direction} {
    if {$direction eq "forward"} {
        set along input
        set onward output
    } else {
        set along output
        set onward input
    }
    set found {}
    set frontier $pins
    for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach pin $frontier {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach reached [get_pins -quiet -of_objects $net -filter "direction == $along"] {
                set cell [get_cells -of_objects $reached]
                if {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
                    dict set found [get_full_name $reached] $reached
                } else {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == $onward"]
                }
            }
        }
        set frontier $next
    }
    return [dict values $found]
}

proc sequential_loads {pins depth} {
    return [sequential_reach $pins $depth forward]
}

proc sequential_drivers {pins depth} {
    return [sequential_reach $pins $depth backward]
}

# Return the clock pins of the registers, not macros, that own the given pins
proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} continue
        foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $found]
}

# Return the clock pins of the registers that read an SRAM's outputs or feed its inputs
# With SRAM_LEAD_CAPTURE set to 1, only the registers that read the outputs count.
proc sram_neighbours {macro} {
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set registers [sequential_loads $outputs 4]
    if {!([info exists ::env(SRAM_LEAD_CAPTURE)] && $::env(SRAM_LEAD_CAPTURE))} {
        set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
        set registers [concat [sequential_drivers $inputs 4] $registers]
    }
    return [register_clock_pins $registers]
}

# Return the clock pins of the registers at the given data ports, reached
# through up to 16 cells
proc port_register_clock_pins {patterns} {
    set pins {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend pins {*}[sequential_loads $port 16]
        } else {
            lappend pins {*}[sequential_drivers $port 16]
        }
    }
    return [register_clock_pins $pins]
}

# Data ports of each clock
set ::clock_ports {
    clk {smp_* dsc_* sym_* est_*}
    pclk {paddr* psel penable pwrite pwdata* pstrb* prdata* pready pslverr}
}

# Return min, mean and max of a list
proc spread {values} {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# Return the late rising-edge arrivals at the given pins
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value ne ""} { lappend values $value }
    }
    return $values
}

# Return how far an SRAM's clock pin leads the latest of the given register clock pins
proc sram_lead {neighbours clock_pin} {
    return [expr {[lindex [spread [arrivals $neighbours]] 2] - [arrivals $clock_pin]}]
}
