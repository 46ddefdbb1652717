# Functional mode with the APB outputs untimed

source [file join [file dirname [info script]] .. .. .. constraints moresca_trk_func.sdc]

# Drop every path to the APB outputs, so that the east interface has no output path.
set_false_path -to [get_ports {prdata* pready pslverr}]
