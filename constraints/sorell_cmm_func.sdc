# CLOCK
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
# The SRAMs sit inside the slice views, which have all three corners, so no
# instance at this level needs the typical-only derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST
# Hold scan_en low because functional capture never shifts; shift paths are
# timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESET
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# RESULTS TO THE SORTER
set_output_delay {*}$outside -max 420 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_valid result_data[*]}]

# SCAN PORTS
set_input_delay {*}$outside -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Setup from scan_in is not checked in func because every scan_in reaches
# only the SI pin of a chain's first flop, which scan_en low deselects. The
# RTL reads no scan_in, and the equivalence of the final netlist with the RTL
# (scan_en held at 0) is the proof that no register depends on it here. Hold
# stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Setup to scan_out is not checked in func because a chain ends in a lockup
# latch that passes its bit on the falling edge, and nothing samples scan_out
# outside shift. The RTL ties scan_out low, so it carries no function in this
# mode; the shift mode times it in full. Hold stays checked.
set_false_path -setup -to [get_ports {scan_out[*]}]
