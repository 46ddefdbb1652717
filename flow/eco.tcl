# Functional ECO on a routed layout

source $::env(SCRIPTS_DIR)/load.tcl

# Pin the thread count, so that the ECO repeats exactly
set_thread_count 4
set ::clock_tree_built 1
load_design 6_release.odb 6_release.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Note what the release holds
set release_count [llength [$block getInsts]]
set ::registers {}
set ::release_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set ::release_cells $name 1
    if {[string first {$} $name] >= 0} {
        dict set ::registers [lindex [split $name {$}] 0] $inst
    }
}
set ::eco_nets {}
set ::eco_cells {}
set ::eco_rerouted {}
set ::eco_swept {}

# Clear the rows and keep the global routes of the nets that stay
remove_fillers
global_route -start_incremental

# Write names as the database holds them, with escaped brackets
proc eco_escape {name} {
    string map {[ \\[ ] \\]} $name
}

# Name new objects apart from the release's own
proc eco_name {name} {
    if {[regexp {^(.*\.)?(_[0-9]+_)$} $name -> prefix tail]} {
        return [eco_escape "${prefix}eco$tail"]
    }
    return [eco_escape eco_$name]
}

# Take a changed net's wires off at once. Repair below sees which nets still
# have wires, and removing them only after it gave a different repair.
proc eco_reroute {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set ::eco_rerouted [$net getName] $net
}

proc eco_net {name} {
    if {![dict exists $::eco_nets $name]} {
        set net [odb::dbNet_create [ord::get_db_block] [eco_name $name]]
        if {$net eq "NULL"} {
            error "eco: cannot create net [eco_name $name]"
        }
        dict set ::eco_nets $name $net
        dict set ::eco_rerouted [$net getName] $net
    }
    return [dict get $::eco_nets $name]
}

# Leaves of the cones: register and macro outputs, and ports
proc eco_leaf_pin {name instance pin} {
    set instance [eco_escape $instance]
    if {[dict exists $::registers $instance]} {
        set inst [dict get $::registers $instance]
    } else {
        set inst [[ord::get_db_block] findInst $instance]
    }
    if {$inst eq "NULL"} {
        error "eco: leaf $instance is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [eco_net $name]
        $iterm connect $net
    }
    dict set ::eco_nets $name $net
    eco_reroute $net
}

proc eco_leaf_port {name port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        set bterm [[ord::get_db_block] findBTerm [eco_escape $port]]
    }
    if {$bterm eq "NULL"} {
        error "eco: port $port is not in the layout"
    }
    set net [$bterm getNet]
    dict set ::eco_nets $name $net
    eco_reroute $net
}

proc eco_cell {name master connections} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell [eco_name $name]]
    if {$inst eq "NULL"} {
        error "eco: cannot create [eco_name $name]"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [eco_net $net]
    }
    lappend ::eco_cells $inst
}

# Move each changed register onto its new cone
proc eco_register {instance net} {
    set instance [eco_escape $instance]
    if {![dict exists $::registers $instance]} {
        error "eco: register $instance is not in the layout"
    }
    set iterm [[dict get $::registers $instance] findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $net]
    lappend ::eco_old_inputs $old
}

set ::eco_old_inputs {}
set ::eco_removed {}
source $::env(ECO_EDITS)
global_connect
puts "eco: [llength $::eco_cells] cells added, [llength $::eco_old_inputs] register inputs moved"

# Sweep the gates that drive nothing any more
# Antenna diodes count as no load, and go with their net
proc eco_diode {iterm} {
    expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}
}

proc eco_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![eco_diode $iterm]} {
            incr loads
        }
    }
    return $loads
}

proc eco_destroy_net {net} {
    foreach iterm [$net getITerms] {
        if {[eco_diode $iterm]} {
            lappend ::eco_removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
}

set work $::eco_old_inputs
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $::eco_swept $net]} continue
    if {[eco_loads $net]} {
        eco_reroute $net
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }

    # Keep registers, clock gates, macros and held cells with their nets
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$driver isDoNotTouch] || [$master findMTerm CLK] ne "NULL"
            || [$master findMTerm GCLK] ne "NULL"} {
            eco_reroute $net
            continue
        }
        set others 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr others [eco_loads [$iterm getNet]]
            }
        }
        if {$others} {
            eco_reroute $net
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
                lappend work $input
            }
        }
        lappend ::eco_removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    dict set ::eco_swept $net 1
    dict unset ::eco_rerouted [$net getName]
    eco_destroy_net $net
}
puts "eco: [llength $::eco_removed] dead cells removed"

# Start each new cell at the centre of the placed cells that it connects
proc eco_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [$neighbour getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $::eco_cells {
        set centre [eco_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $::eco_cells {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] connects to no placed cell"
    }
}

# Lock the release's cells until the new ones are legal and repaired
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::release_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose

# Repair the new logic alone
# The release's cells and nets are held, except the cone leaves, whose new
# loads may need buffers.
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $::release_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $::eco_rerouted [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
# Keep a margin on the new paths, which the release's own repair never saw
repair_timing_helper -setup -setup_margin 0.3
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route again every net of a new cell, and the leaves and swept inputs
set ::eco_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $::release_cells [$inst getName]]} continue
    lappend ::eco_cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set ::eco_rerouted [$net getName] $net
        }
    }
}
foreach name [dict keys $::eco_rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset ::eco_rerouted $name
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $::eco_cells] cells after repair, [dict size $::eco_rerouted] nets to route"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Repair antennas on the new wires
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# Write the stage and its summary
set summary [open $::env(REPORTS_DIR)/6_eco.rpt w]
puts $summary "cells_in_release $release_count"
puts $summary "cells_added [llength $::eco_cells]"
set ::eco_removed [lsort -unique $::eco_removed]
puts $summary "cells_removed [llength $::eco_removed]"
puts $summary "nets_routed [dict size $::eco_rerouted]"
foreach name $::eco_removed {
    puts $summary "removed $name"
}
close $summary
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
