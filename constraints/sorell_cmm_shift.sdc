# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
# The SRAMs sit inside the slice views, which have all three corners, so no
# instance at this level needs the typical-only derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# INPUTS
set_input_delay {*}$outside -max 3000 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]

# OUTPUTS
set_output_delay {*}$outside -max 3000 [get_ports {result_valid result_data[*] scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_valid result_data[*] scan_out[*]}]
