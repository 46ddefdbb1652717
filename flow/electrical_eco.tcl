# Slew and load ECO on a routed layout

source $::env(SCRIPTS_DIR)/load.tcl

# Pin the thread count, so that the ECO repeats exactly
set_thread_count 4
set ::clock_tree_built 1
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] eco_reroute.tcl]
set block [ord::get_db_block]

# Check the layout's own extraction against limits with a margin in hand
# Sign-off reads its maximum RC as 1.12 times the nominal capacitance that
# this extraction gives, so a pin within 12% of its limit here can fail there.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
set margin [expr {1.0 - $::env(ELECTRICAL_MARGIN_PCT) / 100.0}]
set_max_transition [expr {$margin * $::env(ELECTRICAL_MAX_SLEW_NS)}] [current_design]
set_max_capacitance [expr {$margin * $::env(ELECTRICAL_MAX_CAP_PF)}] [current_design]
set checks $::env(REPORTS_DIR)/6_electrical_checks.rpt
report_check_types -max_slew -max_capacitance -violators -corner slow > $checks
set handle [open $checks]
set report [read $handle]
close $handle

# Collect the signal nets of the pins over the tightened limits
set nets {}
set over 0
foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    incr over
    set escaped [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $escaped]
    if {$pin eq "" && [get_ports -quiet $escaped] ne ""} continue
    if {$pin eq ""} {
        error "electrical: pin $name of the check report is not in the design"
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
}

# Buffer each such net of a weak driver beside that driver, so that the
# driver sees a short wire and a sg13g2_buf_4 drives the long one. The
# tightened load limit is the weakest cells' 0.3 pF, so a net of a stronger
# driver can pass it and still lie far inside the driver's own limit, and a
# buf_4 would drive it worse.
set changed {}
set buffered 0
eco_open
dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
    }
    if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {_[12]$} $master]} {
        puts "electrical: $name left on its driver $master"
        continue
    }
    set box [[$driver getInst] getBBox]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {[$box xCenter] / $units}] [expr {[$box yCenter] / $units}]] \
        -buffer_name electrical_eco -net_name electrical_eco
    incr buffered
}
foreach inst [$block getInsts] {
    if {[string match electrical_eco* [$inst getName]]} { lappend changed $inst }
}
puts "electrical: $over pins on [dict size $nets] signal nets over the limits less $::env(ELECTRICAL_MARGIN_PCT) %, $buffered nets buffered"
if {!$buffered} {
    puts "electrical: no change"
    exit 0
}
eco_close $changed electrical
