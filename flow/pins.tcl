# Pin placement

source [file join [file dirname [info script]] layout_plan.tcl]

set block [ord::get_db_block]
lassign [die_size] die_width die_height

# Return the ports that match the patterns, in the order given, buses from bit 0 up
proc ports_of {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        lappend names [$bterm getName]
    }
    set ordered {}
    foreach pattern $patterns {
        set matched {}
        foreach name $names {
            if {[string match $pattern $name] && $name ni $ordered} {
                set index 0
                regexp {\[([0-9]+)\]$} $name -> index
                lappend matched [list $index $name]
            }
        }
        foreach pair [lsort -integer -index 0 $matched] {
            lappend ordered [lindex $pair 1]
        }
    }
    return $ordered
}

# Place a row of pins centred on one point of an edge, counted from the west end
# on the north and south edges and from the north end on the west and east edges
proc place_row {edge ports centre pitch} {
    lassign [die_size] die_width die_height
    set count [llength $ports]
    set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
    set index 0
    foreach port $ports {
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            north {
                set x [snap $along 0.48]
                place_pin -pin_name $port -layer Metal4 -location [list $x [expr {$die_height - 0.5}]] -pin_size {0.28 1.0}
            }
            south {
                set x [snap $along 0.48]
                place_pin -pin_name $port -layer Metal4 -location [list $x 0.5] -pin_size {0.28 1.0}
            }
            west {
                set y [expr {$die_height - [snap $along 0.42]}]
                place_pin -pin_name $port -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.28}
            }
            east {
                set y [expr {$die_height - [snap $along 0.42]}]
                place_pin -pin_name $port -layer Metal3 -location [list [expr {$die_width - 0.5}] $y] -pin_size {1.0 0.28}
            }
        }
        incr index
    }
    puts "pins: [llength $ports] on the $edge edge around [format %.2f $centre] um"
    return $ports
}

# Place the samples on the north edge at the die centre
set centre_x [expr {$die_width / 2.0}]
set placed [place_row north [ports_of {smp_ready* smp_valid smp_first smp_lane* smp_data*}] $centre_x 1.92]

# Place the estimates on the south edge, in the gap beside the record queue
# Take the widest pitch of whole track pairs up to 1.92 um that the gap allows.
lassign [estimate_span] estimate_x0 estimate_x1
set estimate_ports [ports_of {est_ready est_valid est_last est_data*}]
set estimate_pitch [expr {min(1.92, floor(($estimate_x1 - $estimate_x0 - 20.0) / [llength $estimate_ports] / 0.96) * 0.96)}]
if {$estimate_pitch < 0.96} {
    error "the gap of [format %.2f [expr {$estimate_x1 - $estimate_x0}]] um [estimate_side] of the record queue is too narrow for the estimate pins"
}
lappend placed {*}[place_row south $estimate_ports [expr {($estimate_x0 + $estimate_x1) / 2.0}] $estimate_pitch]

# Place descriptors and symbols on the west edge, APB, clocks, resets and test on the east
# These rows are centred on the band between the macro strips that the shrunk
# outline keeps, counted from the north edge, so both revisions place them alike.
set band_centre [expr {$::env(MARGIN_Y_UM) + ($::env(CORE_HEIGHT_UM) - $::env(SHRINK_UM)) / 2.0}]
lappend placed {*}[place_row west [ports_of {sym_data* sym_lane* sym_first sym_valid sym_ready*
    dsc_ready* dsc_valid dsc_last dsc_lane* dsc_data*}] $band_centre 1.68]
lappend placed {*}[place_row east [ports_of {scan_out* scan_in* scan_en test_mode presetn pclk
    clk rst_n paddr* psel penable pwrite pwdata* pstrb* prdata* pready pslverr}] $band_centre 1.68]

# Stop on any port left without a side
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] has no place in the pin plan"
    }
}
