# A timing session of the top's ECO (flow/common/eco.tcl) under the constraints of another
# mode, ECO_SDC: the top's shift-mode hold repair. The routed database's constraints are
# the functional mode's, so the ECO met shift-mode hold only by chance: release trial R13's
# top missed it by 0.026 ns at the slow corner (scan_in[4] to u_link0/scan_in[0]).
#
# The database is loaded here with the mode's constraints, and flow/common/eco.tcl then runs
# on it as it stands (its own load_design returns at once on a loaded design). The tree is
# built, so the port budgets in the file take its mean arrival. The route session reads
# the routed database's constraints again and writes them with the route.
source $::env(SCRIPTS_DIR)/load.tcl

if {![info exists ::env(ECO_SDC)] || $::env(ECO_SDC) eq ""} {
  utl::error FLW 968 "flow/zrtr_top/eco_mode.tcl needs ECO_SDC, the mode's constraints"
}
set eco_mode_steps [string map {, " "} $::env(ECO_STEPS)]
if {[lsearch $eco_mode_steps route] >= 0 || [lsearch $eco_mode_steps setup] >= 0} {
  utl::error FLW 968 "ECO_SDC is for a hold session, not ECO_STEPS=$::env(ECO_STEPS)"
}
# the database that flow/common/eco.tcl takes for a session without setup
set eco_mode_in [expr {[file exists $::env(RESULTS_DIR)/6_0_eco.odb] ? "6_0_eco" : "6_0_routed"}]
set ::clock_tree_built 1
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_0_mode.sdc
load_design $eco_mode_in.odb 6_0_mode.sdc
puts "ECO: $eco_mode_in.odb with the constraints of $::env(ECO_SDC)"
source flow/common/eco.tcl
