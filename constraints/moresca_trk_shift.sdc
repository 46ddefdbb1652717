# Moresca-TRK scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Clock-domain crossings
set core_registers [all_registers -clock clk]
set apb_registers [all_registers -clock pclk]
# The two clocks stay asynchronous in shift. Only the chains move data then, and
# no chain mixes the clocks, so the register crossings keep the functional bound.
# The resets and ports are timed to their own clock alone.
set_max_delay 8.0 -ignore_clock_latency -from $core_registers -to $apb_registers
# The same bound holds from the APB registers to the core registers.
set_max_delay 8.0 -ignore_clock_latency -from $apb_registers -to $core_registers
# Hold between the asynchronous clocks has no meaning, as the synchronizers absorb it.
set_false_path -hold -from $core_registers -to $apb_registers
# Likewise no hold check from the APB registers to the core registers.
set_false_path -hold -from $apb_registers -to $core_registers

# Test controls
# Shift holds test_mode high, which hands the resets to the pins.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, which selects every scan input and opens the lane clock gates.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Ports on the APB clock
# The last chain holds the APB registers, so its ports are timed with them.
set apb_ref [at_mean_arrival pclk]
set apb_in [get_ports {paddr* psel penable pwrite pwdata* pstrb* presetn scan_in[15]}]
set apb_out [get_ports {prdata* pready pslverr scan_out[15]}]
set_input_delay {*}$apb_ref -max 16.0 $apb_in
set_input_delay {*}$apb_ref -min 0.0 $apb_in
set_output_delay {*}$apb_ref -max 16.0 $apb_out
set_output_delay {*}$apb_ref -min 0.0 $apb_out

# Ports on the core clock
set core_ref [at_mean_arrival clk]
set core_in [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14] smp_valid smp_first smp_lane* smp_data* dsc_valid
    dsc_last dsc_lane* dsc_data* sym_valid sym_first sym_lane* sym_data* est_ready}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14] smp_ready* dsc_ready* sym_ready* est_valid est_last
    est_data*}]
set_input_delay {*}$core_ref -max 16.0 $core_in
set_input_delay {*}$core_ref -min 0.0 $core_in
set_output_delay {*}$core_ref -max 16.0 $core_out
set_output_delay {*}$core_ref -min 0.0 $core_out
