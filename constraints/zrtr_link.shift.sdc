# clocks
create_clock -name clk_scan -period 40 [get_ports {clk_core clk_link clk_bin}]

set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
# hold carries no share for the separate branches to the three pins: a shift path from
# one tree to another passes a lockup latch, which holds its data for half a scan cycle,
# and the other paths between trees end at functional inputs, which the functional mode
# checks at the same edges with the extra 0.18 ns
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode: test clocking and scan shift are on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]
# the top holds the datapath reset inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# scan port budgets: the top and the partition share the scan cycle evenly, so the top's
# tester budget of 10 ns at scan_in and scan_out leaves it 10 ns of its own
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]
set_input_delay {*}$scan -max 20 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 20 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional ports carry a delay against clk_scan, so that they are constrained
set inputs [get_ports {up_data* up_marker* cand_pop* time_bin* window_min* window_max* link_enable*}]
set outputs [get_ports {cand_packet* cand_valid* stat_event*}]
set_input_delay {*}$scan 0 $inputs
set_output_delay {*}$scan 0 $outputs
# scan_enable is high here, so every flip-flop takes its scan input and the functional
# inputs reach no flip-flop input in use, which the timer can't see through the mux
set_false_path -from $inputs
# the functional outputs follow the shifting flip-flops and are not sampled in this mode
set_false_path -to $outputs
