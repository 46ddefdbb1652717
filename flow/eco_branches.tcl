# Metal-only change: new branches routed on Metal1 to Metal3, every other wire held

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

proc eco_escape {name} {
    string map {[ \\[ ] \\]} $name
}

# Pins that each changed net keeps while its branch is routed
set branch_pins {}
set changed_nets {}
set tap_shapes {}
source $::env(BRANCHES)
if {[info exists ::env(TAPS)]} {
    source $::env(TAPS)
}
set escaped {}
dict for {name pins} $branch_pins {
    set names {}
    foreach pin $pins {
        lappend names [eco_escape $pin]
    }
    dict set escaped [eco_escape $name] $names
}
set branch_pins $escaped
set escaped {}
dict for {name value} $changed_nets {
    dict set escaped [eco_escape $name] 1
}
set changed_nets $escaped
set escaped {}
dict for {name box} $tap_shapes {
    dict set escaped [eco_escape $name] $box
}
set tap_shapes $escaped

# Copy a net's wire into special wiring of the same net
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# The repair pass takes the spliced layout and lets the router mend what the
# branches left at their taps, with every changed net routed and whole
set repair [expr {[info exists ::env(REPAIR)] && $::env(REPAIR)}]

# Hold every net that does not change as special wiring. A changed net that
# gains a branch holds its own wire the same way and keeps only its tap and new
# pins, so that only the branch is routed. A spare group's tie net, which
# only loses pins, stays routed and may give way.
set held 0
set shapes 0
set taps 0
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $branch_pins $name] && !$repair} {
        incr shapes [hold_wire $net]
        lappend held_nets $net
        set keep [dict get $branch_pins $name]
        if {[dict exists $tap_shapes $name]} {
            # The tap is a piece of the kept wire, marked by a pin of the scratch layout
            set keep [lrange $keep 0 end-1]
            lassign [dict get $tap_shapes $name] layer x0 y0 x1 y1
            set bterm [odb::dbBTerm_create $net "eco_tap_[incr ::taps]"]
            $bterm setIoType INPUT
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
            $bpin setPlacementStatus PLACED
        }
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $keep "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] < 0} {
                $iterm disconnect
            }
        }
        continue
    }
    if {[dict exists $changed_nets $name]} {
        continue
    }
    incr shapes [hold_wire $net]
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "eco_branches: $held nets held as special wiring, $shapes shapes, [dict size $changed_nets] changed nets, [dict size $branch_pins] of them with branches"

# Route the branches on Metal1 to Metal3
set_routing_layers -signal Metal2-Metal3
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer [expr {$repair ? "Metal5" : "Metal3"}] -skip_antennas -no_timing -output_drc $::env(DRC_REPORT) -verbose 1

# Write the branch nets; the held copies are dropped, since only the branches are taken
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $::env(ROUTED_DEF)
