# Slew, capacitance and setup repair on the global route's parasitics, which read run
# T14's worst setup path as -0.371 ns against -0.398 ns after its detailed route, where
# the placement's estimate read -0.024 ns. The stock repair at this stage is off
# (SKIP_INCREMENTAL_REPAIR) because its hold repair mixes the corners. Setup is mixed too
# with both corners loaded: this repair started from -0.780 ns at a status counter that
# has +0.59 ns at the slow corner alone, so it also mends some paths that sign-off does
# not see. The flow has just estimated the parasitics from the global route.
repair_design_helper
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
report_worst_slack -max -digits 3
write_guides $::env(RESULTS_DIR)/route.guide
