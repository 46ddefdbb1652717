# Metal-only change: connections moved onto spare cells

read_db $::env(START_ODB)
set block [ord::get_db_block]
set edits 0

# Write names as the database holds them, with escaped brackets
proc eco_escape {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_create_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet [eco_escape $name]] ne "NULL"} {
        error "eco_metal: net $name already exists"
    }
    odb::dbNet_create $block [eco_escape $name]
}

# Move one pin onto a net; a spare cell's pin leaves its tie net
proc eco_connect {instance pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst [eco_escape $instance]]
    if {$inst eq "NULL"} {
        error "eco_metal: no instance $instance"
    }
    # Release a used spare cell, which the spare step made dont_touch
    if {[$inst isDoNotTouch]} {
        if {![string match spare_* $instance]} {
            error "eco_metal: $instance is dont_touch and no spare cell"
        }
        $inst setDoNotTouch 0
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet [eco_escape $net_name]]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "eco_metal: no pin $instance/$pin or no net $net_name"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    incr ::edits
}

source $::env(EDITS)
write_def $::env(OUT_DEF)
puts "eco_metal: $edits connections moved, [$block getName] written to $::env(OUT_DEF)"
