# Routed database for OpenROAD

source [file join [file dirname [info script]] read_layout.tcl]

# Check the design before writing it
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0 || [llength [$block getNets]] == 0} {
    error "write_odb: $::env(DEF) has no instances or nets"
}
write_db $::env(OUT)
puts "write_odb: wrote $::env(OUT), [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
