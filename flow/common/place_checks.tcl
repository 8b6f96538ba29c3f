source flow/common/checks.tcl
global_connect
check_supplies
check_macros
check_constrained

# slack at the slow corner, by capturing clock
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
foreach clock [lsort [lmap one [all_clocks] { get_name $one }]] {
  set paths [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 1]
  set slacks [lmap path $paths { get_property $path slack }]
  set worst [tcl::mathfunc::min {*}$slacks]
  set total [tcl::mathop::+ 0 {*}[lmap slack $slacks { expr {min(0, $slack)} }]]
  set failing [llength [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]]
  set line [format "%-9s WNS %7.3f ns  TNS %9.3f ns  %5d endpoints, %d failing" $clock $worst $total [llength $slacks] $failing]
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 \
  >> $::env(REPORTS_DIR)/3_place_timing.rpt
