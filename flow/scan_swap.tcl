# Scan flip-flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Find the scan enable net
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Swap every flip-flop for the scan flip-flop of the same drive
# The database cannot change a master to one with more pins, so each scan
# flip-flop is made new, takes the old connections and then its name. SCD stays
# open until the chains are stitched.
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set count 0
foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
    set scan [odb::dbInst_create $block $master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan findITerm SCE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan rename $name
    incr count
}
puts "scan: swapped $count flip-flops"

# Stop if a plain flip-flop is left
foreach inst [$block getInsts] {
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
        error "flip-flop [$inst getName] was not swapped"
    }
}

# Move the test enable of every clock gate onto scan_en
# Synthesis ties the test enable of each gate that it infers low, so the
# buffers and tie cells that drove those pins are removed once they drive
# nothing. The lane gates already take scan_en and are left as they are.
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
