# one corner and one mode in a session of their own, as sign-off reads them
set corner $::env(CORNER)
define_corners $corner
foreach lib_file $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty -corner $corner $lib_file
}
read_db $::env(CORNER_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the port budgets count from the tree's mean arrival, so the constraints are read again
# once the clocks propagate
set ::clock_tree_built 1
read_sdc $::env(CORNER_SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(CORNER_SDC)

# both files appear only once the session has come through
set report [open $::env(CORNER_OUT).rpt.part w]
set misses [open $::env(CORNER_OUT).hold.part w]
foreach delay {max min} {
  foreach clock [lsort [lmap one [all_clocks] { get_name $one }]] {
    set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set slacks [lmap path $paths { get_property $path slack }]
    set failing [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]
    puts $report [format "%-4s %-5s %-5s %-9s WNS %7.3f ns  TNS %9.3f ns  %5d endpoints, %d failing" $corner $::env(MODE) \
      [dict get {max setup min hold} $delay] $clock [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0 {*}$failing] \
      [llength $slacks] [llength $failing]]
    if {$delay eq "min"} {
      foreach path $paths slack $slacks {
        if {$slack < $::env(HOLD_SLACK_MARGIN)} { puts $misses "[get_full_name [get_property $path endpoint]] $slack" }
      }
    }
  }
}
close $report
close $misses
file rename -force $::env(CORNER_OUT).rpt.part $::env(CORNER_OUT).rpt
file rename -force $::env(CORNER_OUT).hold.part $::env(CORNER_OUT).hold
