# clocks: clk_core is a quarter of the bin period, so that all three periods are exact
# multiples and the timer finds their common period (the specification rounds them to
# 7.1429, 14.2858 and 28.5715 ns)
create_clock -name clk_core -period 7.142875 [get_ports clk_core]
create_clock -name clk_link -period 14.28575 -waveform {0 3.5714} [get_ports clk_link]
create_clock -name clk_bin -period 28.5715 -waveform {0 3.5714} [get_ports clk_bin]

set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]
set_clock_uncertainty -setup 0.4286 [get_clocks clk_link]
set_clock_uncertainty -setup 0.8572 [get_clocks clk_bin]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_link clk_bin}]

# the top reaches the three clock pins over separate branches, so every path between two
# of them carries 0.18 ns more than the capturing clock's own uncertainty, setup and hold
# (derived from the routed top in the specification, section "Clock budget")
foreach {from to setup} {
  clk_core clk_link 0.6086
  clk_core clk_bin  1.0372
  clk_link clk_core 0.3943
  clk_link clk_bin  1.0372
  clk_bin  clk_core 0.3943
  clk_bin  clk_link 0.6086
} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup $setup
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 0.23
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode: test clocking and scan shift are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set link [at_mean_arrival clk_link]
set bin [at_mean_arrival clk_bin]

# uplinks: the top's ports are timed at 2.9 ns after a core edge and the top keeps 1.5 ns
# for its buffers and the strip, so a word reaches these pins 4.4 ns after the core edge
# that comes one core cycle before the sampling link edge, or 14.2858 - 7.1429 + 4.4 =
# 11.5429 ns after the link edge before, which leaves the partition 2.7429 ns
set_input_delay {*}$link -max 11.5429 [get_ports {up_data* up_marker*}]
set_input_delay {*}$link -min 0 [get_ports {up_data* up_marker*}]

# pop loop: the partition keeps 1.2 ns from its edge to the candidate pins and 2.3 ns from
# the pop pins through the buffer advance of all four links to its registers, so the top
# has 7.1429 - 1.2 - 2.3 = 3.6429 ns for the two wires and the global merge
set_output_delay {*}$core -max 5.9429 [get_ports {cand_packet* cand_valid*}]
set_output_delay {*}$core -min 0 [get_ports {cand_packet* cand_valid*}]
set_input_delay {*}$core -max 4.8429 [get_ports cand_pop*]
set_input_delay {*}$core -min 0 [get_ports cand_pop*]

# reset: the controller's flip-flop at the west end of the top gets 5.6429 ns to reach the
# farthest partition, and the partition keeps 1.5 ns to its first stage
set_input_delay {*}$core -max 5.6429 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# bin counter and settings: the partition keeps one core cycle of the bin cycle,
# 28.5715 - 7.1429 = 21.4286 ns
set_input_delay {*}$bin -max 21.4286 [get_ports {time_bin* window_min* window_max* link_enable*}]
set_input_delay {*}$bin -min 0 [get_ports {time_bin* window_min* window_max* link_enable*}]

# status events travel from the front-end band up the east channel, so the partition keeps
# 5 ns of the link cycle and the top's counters 9.2858 ns
set_output_delay {*}$link -max 9.2858 [get_ports stat_event*]
set_output_delay {*}$link -min 0 [get_ports stat_event*]

# scan ports: the chains stay stitched in this mode, so their ports are timed against
# clk_core like any other; the top gives its scan ports 3.6 ns in and 3.2 ns out, and 1 ns
# more is left for its input buffer and wire to the partition pin
set_input_delay {*}$core -max 4.6 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4.2 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
