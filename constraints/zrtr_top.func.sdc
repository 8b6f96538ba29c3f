# clocks: clk_core is a quarter of the bin period, 7.142875 ns, so that the divided clocks
# come out at the specification's 14.2858 and 28.5715 ns, rounded
create_clock -name clk_core -period 7.142875 [get_ports clk_core]

# clk_link and clk_bin leave their clock gates at the clock centre, the one sg13g2_slgcp_1
# inside each gate's wrapper
set link_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_gate_link*]
set bin_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_gate_bin*]
foreach gate [list $link_gate $bin_gate] {
  if {[llength $gate] != 1} { error "expected one clock gate cell, found [llength $gate]" }
}
# the gate passes the high phase of clk_core after every second (clk_link) or fourth
# (clk_bin) edge
create_generated_clock -name clk_link -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins -of_objects $link_gate -filter "direction == output"]
create_generated_clock -name clk_bin -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins -of_objects $bin_gate -filter "direction == output"]

set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]
set_clock_uncertainty -setup 0.4286 [get_clocks clk_link]
set_clock_uncertainty -setup 0.8572 [get_clocks clk_bin]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_link clk_bin}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode: the root mux passes clk_core and the gates' test enables are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port budgets against the mean arrival of clk_core
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set_input_delay {*}$core -max 2.9 [get_ports {up_data* up_marker*}]
set_input_delay {*}$core -min 0 [get_ports {up_data* up_marker*}]
set_input_delay {*}$core -max 3.6 [get_ports down_data*]
set_input_delay {*}$core -min 0 [get_ports down_data*]

set_output_delay {*}$core -max 3.2 [get_ports {frame_data* frame_start core_phase* core_bin_zero}]
set_output_delay {*}$core -min 0 [get_ports {frame_data* frame_start core_phase* core_bin_zero}]

# reset pins
set resets [get_ports {rst_core_n rst_link_n rst_bin_n}]
# the pins are asynchronous: each clears its synchronizer at once and the synchronizer
# resolves the release, so the pin is bounded to one core cycle instead of timed to a clock
set_max_delay 7.1429 -ignore_clock_latency -from $resets
# no hold requirement at the synchronizers, which the pins clear asynchronously
set_false_path -hold -from $resets

# the tester holds the scan ports still in functional mode; they get the budgets of the
# other west-edge ports so that they are constrained
set_input_delay {*}$core -max 3.6 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.2 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# scan_enable is held low here, so the chains' scan inputs are deselected at every
# flip-flop, which the timer can't see through the flip-flop's own mux
set_false_path -from [get_ports scan_in*]
# scan_out is not defined in functional mode
set_false_path -to [get_ports scan_out*]
