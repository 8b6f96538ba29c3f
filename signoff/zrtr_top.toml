include = "signoff/zrtr_top.limits.toml"
design = "designs/zrtr_top.json"

[files]
synth = "build/zrtr_top/results/ihp-sg13g2/zrtr_top/base/1_2_yosys.v"
odb = "build/zrtr_top/results/ihp-sg13g2/zrtr_top/eco/6_final.odb"
gds = "build/zrtr_top/results/ihp-sg13g2/zrtr_top/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the hardened partition, by its abstract and one timing view per corner
[[macro]]
name = "zrtr_link"
lef = "build/zrtr_link_views/zrtr_link.lef"
gds = "build/zrtr_link/results/ihp-sg13g2/zrtr_link/eco/6_final.gds"
lib = { slow = "build/zrtr_link_views/zrtr_link_slow.lib", typical = "build/zrtr_link_views/zrtr_link_typ.lib", fast = "build/zrtr_link_views/zrtr_link_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain of the top passes from one clock tree to the next, reset tied inactive"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage = "layout"
reason = "the top's own scan chains are stitched after global placement, and scan_out[3:0] is tied low in the RTL"

[[mode]]
name = "func"
sdc = ["constraints/zrtr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrtr_top.shift.sdc"]

# the bin-zero marker is timed like core_phase, whose budget the specification gives
[[timing.port]]
name = "core_bin_zero"
modes = ["func"]
output_ns = [0.0, 3.2]


# scan ports in func mode: held still by the tester, budgeted like the other west-edge ports,
# and cut by false paths with written reasons in the constraints
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.2]

# the three reset pins, asserted asynchronously and released through a synchronizer each
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_sync_core.stage_n", "u_sync_core.release_n"]
stages = 3
modes = ["func"]
reason = "core reset pin, asserted at once and released after two stages on clk_core, then a third stage without a clear before any register takes it as data"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_sync_link.stage_n", "u_sync_link.release_n"]
stages = 3
modes = ["func"]
reason = "link reset pin, asserted at once and released after two stages on clk_core, then a third stage without a clear before any register takes it as data"

[[crossing]]
scheme = "reset"
from = ["rst_bin_n"]
to = ["u_sync_bin.stage_n", "u_sync_bin.release_n"]
stages = 3
modes = ["func"]
reason = "bin reset pin, asserted at once and released after two stages on clk_core, then a third stage without a clear before any register takes it as data"

# scan inputs in the functional mode: the false path of the func constraints makes them
# asynchronous; they reach only the scan-data pins of the partitions' first chain stages
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_link*.scan_in"]
modes = ["func"]
reason = "scan inputs are held still by the tester outside shift, and scan_enable held low keeps them out of every register"
