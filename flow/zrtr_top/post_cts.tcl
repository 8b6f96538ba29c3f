# The tree is built without the partitions' latency (CTS_ARGS -no_insertion_delay): with it,
# the builder padded the root in front of each gate by several nanoseconds to balance the
# gated trees against one another.
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set links [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst getName } else continue
}]] { $block findInst $name }]
set gates {clk_core u_gate_core.u_cell clk_link u_gate_link.u_cell clk_bin u_gate_bin.u_cell}

# the partition's own insertion delay, from its slow view
set ::link_latency {}
foreach lib_file $::env(ADDITIONAL_SLOW_LIBS) {
  if {![string match *zrtr_link_slow.lib $lib_file]} continue
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  foreach clock [dict keys $gates] {
    if {![regexp "pin\\(\"$clock\"\\).*?max_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      utl::error FLW 961 "no clock tree latency for $clock in $lib_file"
    }
    dict set ::link_latency $clock $value
  }
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# latest rising arrival at the slow corner, in ns from the clk_core port
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e9}]
}

proc link_pin {inst clock} { return [sta::find_pin "[$inst getName]/$clock"] }

# flip-flops by clock, the partitions' flip-flops by their pins plus their own latency
proc insertion_by_clock {links} {
  set delays {}
  foreach register [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $register] getInst]
    if {$inst in $links || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set clocks [lmap clock [get_property $register clocks] { get_name $clock }]
    set clock [expr {"clk_bin" in $clocks ? "clk_bin" : ("clk_link" in $clocks ? "clk_link" : "clk_core")}]
    dict lappend delays "$clock registers" [arrival $register]
  }
  foreach inst $links {
    dict for {clock latency} $::link_latency {
      dict lappend delays "$clock partitions" [expr {[arrival [link_pin $inst $clock]] + $latency}]
    }
  }
  return $delays
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc report_insertion {links label} {
  update_arrivals
  set all {}
  dict for {group values} [insertion_by_clock $links] {
    puts [format "clock tree %s: %-20s %4d pins, insertion delay %.3f to %.3f ns, mean %.3f ns" $label $group \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
    lappend all {*}$values
  }
  foreach inst $links {
    puts [format "  %s pins: %s" [$inst getName] [join [lmap clock [dict keys $::link_latency] {
      format "%s %.3f" $clock [arrival [link_pin $inst $clock]]
    }] ", "]]
  }
  puts [format "clock tree %s: all clock pins %.3f to %.3f ns" $label [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  return $all
}

proc delay_pin {iterm cell name} {
  set box [$iterm getBBox]
  insert_buffer -net [[$iterm getNet] getName] -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    -buffer_cell $cell -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMax] + 4000}]]] \
    -buffer_name $name -net_name "${name}_net"
}

report_insertion $links "as built"

# each partition's three pins within 0.03 ns of its latest one
set added 0
foreach inst $links {
  foreach clock [dict keys $::link_latency] {
    set pin [link_pin $inst $clock]
    while {1} {
      update_arrivals
      set latest [tcl::mathfunc::max {*}[lmap other [dict keys $::link_latency] { arrival [link_pin $inst $other] }]]
      if {$latest - [arrival $pin] <= 0.03} break
      delay_pin [sta::sta_to_db_pin $pin] sg13g2_buf_2 "clock_balance_[$inst getName]_${clock}_$added"
      incr added
      if {$added > 100} { utl::error FLW 962 "the partitions' clock pins do not balance" }
    }
  }
}
puts "clock tree: $added buffers balance the partitions' clock pins"

# The tree is one per gate, with the partitions' pins among the flip-flops' clusters, so
# no single net delays the top's registers against the partitions. Report the lag that
# the partitions' own latency leaves, for each clock.
update_arrivals
set delays [insertion_by_clock $links]
foreach clock [dict keys $gates] {
  puts [format "clock tree: %s registers lead the partitions' flip-flops by %.3f ns on average" $clock \
    [expr {[mean [dict get $delays "$clock partitions"]] - [mean [dict get $delays "$clock registers"]]}]]
}

# padding at the root, after the mux, until the middle of all insertion delays is near 4.65 ns
set target_delay 4.65
set mux [$block findInst u_clock_mux.u_cell]
set root_net [[$mux findITerm X] getNet]
lassign [$mux getLocation] mux_x mux_y
set pads 0
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_buf_2} step {0.6 0.1} share {1.0 0.5} {
  while {1} {
    update_arrivals
    set all {}
    dict for {group values} [insertion_by_clock $links] { lappend all {*}$values }
    set middle [expr {([tcl::mathfunc::min {*}$all] + [tcl::mathfunc::max {*}$all]) / 2}]
    if {$target_delay - $middle < $step * $share} break
    set name "clock_root_pad_$pads"
    insert_buffer -net [$root_net getName] -buffer_cell $cell \
      -location [list [ord::dbu_to_microns [expr {$mux_x + 10000 + 4000 * $pads}]] [ord::dbu_to_microns $mux_y]] \
      -buffer_name $name -net_name "${name}_net"
    incr pads
    if {$pads > 40} { utl::error FLW 965 "the root padding does not converge" }
  }
}
puts "clock tree: $pads pads at the root"
detailed_placement
report_insertion $links "padded"

# port budgets count from the tree's mean arrival, so the mode constraints are sourced
# again once the tree is built
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
report_insertion $links "after repair"

source flow/zrtr_top/checks.tcl
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
close [open $report w]
report_clock_slack $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
