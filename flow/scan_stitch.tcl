# Scan chain stitching

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set apb_chain [expr {$chain_count - 1}]

# Make a rough placement where the pins left the cells unplaced
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
    puts "scan: first global placement of $unplaced cells"
    global_placement -skip_io -density [place_density_with_lb_addon]
}

# Return the port that clocks a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next $input }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Collect the scan flip-flops by clock
set flops {}
set domain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk pclk}} {
        error "scan flip-flop [$inst getName] is clocked from '$clock', not clk or pclk"
    }
    dict set domain $inst $clock
    lappend flops $inst
}

# Find each register's single follower of the same clock
# A register whose output feeds only the data input of one other register of its
# clock, as a synchronizer's first stage does, is stitched right ahead of that
# register. A first stage then never feeds anything but its second stage and
# never ends a chain.
set follower {}
set led {}
foreach inst $flops {
    set loads {}
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} { lappend loads port }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
    }
    if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain $next]} continue
    if {[dict get $domain $next] ne [dict get $domain $inst] || $next eq $inst} continue
    dict set follower $inst $next
    dict set led $next 1
}

# Group registers into runs that stay together, each led by a register that no
# other register leads
set runs {}
set seen {}
foreach inst $flops {
    if {[dict exists $led $inst] || [dict exists $seen $inst]} continue
    set run {}
    set current $inst
    while {$current ne "" && ![dict exists $seen $current]} {
        dict set seen $current 1
        lappend run $current
        set current [expr {[dict exists $follower $current] ? [dict get $follower $current] : ""}]
    }
    lappend runs $run
}
foreach inst $flops {
    if {![dict exists $seen $inst]} {
        # Start a ring of followers, which has no leader, anywhere
        set run {}
        set current $inst
        while {$current ne "" && ![dict exists $seen $current]} {
            dict set seen $current 1
            lappend run $current
            set current [expr {[dict exists $follower $current] ? [dict get $follower $current] : ""}]
        }
        lappend runs $run
    }
}

# Return a run's place as {x y} in microns
proc run_place {run} {
    set box [[lindex $run 0] getBBox]
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {[$box xCenter] / $units}] [expr {[$box yCenter] / $units}]]
}

# Split each clock's runs into chains of equal length, in strips across the die
proc split_runs {runs chains} {
    set total 0
    set placed {}
    foreach run $runs {
        incr total [llength $run]
        lassign [run_place $run] x y
        lappend placed [list $x $y $run]
    }
    set placed [lsort -real -index 0 $placed]
    set target [expr {double($total) / $chains}]
    set strips {}
    set strip {}
    set filled 0
    set deferred {}
    foreach entry $placed {
        # Hold back a run that would take the strip past its share, so the
        # chains of a clock stay within one flip-flop of each other
        set quota [expr {int(ceil($target * ([llength $strips] + 1) - 1e-9))}]
        set length [llength [lindex $entry 2]]
        if {$length > 1 && $filled + $length > $quota && [llength $strips] < $chains - 1} {
            lappend deferred $entry
            continue
        }
        lappend strip $entry
        incr filled $length
        if {$filled >= $target * ([llength $strips] + 1) && [llength $strips] < $chains - 1} {
            lappend strips $strip
            set strip {}
            foreach held $deferred {
                lappend strip $held
                incr filled [llength [lindex $held 2]]
            }
            set deferred {}
        }
    }
    lappend strips [concat $strip $deferred]
    set ordered {}
    foreach strip $strips {
        # Snake through the strip in bands of 20 um
        set banded {}
        foreach entry $strip {
            lassign $entry x y run
            set band [expr {int($y / 20.0)}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend banded [list $band $key $run]
        }
        set chain {}
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
            lappend chain {*}[lindex $entry 2]
        }
        lappend ordered $chain
    }
    return $ordered
}

# Give the core clock's registers chains 0 to 14 and the APB clock's chain 15
set core_runs {}
set apb_runs {}
foreach run $runs {
    if {[dict get $domain [lindex $run 0]] eq "clk"} {
        lappend core_runs $run
    } else {
        lappend apb_runs $run
    }
}
if {![llength $core_runs] || ![llength $apb_runs]} {
    error "scan: expected registers on both clocks"
}
set chains [split_runs $core_runs [expr {$chain_count - 1}]]
lappend chains {*}[split_runs $apb_runs 1]

# Return the net on a pin, made if the pin has none
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Take a scan output port off its constant driver
proc free_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads > 0 || $driver eq ""} break
        set upstream "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upstream [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Stitch every chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $port_net
    }

    # Delay each chain's input, which shift times from the mean clock arrival
    # with no input delay, so it meets hold at the fast corner. Repair must keep it.
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] "scan_in_delay_$index"]
    [$delay findITerm A] connect $port_net
    set net [odb::dbNet_create $block "scan_in_delayed_$index"]
    [$delay findITerm X] connect $net
    $delay setDoNotTouch 1
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [net_of [$inst findITerm Q] "[$inst getName]__scan_q"]
    }
    free_port $scan_out
    $scan_out connect $net
    set clock [dict get $domain [lindex $chain 0]]
    puts $report "chain $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    puts "scan: chain $index on $clock, [llength $chain] flip-flops"
}
close $report

# Join the new delay cells to the supply nets
global_connect
