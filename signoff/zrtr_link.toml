include = "signoff/zrtr_link.limits.toml"
design = "designs/zrtr_link.json"
related_clocks = [["clk_core", "clk_link", "clk_bin"]]

[files]
synth = "build/zrtr_link/results/ihp-sg13g2/zrtr_link/base/1_2_yosys.v"
odb = "build/zrtr_link/results/ihp-sg13g2/zrtr_link/base/6_final.odb"
gds = "build/zrtr_link/results/ihp-sg13g2/zrtr_link/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/zrtr_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrtr_link.shift.sdc"]
