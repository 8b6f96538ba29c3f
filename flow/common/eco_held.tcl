# Steps of the ECO's held route (flow/common/eco_held.py) that run in Tcl, by ECO_HELD_STEP:
#   prep    the repaired database as DEF for the scratch session, and its list of nets
#           to route again (6_0_eco.nets, a Tcl list) one a line
#   routed  the routed database as DEF: the repair's extraction rewrites every wire of the
#           repaired database and drops the router's patches (RECT), which this DEF keeps
#   finish  the spliced database checked (antennas, placement, every net routed), filled
#           and written as 6_1_fill.odb and .sdc for the flow's final report and GDS
switch $::env(ECO_HELD_STEP) {
  prep {
    read_db $::env(RESULTS_DIR)/6_0_eco.odb
    set stream [open $::env(RESULTS_DIR)/6_0_eco.nets]
    set names [read $stream]
    close $stream
    set stream [open $::env(RESULTS_DIR)/6_0_eco.netlist w]
    foreach name $names { puts $stream $name }
    close $stream
    write_def $::env(RESULTS_DIR)/6_0_eco.def
    puts "ECO held route: [llength $names] nets changed by the repair"
  }
  routed {
    read_db $::env(RESULTS_DIR)/6_0_routed.odb
    write_def $::env(RESULTS_DIR)/6_0_routed.def
  }
  finish {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design 6_0_spliced.odb 6_0_routed.sdc
    if {[check_antennas -report_file $::env(REPORTS_DIR)/6_held_antenna.log]} {
      utl::error FLW 952 "the held route broke antenna rules: see 6_held_antenna.log"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    if {![design_is_routed]} {
      utl::error FLW 953 "the held route left nets unrouted"
    }
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  }
  default { utl::error FLW 954 "unknown held-route step $::env(ECO_HELD_STEP)" }
}
