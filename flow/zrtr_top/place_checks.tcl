source flow/zrtr_top/checks.tcl
global_connect
check_supplies
check_macros
check_top_constrained

# slack at the slow corner, by capturing clock
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set stream [open $report w]
foreach clock [lsort [lmap one [all_clocks] { get_name $one }]] {
  set paths [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 1]
  set slacks [lmap path $paths { get_property $path slack }]
  set worst [tcl::mathfunc::min {*}$slacks]
  set total [tcl::mathop::+ 0 {*}[lmap slack $slacks { expr {min(0, $slack)} }]]
  set failing [llength [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]]
  set line [format "%-9s WNS %7.3f ns  TNS %9.3f ns  %5d endpoints, %d failing" $clock $worst $total [llength $slacks] $failing]
  puts $line
  puts $stream $line
}
close $stream
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report

# every input reaches the partitions only through a buffer of the top
set block [ord::get_db_block]
set direct {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend direct "[$bterm getName] to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $direct]} {
  utl::error FLW 944 "[llength $direct] inputs reach a partition pin unbuffered, such as [lrange $direct 0 4]"
}
puts "ports: every input buffered before the partitions"

# cells outside the band: the strip holds the uplink buffers, the channels nothing
set links [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set strip_top [tcl::mathfunc::min {*}[lmap inst $links { [$inst getBBox] yMin }]]
set band_bottom [tcl::mathfunc::max {*}[lmap inst $links { [$inst getBBox] yMax }]]
set strip 0
set strays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$y >= $band_bottom} continue
  if {$y < $strip_top} { incr strip } else { lappend strays [$inst getName] }
}
puts "placement: $strip cells in the strip, [llength $strays] beside the partitions"
if {[llength $strays]} {
  utl::error FLW 945 "[llength $strays] cells lie beside the partitions, such as [lrange $strays 0 4]"
}

# pop loop, from a partition's candidate through the global merge back to a pop pin; the
# top's share runs from the candidate pin to the pop pin, against what the
# partition's constraints leave it
set loop [find_timing_paths -path_delay max -corner slow -through [get_pins u_link*/cand_packet*] \
  -to [get_pins u_link*/cand_pop*] -group_path_count 1]
set points [get_property [lindex $loop 0] points]
set launch [get_property [lindex $points 0] arrival]
set arrival [get_property [lindex $points end] arrival]
set slack [get_property [lindex $loop 0] slack]
puts [format "pop loop: worst slack %.3f ns at the slow corner, %s to %s; candidate out at %.3f ns, pop in at %.3f ns, required %.3f ns, top's share %.3f ns" \
  $slack [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]] \
  $launch $arrival [expr {$arrival + $slack}] [expr {$arrival - $launch}]]
set stream [open $report a]
puts $stream "\npop loop, partition candidate to partition pop"
close $stream
report_checks -path_delay max -corner slow -through [get_pins u_link*/cand_packet*] -to [get_pins u_link*/cand_pop*] \
  -group_path_count 4 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay max -corner slow -through [get_pins u_link*/cand_packet*] -to [all_registers -data_pins] \
  -group_path_count 2 -fields {fanout cap slew} -digits 3 >> $report
