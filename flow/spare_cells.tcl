# Spare cells for metal-only changes

source [file join [file dirname [info script]] layout_plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gate_pins {
    sg13g2_inv_1 {A} sg13g2_nand2_1 {A B} sg13g2_nor2_1 {A B} sg13g2_and2_1 {A B}
    sg13g2_or2_1 {A B} sg13g2_xor2_1 {A B} sg13g2_mux2_1 {A0 A1 S} sg13g2_buf_1 {A}
}
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)

# Find the logic band between the SRAM strips, with the halos
lassign [core_box] cx0 cy0 cx1 cy1
set centre_y [expr {($cy0 + $cy1) / 2.0}]
set band_low $cy0
set band_high $cy1
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($units) - $::plan_halo}]
    set y0 [expr {[$box yMin] / double($units) - $::plan_halo}]
    set x1 [expr {[$box xMax] / double($units) + $::plan_halo}]
    set y1 [expr {[$box yMax] / double($units) + $::plan_halo}]
    lappend keepouts [list $x0 $y0 $x1 $y1]
    if {($y0 + $y1) / 2.0 > $centre_y} {
        set band_high [expr {min($band_high, $y0)}]
    } else {
        set band_low [expr {max($band_low, $y1)}]
    }
}

# Return the row whose bottom lies nearest to y
proc nearest_row {block y units} {
    set best ""
    foreach row [$block getRows] {
        set distance [expr {abs([[$row getBBox] yMin] / double($units) - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

proc inside_keepout {x y width keepouts} {
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x + $width > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Place one group a grid point, on a regular pitch over the band
set clock_net [[$block findBTerm clk] getNet]
set count 0
set groups 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
    set y [expr {$band_low + ($row_index + 0.5) * ($band_high - $band_low) / $rows}]
    set row [nearest_row $block $y $units]
    set row_y [[$row getBBox] yMin]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$cx0 + ($column + 0.5) * ($cx1 - $cx0) / $columns}]
        set x [expr {$cx0 + floor(($x - $cx0) / 0.48) * 0.48}]
        while {[inside_keepout $x [expr {$row_y / double($units)}] 60.0 $keepouts]} {
            set x [expr {$x + 4.8}]
        }
        set prefix [format "spare_r%d_c%02d" $row_index $column]

        # Make the tie cells, the gates and the flip-flop side by side
        set low_net [odb::dbNet_create $block "${prefix}_low"]
        set high_net [odb::dbNet_create $block "${prefix}_high"]
        set cells {}
        set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}_tielo"]
        [$tie_low findITerm L_LO] connect $low_net
        lappend cells $tie_low
        set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${prefix}_tiehi"]
        [$tie_high findITerm L_HI] connect $high_net
        lappend cells $tie_high
        foreach {master pins} $gate_pins {
            regsub {^sg13g2_(.*)_1$} $master {\1} kind
            set gate [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$kind"]
            foreach pin $pins { [$gate findITerm $pin] connect $low_net }
            lappend cells $gate
        }
        set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] "${prefix}_flop"]
        foreach pin {D SCD SCE} { [$flop findITerm $pin] connect $low_net }
        [$flop findITerm RESET_B] connect $high_net
        [$flop findITerm CLK] connect $clock_net
        set place_x [expr {round($x * $units)}]
        foreach cell $cells {
            $cell setLocation $place_x $row_y
            $cell setPlacementStatus PLACED
            $cell setDoNotTouch 1
            set place_x [expr {$place_x + [[$cell getMaster] getWidth]}]
            incr count
        }
        $flop setLocation $place_x $row_y
        $flop setPlacementStatus PLACED
        incr count
        incr groups
    }
}
global_connect
puts [format "spare: %d cells in %d groups, band %.2f to %.2f um" $count $groups $band_low $band_high]
