# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# scan_en is timed like any other input rather than held at 1, because a held
# test enable stops the clock gates from passing an edge in the timer.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n map_valid map_sof map_data[*] map_lane_off cand_valid cand_kind[*] cand_data[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 6500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {res_valid res_data[*] stat_*}]
set_output_delay {*}$outside -max 6500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Each chain ends on a lockup latch that opens on the falling edge, so the
# slice spends half a cycle more before scan_out and the top keeps 35%.
set_output_delay {*}$outside -max 3500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
