# Floorplan geometry shared by the pin and macro scripts

set ::plan_halo 40.0
set ::plan_sample_gap 370.0
set ::plan_macro_gap 10.08
set ::plan_estimate_gap 120.0
set ::plan_strip_height 191.34

# Return the lane index in an instance name, or -1 for shared instances
proc lane_of {name} {
    if {[regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
        return $lane
    }
    return -1
}

# Return the block's macro instances of one master, sorted by name
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Return {x0 y0 x1 y1} of the core in microns
proc core_box {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set box [$block getCoreArea]
    return [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# Return the die's height and width in microns
proc die_size {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set box [$block getDieArea]
    return [list [expr {[$box dx] / double($units)}] [expr {[$box dy] / double($units)}]]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Put a macro's left edge on the site grid, moving it away from the die centre
proc snap_away {x width origin centre} {
    set sites [expr {($x - $origin) / 0.48}]
    if {$x + $width / 2.0 < $centre} {
        return [expr {$origin + floor($sites + 1e-6) * 0.48}]
    }
    return [expr {$origin + ceil($sites - 1e-6) * 0.48}]
}

proc master_width {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Return the lane count, taken from the symbol SRAMs
proc lane_count {} {
    return [llength [macros_of RM_IHPSG13_1P_512x16_c2_bm_bist]]
}

# Side of the record queue that holds the estimate pins
proc estimate_side {} {
    if {[info exists ::env(ESTIMATE_PIN_SIDE)]} {
        return $::env(ESTIMATE_PIN_SIDE)
    }
    return west
}

# Return {x0 x1} free of macros on the south edge beside the record queue, for
# the estimate pins
proc estimate_span {} {
    set record_west ""
    set record_east ""
    foreach entry [macro_plan] {
        lassign $entry inst x y orient
        if {$orient ne "MX"} continue
        if {[regexp -nocase {rec} [$inst getName]]} {
            set record_west $x
            set record_east [expr {$x + [master_width [[$inst getMaster] getName]]}]
        }
    }
    set west_end ""
    set east_end ""
    foreach entry [macro_plan] {
        lassign $entry inst x y orient
        if {$orient ne "MX"} continue
        set east [expr {$x + [master_width [[$inst getMaster] getName]]}]
        if {$east <= $record_west && ($west_end eq "" || $east > $west_end)} {
            set west_end $east
        }
        if {$x >= $record_east && ($east_end eq "" || $x < $east_end)} {
            set east_end $x
        }
    }
    if {[estimate_side] eq "east"} {
        return [list $record_east $east_end]
    }
    return [list $west_end $record_west]
}

# Return the ring SRAM master: one wide macro a lane, or a pair of narrow ones
proc ring_master {} {
    foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
        if {[llength [macros_of $master]]} {
            return $master
        }
    }
    error "the block has no ring SRAMs"
}

# Return a list of {instance x y orientation} for every SRAM
proc macro_plan {} {
    lassign [core_box] cx0 cy0 cx1 cy1
    set lanes [lane_count]
    set column [expr {($cx1 - $cx0) / $lanes}]
    set centre [expr {($cx0 + $cx1) / 2.0}]
    set gap $::plan_macro_gap
    set plan {}

    # North strip: each lane's ring SRAMs above its column, R0 so the pins face south
    set ring [ring_master]
    set rings_per_lane [expr {[llength [macros_of $ring]] / $lanes}]
    set ring_width [master_width $ring]
    set ring_height [expr {[[[ord::get_db] findMaster $ring] getHeight] \
                           / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set free_west [expr {$centre - $::plan_sample_gap / 2.0}]
    set free_east [expr {$centre + $::plan_sample_gap / 2.0}]
    set lefts {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set mid [expr {$cx0 + ($lane + 0.5) * $column}]
        set pair [expr {$rings_per_lane * $ring_width + ($rings_per_lane - 1) * $gap}]
        set left [expr {$mid - $pair / 2.0}]
        if {$lanes % 2 == 1 && $lane == ($lanes - 1) / 2} {
            # The middle lane's pair straddles the sample gap
            lappend lefts [list [expr {$free_west - $ring_width}] [expr {$free_east}]]
            continue
        }
        if {$mid < $centre && $left + $pair > $free_west} {
            set left [expr {$free_west - $pair}]
        }
        if {$mid > $centre && $left < $free_east} {
            set left $free_east
        }
        lappend lefts [list $left [expr {$left + $ring_width + $gap}]]
    }
    set y [expr {$cy1 - $ring_height}]
    set rings {}
    foreach inst [macros_of $ring] {
        dict lappend rings [lane_of [$inst getName]] $inst
    }
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {![dict exists $rings $lane] || [llength [dict get $rings $lane]] != $rings_per_lane} {
            error "lane $lane has not $rings_per_lane ring SRAMs"
        }
        foreach inst [dict get $rings $lane] x [lrange [lindex $lefts $lane] 0 [expr {$rings_per_lane - 1}]] {
            lappend plan [list $inst [snap_away $x $ring_width $cx0 $centre] $y R0]
        }
    }

    # South strip: MX so the pins face north, the seed queue west, the record queue at the centre
    set queue_width [master_width RM_IHPSG13_1P_256x64_c2_bm_bist]
    set seed {}
    set record {}
    foreach inst [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
        if {[regexp -nocase {rec} [$inst getName]]} {
            lappend record $inst
        } else {
            lappend seed $inst
        }
    }
    if {[llength $seed] != 1 || [llength $record] != 1} {
        error "expected one seed queue and one record queue SRAM, found [llength $seed] and [llength $record]"
    }
    set record_x [snap_away [expr {$centre - $queue_width / 2.0}] $queue_width $cx0 $centre]
    lappend plan [list $seed $cx0 $cy0 MX]
    lappend plan [list $record $record_x $cy0 MX]
    if {[estimate_side] eq "east"} {
        set record_span [list $record_x [expr {$record_x + $queue_width + $::plan_estimate_gap}]]
    } else {
        set record_span [list [expr {$record_x - $::plan_estimate_gap}] [expr {$record_x + $queue_width}]]
    }
    set taken [list [list $cx0 [expr {$cx0 + $queue_width}]] $record_span]

    # Each lane's symbol SRAM under its column, moved aside from the queues
    set symbol_width [master_width RM_IHPSG13_1P_512x16_c2_bm_bist]
    foreach inst [macros_of RM_IHPSG13_1P_512x16_c2_bm_bist] {
        set lane [lane_of [$inst getName]]
        set want [expr {$cx0 + ($lane + 0.5) * $column - $symbol_width / 2.0}]
        set best ""
        set candidates [list $want]
        foreach span $taken {
            lappend candidates [expr {[lindex $span 1] + $gap}] [expr {[lindex $span 0] - $gap - $symbol_width}]
        }
        foreach x $candidates {
            if {$x < $cx0 || $x + $symbol_width > $cx1} continue
            set clear 1
            foreach span $taken {
                if {$x < [lindex $span 1] + $gap && $x + $symbol_width > [lindex $span 0] - $gap} {
                    set clear 0
                }
            }
            if {$clear && ($best eq "" || abs($x - $want) < abs($best - $want))} {
                set best $x
            }
        }
        if {$best eq ""} {
            error "no room in the south strip for [$inst getName]"
        }
        set best [snap_away $best $symbol_width $cx0 $centre]
        lappend taken [list $best [expr {$best + $symbol_width}]]
        lappend plan [list $inst $best $cy0 MX]
    }
    return $plan
}
