source flow/zrtr_top/reset_tree.tcl

# setup repair on the placed netlist at both corners, ahead of legalization; the margin
# keeps repair going past zero slack on the pop loop, which legalization then erodes
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 0.25
