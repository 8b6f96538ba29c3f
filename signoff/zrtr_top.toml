include = "signoff/zrtr_top.limits.toml"
design = "designs/zrtr_top.json"

[files]
synth = "build/zrtr_top/results/ihp-sg13g2/zrtr_top/base/1_2_yosys.v"
odb = "build/zrtr_top/results/ihp-sg13g2/zrtr_top/base/6_final.odb"
gds = "build/zrtr_top/results/ihp-sg13g2/zrtr_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
