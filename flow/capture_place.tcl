# SRAM read-capture registers beside their data pins

source [file join [file dirname [info script]] clock_plan.tcl]

# At 7.233 ns the read path leaves no room for a long wire behind the data
# pins, so each register that a data pin drives and that lies farther than
# CAPTURE_DISTANCE_UM from that pin is moved in front of it, into the first
# three rows outside the macro's halo, taken in turn so that neighbouring
# registers need little legalizing. Those rows along the data pins become a
# fence for the SRAM's capture registers, since other cells there pushed some
# of them out to 85 um.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {int($::env(CAPTURE_HALO_UM) * $units)}]
set reach [expr {int($::env(CAPTURE_DISTANCE_UM) * $units)}]
set sides 0
set moved 0
set far_registers {}

# Return the box of the clock buffer that drives a register
proc leaf_of {register} {
    foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getBBox] }
    }
    return [$register getBBox]
}
foreach macro [get_cells -filter "is_memory == 1" *] {
    set name [get_full_name $macro]
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]

    # Find each data pin's place and the registers that it drives
    set starts {}
    set captures {}
    set span {}
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
        set shape [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set below [expr {[$shape yMin] < $middle}]
        lappend span $x
        foreach load [sequential_loads $pin 4] {
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_memory]} continue
            set register [$block findInst [get_full_name $cell]]
            lappend captures $register
            set place [$register getBBox]
            set distance [expr {abs(([$place xMin] + [$place xMax]) / 2 - $x) + abs(([$place yMin] + [$place yMax]) / 2 - $y)}]
            if {$distance > $reach} {
                lappend starts $register $x
            }
        }
    }
    if {![llength $captures]} continue

    # Take the first three whole rows outside the halo on the pins' side
    set row [[[lindex $captures 0] getMaster] getHeight]
    set origin [[$block getCoreArea] yMin]
    if {$below} {
        set y0 [expr {$origin + (([$box yMin] - $halo - $origin) / $row - 3) * $row}]
    } else {
        set y0 [expr {$origin + (([$box yMax] + $halo - $origin + $row - 1) / $row) * $row}]
    }
    incr sides

    # Fence the rows along the data pins for the SRAM's capture registers
    set margin [expr {10 * $units}]
    set region [odb::dbRegion_create $block ${name}_capture]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {[tcl::mathfunc::min {*}$span] - $margin}] $y0 \
        [expr {[tcl::mathfunc::max {*}$span] + $margin}] [expr {$y0 + 3 * $row}]
    set group [odb::dbGroup_create $region ${name}_capture]
    foreach register [lsort -unique $captures] {
        $group addInst $register
    }

    # Place each register in front of its pin, the nearest row first
    set index 0
    foreach {cell x} $starts {
        set width [[$cell getMaster] getWidth]
        set step [expr {$below ? 2 - $index % 3 : $index % 3}]
        set leaf [leaf_of $cell]
        $cell setLocation [expr {$x - $width / 2}] [expr {$y0 + $step * $row}]
        set place [$cell getBBox]
        if {abs([$leaf xCenter] - [$place xCenter]) + abs([$leaf yCenter] - [$place yCenter]) > 100 * $units} {
            dict lappend far_registers $name $cell
        }
        incr index
        incr moved
    }
}

# Give moved registers far from their leaf buffer clock buffers of their own
# A capture register 600 um from its leaf read 167 ps of clock slew at the
# typical corner, against 150 ps. Along each SRAM, the moved registers that
# lie farther than 100 um from their leaf are taken in runs of up to eight
# within 100 um, and each run gets a buffer at its middle, fed from the leaf
# that most of the run came from.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffers 0
dict for {name registers} $far_registers {
    set ordered [lsort -integer -index 0 [lmap register $registers {
        list [[$register getBBox] xCenter] $register}]]
    set runs {}
    set run {}
    foreach entry $ordered {
        lassign $entry x register
        if {[llength $run] == 8 || ([llength $run] && $x - [lindex $run 0 0] > 100 * $units)} {
            lappend runs $run
            set run {}
        }
        lappend run $entry
    }
    lappend runs $run
    foreach run $runs {
        set run [lmap entry $run {lindex $entry 1}]
        set x 0
        set y 0
        set sources {}
        foreach register $run {
            incr x [[$register getBBox] xCenter]
            incr y [[$register getBBox] yCenter]
            dict incr sources [[[$register findITerm CLK] getNet] getName]
        }
        set source [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $sources] 0]]

        # Feed the buffer from the leaf's own input where that has room, so
        # that the run's clock arrives with its old leaf's and not a buffer later
        foreach iterm [$source getITerms] {
            if {![$iterm isOutputSignal]} continue
            set parent [[[$iterm getInst] findITerm A] getNet]
            set loads 0
            foreach load [$parent getITerms] {
                if {[$load isInputSignal]} { incr loads }
            }
            if {$loads < 8} { set source $parent }
        }
        set net [odb::dbNet_create $block capture_clock_$buffers]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $buffer_master capture_clock_buffer_$buffers]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        foreach register $run {
            set clock [$register findITerm CLK]
            $clock disconnect
            $clock connect $net
        }
        $buffer setLocation [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
        $buffer setPlacementStatus PLACED
        incr buffers
    }
}
global_connect

puts "capture_place: $moved read-capture registers farther than $::env(CAPTURE_DISTANCE_UM) um placed in front of the data pins of $sides SRAMs, $buffers clock buffers for them"
