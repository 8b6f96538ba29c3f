# clocks
create_clock -name clk_scan -period 40 [get_ports clk_scan]

set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode: the root mux passes clk_scan and every clock gate is open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]
# the reset pins are held inactive while the chains shift
set_case_analysis 1 [get_ports {rst_core_n rst_link_n rst_bin_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# tester budgets against the mean arrival of clk_scan
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

set_input_delay {*}$scan -max 10 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 10 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional ports carry a delay against clk_scan, so that they are constrained
set_input_delay {*}$scan 0 [get_ports {up_data* up_marker* down_data*}]
set_output_delay {*}$scan 0 [get_ports {frame_data* frame_start core_phase* core_bin_zero}]
# scan_enable is high here, so every flip-flop takes its scan input and the functional
# inputs reach no flip-flop input in use, which the timer can't see through the mux
set_false_path -from [get_ports {up_data* up_marker* down_data*}]
# the functional outputs follow the shifting flip-flops and are not sampled in this mode
set_false_path -to [get_ports {frame_data* frame_start core_phase* core_bin_zero}]
