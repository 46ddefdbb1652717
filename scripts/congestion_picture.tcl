# Routing congestion picture of a placed DEF

# Read the placed design with the kit's views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Route globally with the flow's layer settings, congestion allowed
source [file join [file dirname [info script]] .. flow routing_layers.tcl]
global_route -allow_congestion -verbose

# Draw the routing heat map alone over the die
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
set box [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 1800 -area [list 0 0 [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]] $::env(PICTURE)
puts "picture: $::env(PICTURE)"
