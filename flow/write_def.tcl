# Write a stage's database as DEF and, when asked, as a netlist

read_db $::env(ODB)
write_def $::env(DEF)
if {[info exists ::env(NETLIST)]} {
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST)
}
