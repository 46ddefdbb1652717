# Checks on the globally placed design

set results $::env(RESULTS)
set failures {}

# Read the placed design with the slow corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists ::env(SRAMS)]} {
    set srams $::env(SRAMS)
}
foreach macro $srams {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $results/3_3_place_gp.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find constraints that match nothing, in the SDC and in each stage's log
puts "check: reading $::env(SDC)"
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages \n] {
    if {[regexp {STA-0(3[0-9][0-9]).*not found} $line]} {
        lappend failures "SDC: $line"
    }
}
set logs [glob -nocomplain [file join [string map {/results/ /logs/} $results] {[123]_*.log}]]
foreach log $logs {
    set handle [open $log]
    foreach line [split [read $handle] \n] {
        if {[regexp {STA-0(3[0-9][0-9]).*not found} $line]} {
            lappend failures "[file tail $log]: $line"
        }
    }
    close $handle
}
puts "check: [llength $logs] stage logs searched for unmatched names"

# Find unconstrained endpoints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set report [sta::redirect_string_end]
set unconstrained 0
foreach line [split $report \n] {
    if {[regexp {unconstrained endpoints} $line] || [regexp {no clock} $line]} {
        lappend failures "timing: $line"
    }
    if {[string trim $line] ne ""} { incr unconstrained }
}
puts "check: check_setup printed $unconstrained lines"
if {$unconstrained > 0} {
    puts $report
    lappend failures "timing: check_setup is not clean"
}

# Check that the macros are fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set boxes {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend failures "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { lappend failures "macro $name has orientation [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend failures "macro $name is off the 5 nm grid" }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
set lanes [llength [lsearch -all $masters RM_IHPSG13_1P_512x16_c2_bm_bist]]
set rings [expr {[llength [lsearch -all $masters RM_IHPSG13_1P_512x32_c2_bm_bist]] \
                 + [llength [lsearch -all $masters RM_IHPSG13_1P_512x64_c2_bm_bist]]}]
puts "check: $macro_count macros for $lanes lanes, $rings of them ring SRAMs"
if {$rings != 2 * $lanes && $rings != $lanes} { lappend failures "$rings ring SRAMs do not fit $lanes lanes" }
if {$macro_count != $rings + $lanes + 2} { lappend failures "expected [expr {$rings + $lanes + 2}] macros, found $macro_count" }

# Check that every supply pin is on VDD or VSS
# The grid itself is checked on the floorplan, since cells are not on their rows
# before legalization.
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
        }
    }
}
puts "check: $supply_pins supply pins"

# Report the verdict
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check: [llength $failures] failures in the placed design"
    exit 1
}
puts "check: placed design passes"
