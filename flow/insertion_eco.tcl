# Clock insertion ECO on a routed layout

source $::env(SCRIPTS_DIR)/load.tcl

# Pin the thread count, so that the ECO repeats exactly
set_thread_count 4
set ::clock_tree_built 1
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] clock_plan.tcl]
source [file join [file dirname [info script]] eco_reroute.tcl]
set block [ord::get_db_block]

# Measure with the layout's own extraction at the slow corner, without derates
# The placement estimate reads the tree 0.17 to 0.26 ns late, which is why the
# tree's own adjustment cannot hold a late tree to the published insertion.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Upsize the trunk level by level while the port registers come late
# Each buffer of a level taken to sg13g2_buf_16 moves every register alike.
set tolerance [expr {[info exists ::env(CLOCK_INSERTION_TOLERANCE)] ? $::env(CLOCK_INSERTION_TOLERANCE) : 0.025}]
set changed {}
foreach {clock_name target} $::env(CLOCK_INSERTION) {
    set sinks [port_register_clock_pins [dict get $::clock_ports $clock_name]]
    set mean [lindex [spread [arrivals $sinks]] 1]
    set start $mean
    set nets [list [$block findNet $clock_name]]
    # A level that would leave the registers farther early than they were late is put back
    for {set level 0} {$level < 6 && $mean > $target + $tolerance && [llength $nets]} {incr level} {
        set next {}
        set resized {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![string match sg13g2_buf_* $master]} continue
                if {$master ne "sg13g2_buf_16"} {
                    replace_cell [get_cells [$inst getName]] sg13g2_buf_16
                    lappend resized $inst $master
                }
                lappend next [[$inst findITerm X] getNet]
            }
        }
        set nets $next
        set before $mean
        set mean [lindex [spread [arrivals $sinks]] 1]
        if {$target - $mean > $before - $target} {
            foreach {inst master} $resized {
                replace_cell [get_cells [$inst getName]] $master
            }
            set mean $before
            break
        }
        foreach {inst master} $resized {
            lappend changed $inst
        }
    }
    puts [format "insertion: %s port registers at %.3f ns, %.3f ns after %d trunk levels, target %.3f ns" \
        $clock_name $start $mean $level $target]
}
if {![llength $changed]} {
    puts "insertion: no change"
    exit 0
}

# Legalize the upsized buffers, route their nets again and fill
eco_open
eco_close $changed insertion
