# Zebulonite-RTR top level, with four zrtr_link partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.1429
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 14.2858
uncertainty_ns = [0.05, 0.4286]

[[timing.clock]]
name = "clk_bin"
modes = ["func"]
period_ns = 28.5715
uncertainty_ns = [0.05, 0.8572]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# drivers and loads of every port, clocks and resets included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# neighbours on clk_core, timed from the mean arrival of clk_core
[[timing.port]]
name = "up_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "down_*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "frame_*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "core_phase*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

# tester on clk_scan
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_stream_rate_min"
min = 875

[[goal]]
figure = "bench_uncontended_latency_max"
max = 24

# outline of 3,480 by 1,600 um: the partition row with its channels on the south edge, about 2 to 1
[[goal]]
figure = "die_area_um2"
max = 5568000
