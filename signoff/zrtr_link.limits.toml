# Link partition, hardened once and placed four times in zrtr_top.
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# outline at the specification's 54% starting utilization at PREFETCH_DEPTH 3: 830 um wide, 1,236.06 um tall
# (314,668 um2 of cells over 584,507 um2 of free core, 53.83%; specification, Floorplan)
[[goal]]
figure = "die_area_um2"
max = 1026000
