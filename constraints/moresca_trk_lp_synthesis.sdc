# Moresca-TRK low-power synthesis additions

# Resets and test mode as timed inputs
# Synthesis gates the enables of reset registers only where the reset is timed
# to their clock, so the resets lose the exceptions that layout and sign-off
# give them. The released constraints are unchanged.
unset_path_exceptions -from [get_ports {rst_n presetn}]
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_input_delay 0.0 -clock clk [get_ports test_mode]
