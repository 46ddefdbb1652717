# Hand-off views of one corner

source [file join [file dirname [info script]] corner_libraries.tcl]
set corner $::env(CORNER)
read_corner_libraries $corner
read_db $::env(ODB)
puts "handoff: $corner corner, [llength [get_cells *]] instances"

# Time the routed design with the stand-alone constraints
# The constraints name their driving cell without a library, so each session
# takes it from its own corner. They must read without the sign-off helper.
set mode $::env(MODE)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    error "handoff: $::env(SDC) loaded the sign-off helper"
}
set_propagated_clock [all_clocks]
puts [format "handoff: %s %s setup worst %.6f ns, hold worst %.6f ns" $mode $corner \
    [worst_slack -max] [worst_slack -min]]

# Write the timing model
write_timing_model -library_name $::env(CELL)_${mode}_$corner -cell_name $::env(CELL) $::env(LIB)

# Give the cell the area of its outline
# The model sums the areas of the instances, fill included, where the chip
# counts the footprint of the block.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set outline_area [format %.3f [expr {[$die dx] / $units * [$die dy] / $units}]]
set model [open $::env(LIB)]
set text [read $model]
close $model
if {![regsub -line {^(\s*area :) [0-9.]+;} $text "\\1 $outline_area;" text]} {
    error "handoff: no cell area in $::env(LIB)"
}
set model [open $::env(LIB) w]
puts -nonewline $model $text
close $model
puts "handoff: wrote $::env(LIB), area $outline_area um2"

# Write the abstract, netlist and pin table in one session only
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
    puts "handoff: wrote $::env(LEF)"
}
if {[info exists ::env(NETLIST)]} {
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST)
    puts "handoff: wrote $::env(NETLIST)"
}
if {[info exists ::env(PINS)]} {
    set rows {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x0 [$box xMin]
                set x1 [$box xMax]
                # Join the pieces of each supply strap into one rectangle
                set key [expr {$supply ? "$layer $x0 $x1" : [llength $shapes]}]
                if {[dict exists $shapes $key]} {
                    lassign [dict get $shapes $key] layer x0 y0 x1 y1
                    dict set shapes $key [list $layer $x0 [expr {min($y0, [$box yMin])}] \
                        $x1 [expr {max($y1, [$box yMax])}]]
                } else {
                    dict set shapes $key [list $layer $x0 [$box yMin] $x1 [$box yMax]]
                }
            }
        }
        if {![dict size $shapes]} {
            error "handoff: port $name has no pin shape"
        }
        dict for {key shape} $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$supply} {
                set edge core
                set order [list 4 $x0]
            } elseif {$y1 >= [$die yMax]} {
                set edge north
                set order [list 0 $x0]
            } elseif {$x1 >= [$die xMax]} {
                set edge east
                set order [list 1 [expr {-$y0}]]
            } elseif {$y0 <= [$die yMin]} {
                set edge south
                set order [list 2 $x0]
            } elseif {$x0 <= [$die xMin]} {
                set edge west
                set order [list 3 [expr {-$y0}]]
            } else {
                error "handoff: port $name is on no edge"
            }
            lappend rows [list {*}$order [format "%-16s %-5s %-9s %10.3f %10.3f %10.3f %10.3f" $name $edge $layer \
                [expr {$x0 / $units}] [expr {$y0 / $units}] [expr {$x1 / $units}] [expr {$y1 / $units}]]]
        }
    }
    set table [open $::env(PINS) w]
    puts $table [format "# %-14s %-5s %-9s %10s %10s %10s %10s" pin edge layer x0 y0 x1 y1]
    foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
        puts $table [lindex $row 2]
    }
    close $table
    puts "handoff: wrote $::env(PINS), [llength $rows] pin shapes"
}
