# SRAM input buffers and repair margin

# Buffer each SRAM input whose driver stands across the halo
# The SRAMs' data pins allow 0.595 ns of slew at the slow corner. A NAND3
# 54 um from its pin read 0.64 ns after extraction in revision B, and one
# 179 um away 0.79 ns, through the coupling of the crowded channel in front
# of the pins, where the router's own repair saw less. A buffer at the
# halo's edge drives the last stretch alone.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set north [expr {[$box yMin] + [$box yMax] > [[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set pin [$iterm getBBox]
        set source [$driver getBBox]
        set distance [expr {(abs([$pin xCenter] - [$source xCenter]) + abs([$pin yCenter] - [$source yCenter])) / $units}]
        if {$distance <= 40.0} continue
        set x [expr {[$pin xCenter] / $units}]
        set y [expr {($north ? [$box yMin] / $units - 42.0 : [$box yMax] / $units + 42.0)}]
        set name [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] -location [list $x $y] \
            -buffer_name sram_input -net_name sram_input
        incr count
    }
}
detailed_placement
global_connect
puts "sram inputs: $count buffers beside SRAM inputs"

# Keep a fifth of every slew limit in hand in the repair after global routing
# A small gate that drove 940 um of wire across a lane boundary read 2.64 ns
# of slew after extraction in revision B, against a limit of 2.51 ns that the
# repair had judged met. Earlier stages keep no margin, so placement and
# clock tree do not change with it.
set ::env(SLEW_MARGIN) 20
