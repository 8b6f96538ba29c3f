source flow/common/checks.tcl

# check_setup must be clean, apart from what the partition's abstract and the top's
# asynchronous inputs bring: an output that only an arcless partition pin drives (the
# partition's scan outputs), an input without input delay that an exception bounds (the
# reset pins), and one whose every path stops at case analysis before an endpoint
# (clk_scan in functional mode)
proc check_top_constrained {} {
  set endpoints {}
  foreach object [concat [all_registers -data_pins] [all_outputs]] { dict set endpoints [get_full_name $object] 1 }
  set findings {}
  foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set items [lmap name [lrange $finding 1 end] {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} continue
      if {[regexp {/(SCD|SCE)$} $name] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
      if {[string match "*missing set_input_delay*" [lindex $finding 0]]} {
        set port [get_ports $name]
        if {[llength [find_timing_paths -from $port]]} continue
        set reached [lmap path [find_timing_paths -from $port -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
          set end [get_full_name [get_property $path endpoint]]
          if {[dict exists $endpoints $end]} { set end } else continue
        }]
        if {![llength $reached]} continue
      } elseif {[string match "*unconstrained endpoints*" [lindex $finding 0]]} {
        set end [get_ports -quiet $name]
        if {$pin ne "NULL"} {
          set end $pin
        }
        if {[llength $end] && ![llength [find_timing_paths -to $end -unconstrained]]} continue
      }
      set name
    }]
    if {[llength $items]} {
      lappend findings "[lindex $finding 0] [lrange $items 0 4][expr {[llength $items] > 5 ? " and [expr {[llength $items] - 5}] more" : ""}]"
    }
  }
  if {[llength $findings]} {
    utl::error FLW 946 "check_setup: [join $findings {; }]"
  }
  puts "check_setup: clean"
}

# worst and total slack by capturing clock, setup and hold, at both corners
proc report_clock_slack {report} {
  set stream [open $report a]
  foreach corner {slow fast} {
    foreach delay {max min} {
      foreach clock [lsort [lmap one [all_clocks] { get_name $one }]] {
        set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] \
          -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $paths]} continue
        set slacks [lmap path $paths { get_property $path slack }]
        set worst [tcl::mathfunc::min {*}$slacks]
        set total [tcl::mathop::+ 0 {*}[lmap slack $slacks { expr {min(0, $slack)} }]]
        set failing [llength [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]]
        set line [format "%-4s %-5s %-9s WNS %7.3f ns  TNS %9.3f ns  %5d endpoints, %d failing" $corner \
          [dict get {max setup min hold} $delay] $clock $worst $total [llength $slacks] $failing]
        puts $line
        puts $stream $line
      }
    }
  }
  close $stream
}
