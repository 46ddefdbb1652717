# Functional constraints with one port that the design lacks

source constraints/moresca_trk_func.sdc
set_input_delay 1.0 -clock clk [get_ports no_such_port]
