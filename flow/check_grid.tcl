# Power grid check on the floorplan

read_db $::env(RESULTS)/2_floorplan.odb
set failures 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL grid: $net: $message"
        incr failures
    } else {
        puts "check: grid $net is whole"
    }
}

# Every SRAM supply pin must touch its net's grid
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            puts "FAIL grid: [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
            incr failures
        }
    }
}
if {$failures} {
    exit 1
}
