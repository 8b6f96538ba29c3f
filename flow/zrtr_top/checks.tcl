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
        if {![llength [find_timing_paths -to [sta::find_pin $name] -unconstrained]] &&
            ![llength [find_timing_paths -to [get_ports -quiet $name] -unconstrained]]} continue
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
