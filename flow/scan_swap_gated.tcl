# Scan flip-flop swap with inferred clock gates

source [file join [file dirname [info script]] scan_swap.tcl]

# Move the test enable of every inferred clock gate onto scan_en
# Synthesis ties each gate's SCE low, so the buffers and tie cells that drove
# those pins are removed once they drive nothing.
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set moved 0
set old_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sce [$inst findITerm SCE]
    set net [$sce getNet]
    if {$net eq $scan_en} continue
    $sce disconnect
    $sce connect $scan_en
    if {$net ne "NULL"} { dict set old_nets [$net getName] 1 }
    incr moved
}

# Remove drivers of the freed nets that drive nothing else
set removed 0
set names [dict keys $old_nets]
while {[llength $names]} {
    set next {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
        if {$driver ne ""} {
            set inst [$driver getInst]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [[$input getNet] getName] }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        odb::dbNet_destroy $net
    }
    set names [lsort -unique $next]
}
puts "scan: $moved clock gates take scan_en as test enable, $removed cells removed"
