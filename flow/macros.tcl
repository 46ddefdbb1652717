# Macro placement

source [file join [file dirname [info script]] layout_plan.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Place every SRAM by its lane and kind
set plan [macro_plan]
foreach entry $plan {
    lassign $entry inst x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro: %-48s %8.2f %8.2f %s" [$inst getName] $x $y $orient]
}

# Stop on a macro left out, or on two that come too close
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] has no place in the plan"
    }
    set box [$inst getBBox]
    foreach other $boxes {
        lassign $other name ox0 oy0 ox1 oy1
        if {[$box xMin] < $ox1 && [$box xMax] > $ox0 && [$box yMin] < $oy1 && [$box yMax] > $oy0} {
            error "macros [$inst getName] and $name overlap"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep cells out of a 40 um halo round each macro
set halo [expr {round($::plan_halo * $units)}]
set core [$block getCoreArea]
foreach entry $boxes {
    lassign $entry name x0 y0 x1 y1
    odb::dbBlockage_create $block \
        [expr {max($x0 - $halo, [$core xMin])}] [expr {max($y0 - $halo, [$core yMin])}] \
        [expr {min($x1 + $halo, [$core xMax])}] [expr {min($y1 + $halo, [$core yMax])}]
}
