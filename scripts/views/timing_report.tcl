set report $::env(VIEWS_REPORT)

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# worst path of every clock group, setup and hold
set stream [open $report w]
puts $stream "$::env(VIEWS_DESIGN), $::env(VIEWS_MODE) mode, $::env(VIEWS_CORNER) corner"
puts $stream "netlist      $::env(VIEWS_NETLIST)"
puts $stream "parasitics   $::env(VIEWS_SPEF)"
puts $stream "constraints  $::env(VIEWS_SDC)\n"
close $stream
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew capacitance} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew capacitance} -digits 3 >> $report

# each capturing clock's figures, and the worst slack from or to each budgeted port group
set facts [open $::env(VIEWS_FACTS) w]
foreach delay {max min} {
  foreach clock [lsort [lmap one [all_clocks] { get_name $one }]] {
    set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set slacks [lmap path $paths { get_property $path slack }]
    set failing [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]
    puts $facts [join [list clock $delay $clock [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0 {*}$failing] \
      [llength $slacks] [llength $failing]] \t]
  }
}

foreach {label direction patterns} $::env(VIEWS_PORT_GROUPS) {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  set side [dict get {input -from output -to} $direction]
  foreach delay {max min} {
    set worst ""
    set where ""
    if {[llength $ports]} {
      foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set where [get_full_name [get_property $path [dict get {input startpoint output endpoint} $direction]]]
        }
      }
    }
    puts $facts [join [list port $delay $label [llength $ports] $worst $where] \t]
  }
}
close $facts
