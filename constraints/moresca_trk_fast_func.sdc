# Moresca-TRK speed grade, functional mode

source /opt/signoff/sdc.tcl

# Core clock
# 36 times the chip rate, 138.24 MHz
create_clock -name clk -period 7.233 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Clock-domain crossings
# Every crossing is a handshake with two-flop synchronizers and held data, so the
# bound only keeps the held data ahead of the synchronized request.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound holds for the acknowledge and the read data going back.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning, as the synchronizers absorb it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Likewise no hold check from the APB clock to the core clock.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Core-clock port budgets
# The chip's tree is balanced against release 1.1's insertion, which this
# block's own may miss by up to 50 ps, so each core-clock budget of the
# specification is widened by that much for setup and for hold: 3.75 ns
# for 3.7, 3.35 for 3.3, 4.15 for 4.1 and -0.05 for 0.
set core_ref [at_mean_arrival clk]

# Sample port, north
set sample_in [get_ports {smp_valid smp_first smp_lane* smp_data*}]
set_input_delay {*}$core_ref -max 3.75 $sample_in
set_input_delay {*}$core_ref -min -0.05 $sample_in
set_output_delay {*}$core_ref -max 3.75 [get_ports smp_ready*]
set_output_delay {*}$core_ref -min -0.05 [get_ports smp_ready*]

# Descriptor and symbol ports, west
set west_in [get_ports {dsc_valid dsc_last dsc_lane* dsc_data* sym_valid sym_first sym_lane* sym_data*}]
set west_out [get_ports {dsc_ready* sym_ready*}]
set_input_delay {*}$core_ref -max 3.35 $west_in
set_input_delay {*}$core_ref -min -0.05 $west_in
set_output_delay {*}$core_ref -max 3.35 $west_out
set_output_delay {*}$core_ref -min -0.05 $west_out

# Estimate port, south
set estimate_out [get_ports {est_valid est_last est_data*}]
set_input_delay {*}$core_ref -max 4.15 [get_ports est_ready]
set_input_delay {*}$core_ref -min -0.05 [get_ports est_ready]
set_output_delay {*}$core_ref -max 4.15 $estimate_out
set_output_delay {*}$core_ref -min -0.05 $estimate_out

# APB, east
set apb_ref [at_mean_arrival pclk]
set apb_in [get_ports {paddr* psel penable pwrite pwdata* pstrb*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_ref -max 8.0 $apb_in
set_input_delay {*}$apb_ref -min 0.0 $apb_in
set_output_delay {*}$apb_ref -max 8.0 $apb_out
set_output_delay {*}$apb_ref -min 0.0 $apb_out

# Test mode
# The functional mode holds test_mode low, which selects the reset synchronizers
# over their bypass.
set_case_analysis 0 [get_ports test_mode]

# Resets and scan controls
# The resets are asserted asynchronously and released through synchronizers, and
# scan_en and the scan inputs are held low in this mode. Each is given its own
# clock and then bounded by the period instead of a port budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay 0.0 -clock clk [get_ports {rst_n scan_en}]
set_input_delay 0.0 -clock clk $core_scan_in
set_input_delay 0.0 -clock pclk [get_ports {presetn scan_in[15]}]
set static_ports [get_ports {rst_n presetn scan_en scan_in[*]}]
# Bound the resets and scan controls by the period.
set_max_delay 7.233 -ignore_clock_latency -from $static_ports
# These inputs change only while the clocks are held, so they have no hold check.
# The testbench asserts at both clocks that scan_en and scan_in stay low in every
# functional run, and the resets reach only the reset synchronizers.
set_false_path -hold -from $static_ports

# Scan outputs
# The last chain holds the APB registers, so its output is timed on pclk. The
# outputs carry data only in shift mode and are bounded by the period here.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay 0.0 -clock clk $core_scan_out
set_output_delay 0.0 -clock pclk [get_ports {scan_out[15]}]
# Bound the scan outputs by the period, as they carry no functional data.
set_max_delay 7.233 -ignore_clock_latency -to [get_ports scan_out*]
# The scan outputs are read only in scan test, where the shift constraints time
# their hold, so the functional mode has no hold check on them.
set_false_path -hold -to [get_ports scan_out*]
