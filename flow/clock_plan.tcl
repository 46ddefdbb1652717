# Clock structure queries

# Return the pins of registers and macros that the given output pins reach
# through at most depth combinational cells
proc sequential_loads {pins depth} {
    set found {}
    set frontier $pins
    for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach pin $frontier {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
                    dict set found [get_full_name $load] $load
                } else {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set frontier $next
    }
    return [dict values $found]
}

# Return the output pins of registers and macros that drive the given input pins
# through at most depth combinational cells
proc sequential_drivers {pins depth} {
    set found {}
    set frontier $pins
    for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach pin $frontier {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                if {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
                    dict set found [get_full_name $driver] $driver
                } else {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
                }
            }
        }
        set frontier $next
    }
    return [dict values $found]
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
proc sram_neighbours {macro} {
    set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    return [register_clock_pins [concat [sequential_drivers $inputs 4] [sequential_loads $outputs 4]]]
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
