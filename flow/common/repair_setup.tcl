# setup repair on the placed netlist at both corners, ahead of legalization
estimate_parasitics -placement
repair_timing_helper -setup
