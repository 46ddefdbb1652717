# Setup endpoints by group

source [file join [file dirname [info script]] corner_libraries.tcl]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.5}]

# Read one corner and the stage's database
read_corner_libraries $corner
read_db $::env(ODB)
if {[info exists ::env(SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)
} else {
    # A stage before the tree keeps ideal clocks, and its wires are estimated
    # from placement with the kit's layer values.
    if {[info exists ::env(CLOCK_TREE_BUILT)]} { set ::clock_tree_built 1 }
    read_sdc $::env(SDC)
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# Name the group of a path from its start and end points
set interfaces {
    {smp_*} north {dsc_* sym_*} west {est_*} south
    {paddr* psel penable pwrite pwdata* pstrb* prdata* pready pslverr} east
}
proc port_interface {name} {
    foreach {patterns side} $::interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $side }
        }
    }
    return other
}
proc pin_group {pin} {
    if {[get_property $pin is_port]} { return port }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} { return sram }
    return register
}
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.(u_[a-z_]+)} $name -> lane unit]} {
        return "lane $lane $unit"
    }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return "shared $unit" }
    return "shared top"
}
proc clock_name {clock} {
    if {$clock eq ""} { return none }
    return [get_property $clock full_name]
}
proc path_group {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_kind [pin_group $start]
    set end_kind [pin_group $end]
    set start_clock [clock_name [get_property $path startpoint_clock]]
    set end_clock [clock_name [get_property $path endpoint_clock]]
    if {$start_kind eq "port"} { return "port [port_interface [get_full_name $start]] input" }
    if {$end_kind eq "port"} { return "port [port_interface [get_full_name $end]] output" }
    if {$start_clock ne $end_clock} { return "crossing $start_clock to $end_clock" }
    if {$start_kind eq "sram"} { return "sram read" }
    if {$end_kind eq "sram"} {
        regexp {^(A_[A-Z]+)} [get_property $end lib_pin_name] -> pin
        return "sram input $pin"
    }
    return "datapath [unit_of $end]"
}

# Collect the worst path of every endpoint within the margin
set paths [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
puts "report_groups: $corner $delay, [llength $paths] endpoints within $margin ns"
set worst {}
set failing {}
set example {}
foreach path $paths {
    set slack [get_property $path slack]
    set group [path_group $path]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
        dict set example $group "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    if {$slack < 0} { dict incr failing $group }
}

# Report each group, worst first
set ranked [lsort -real -index 1 [lmap {group slack} $worst {list $group $slack}]]
foreach entry $ranked {
    lassign $entry group slack
    set count [expr {[dict exists $failing $group] ? [dict get $failing $group] : 0}]
    puts [format "report_groups: %-40s worst %7.3f ns, failing %5d, %s" $group $slack $count [dict get $example $group]]
}
set total 0
dict for {group count} $failing { incr total $count }
puts "report_groups: $total failing endpoints in [dict size $failing] groups"
