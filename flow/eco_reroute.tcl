# Legalize and route the cells that a post-route ECO changed

# Take the fill out and start the incremental global route
proc eco_open {} {
    remove_fillers
    global_route -start_incremental
}

# Legalize the changed cells with every other cell locked, route their nets
# again, fill the rows and write the fill stage; return the nets rerouted
proc eco_close {changed tag} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Drop the wires of every net on a changed cell
    set rerouted 0
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    puts "$tag: [llength $changed] cells changed, $rerouted nets to route"
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/6_${tag}_drc.rpt -verbose 1]
    if {[info exists ::env(OR_SEED)]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
    }

    # Fill the rows again and write the fill stage
    filler_placement $::env(FILL_CELLS)
    global_connect
    if {![design_is_routed]} {
        error "$tag: the design has unrouted nets"
    }
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    puts "$tag: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
    return $rerouted
}
