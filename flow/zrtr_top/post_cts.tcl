set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set links [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst getName } else continue
}]] { $block findInst $name }]
set gates {clk_core u_gate_core.u_cell clk_link u_gate_link.u_cell clk_bin u_gate_bin.u_cell}

# the partition's own insertion delay, earliest and latest flip-flop, from its slow view
set ::link_latency {}
foreach lib_file $::env(ADDITIONAL_SLOW_LIBS) {
  if {![string match *zrtr_link_slow.lib $lib_file]} continue
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  foreach clock [dict keys $gates] {
    set range {}
    foreach kind {min max} {
      if {![regexp "pin\\(\"$clock\"\\).*?${kind}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
        utl::error FLW 961 "no $kind clock tree latency for $clock in $lib_file"
      }
      lappend range $value
    }
    dict set ::link_latency $clock $range
  }
}
if {[dict size $::link_latency] != 3} {
  utl::error FLW 966 "no slow view of zrtr_link among the slow libraries"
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

proc register_clock {pin} {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  return [expr {"clk_bin" in $clocks ? "clk_bin" : ("clk_link" in $clocks ? "clk_link" : "clk_core")}]
}

# Insertion delay by clock, nominal: the late arrival less its 5% derate. A partition
# counts its earliest and its latest flip-flop, its pin plus the view's two latencies,
# which are written without derate.
set ::late_derate 1.05
proc insertion_by_clock {links} {
  set delays {}
  foreach register [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $register] getInst]
    if {$inst in $links || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    dict lappend delays "[register_clock $register] registers" [expr {[arrival $register] / $::late_derate}]
  }
  foreach inst $links {
    dict for {clock range} $::link_latency {
      set pin [expr {[arrival [link_pin $inst $clock]] / $::late_derate}]
      foreach latency $range { dict lappend delays "$clock partitions" [expr {$pin + $latency}] }
    }
  }
  return $delays
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }
proc middle {values} { return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}] }

proc report_insertion {links label} {
  update_arrivals
  set all {}
  dict for {group values} [insertion_by_clock $links] {
    puts [format "clock tree %s: %-20s %4d pins, insertion delay %.3f to %.3f ns, mean %.3f ns" $label $group \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
    lappend all {*}$values
  }
  foreach inst $links {
    set pins [lmap clock [dict keys $::link_latency] { arrival [link_pin $inst $clock] }]
    puts [format "  %s pins: %s, spread %.3f ns" [$inst getName] [join [lmap clock [dict keys $::link_latency] pin $pins {
      format "%s %.3f" $clock $pin
    }] ", "] [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
  }
  puts [format "clock tree %s: all clock pins %.3f to %.3f ns" $label [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

proc delay_pin {iterm cell name} {
  set box [$iterm getBBox]
  insert_buffer -net [[$iterm getNet] getName] -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    -buffer_cell $cell -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMax] + 4000}]]] \
    -buffer_name $name -net_name "${name}_net"
}

report_insertion $links "as built"

# Leaves that span the die: the tree builder gathered clk_bin's few, scattered registers
# into leaves up to 1,500 um wide (run T11: 175.4 ps of clock slew at the typical corner
# at u_time_bin.time_bin[2], whose leaf driver stood 880 um away; the limit is 150 ps).
# Sinks farther than 300 um from their leaf driver are grouped by distance, and each
# group moves to a copy of the driver at the group's centre, fed from the driver's own
# input, so that its registers keep the leaf's depth.
set leaf_reach [expr {300 * [$block getDbUnitsPerMicron]}]
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set in_net ""
  set out_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
  }
  if {$in_net eq "" || $out_net eq "" || $in_net eq "NULL" || $out_net eq "NULL"} continue
  # leaves only: every load a register or a dummy load, none a buffer of the tree
  set leaf 1
  foreach iterm [$out_net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [string match sg13g2_buf* [[$load getMaster] getName]]} { set leaf 0 }
  }
  if {!$leaf} continue
  lassign [$inst getLocation] dx dy
  set far {}
  foreach iterm [$out_net getITerms] {
    if {$iterm eq [$inst findITerm X] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [[$iterm getInst] getLocation] sx sy
    if {abs($sx - $dx) + abs($sy - $dy) > $leaf_reach} { lappend far [list $iterm $sx $sy] }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm sx sy
      if {abs($sx - $seed_x) + abs($sy - $seed_y) <= $leaf_reach} { lappend group $sink } else { lappend rest $sink }
    }
    set far $rest
    set cx [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    set name "clock_leaf_split_$split"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$copy findITerm A] connect $in_net
    [$copy findITerm X] connect $new_net
    [$copy findITerm VDD] connect [$block findNet VDD]
    [$copy findITerm VSS] connect [$block findNet VSS]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    puts [format "clock tree: %d sinks of %s moved to %s at (%.1f, %.1f) um" [llength $group] [$out_net getName] \
      $name [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    incr split
  }
}
if {$split} {
  detailed_placement
  report_insertion $links "leaves split"
}

# each partition's three pins within 0.06 ns of each other and all twelve within 0.1 ns
# (flow/zrtr_top/clock_pins.tcl); a sg13g2_buf_2 adds about 0.09 ns on the placement estimate
source flow/zrtr_top/clock_pins.tcl
set added [balance_link_pins $links 0.06 0.1 0.09 clock_balance update_arrivals]
puts "clock tree: $added buffers balance the partitions' clock pins"

# Padding in coarse then fine steps, each placed beside the cell it drives, until the
# middle of the measured spread (the root) or the mean (a tap) reaches the target. The
# partitions set the root's padding, and each tap's padding brings its clock's own
# registers to the same target. The target sits 0.1 ns above the window's middle, since
# the routed tree of run T10 put clk_core's earliest register 0.052 ns under the 4.2 ns
# floor with a target of 4.65.
# A tap's registers are judged by their mean: the leaves split above stand far out in the
# estimate and set the middle. In release trial R13 the split leaf of one clk_core
# register read 5.199 ns padded, so the middle of clk_core's 297 registers (4.851) was
# over the target with their mean at 4.606; routed, the same registers read 4.199 to
# 4.606 ns, the earliest 1 ps under the window's floor.
set target_delay 4.75
proc pad {load_pin group location prefix measure} {
  upvar 1 links links target_delay target_delay
  set added 0
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_buf_2} step {0.6 0.1} share {1.0 0.5} {
    while {1} {
      update_arrivals
      set delays [insertion_by_clock $links]
      set values {}
      foreach key [dict keys $delays $group] { lappend values {*}[dict get $delays $key] }
      if {$target_delay - [$measure $values] < $step * $share} break
      set net [[sta::sta_to_db_pin [get_pins $load_pin]] getNet]
      insert_buffer -net [$net getName] -load_pins [list $load_pin] -buffer_cell $cell -location $location \
        -buffer_name "${prefix}_$added" -net_name "${prefix}_${added}_net"
      incr added
      if {$added > 40} { utl::error FLW 965 "the padding on $load_pin does not converge" }
    }
  }
  return $added
}

set trunk [[ord::get_db_block] findInst clock_trunk_1]
lassign [$trunk getLocation] x y
set pads [pad clock_trunk_1/A "* partitions" \
  [list [ord::dbu_to_microns [expr {$x + 4000}]] [ord::dbu_to_microns $y]] clock_root_pad middle]
puts "clock tree: $pads pads at the root"

foreach clock [dict keys $gates] {
  set tap [$block findInst "${clock}_tap"]
  lassign [$tap getLocation] x y
  set pads [pad "${clock}_tap/A" "$clock registers" \
    [list [ord::dbu_to_microns [expr {$x - 12000}]] [ord::dbu_to_microns $y]] "${clock}_tap_pad" mean]
  puts "clock tree: $pads pads ahead of ${clock}_tap"
}
detailed_placement
report_insertion $links "padded"

# port budgets count from the tree's mean arrival, so the mode constraints are sourced
# again once the tree is built
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
# Setup only: hold is repaired below, one corner at a time. With both corners loaded, the
# hold repair here chased 1,265 ns of misses on the divided clocks that neither corner has
# alone, and its delay cells (1% of the area, up to ten in a row) broke setup from clk_bin
# to clk_link at sign-off (run T13: -0.470 ns at the reply queue).
repair_timing_helper -setup
detailed_placement
check_placement
report_insertion $links "after repair"

# Hold at each corner and mode alone. With both corners in one session a divided clock
# takes the slow corner's latency up to its gate at the fast corner too. Each miss that
# the single corners show gets a delay cell at its endpoint.
proc corner_timing {} {
  set base $::env(RESULTS_DIR)/4_1_cts_corner
  write_db $base.odb
  set jobs {}
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set sdc [string map [list .func. .$mode.] $::env(FLOW_SDC)]
      file delete $base.$corner.$mode.rpt $base.$corner.$mode.hold
      lappend jobs "(env CORNER=$corner MODE=$mode CORNER_SDC=$sdc CORNER_DB=$base.odb CORNER_OUT=$base.$corner.$mode \
        openroad -no_init -exit flow/zrtr_top/corner_timing.tcl > $base.$corner.$mode.log 2>&1) &"
    }
  }
  exec sh -c "[join $jobs { }] wait"
  set lines {}
  set misses {}
  foreach corner {slow fast} {
    foreach mode {func shift} {
      if {![file exists $base.$corner.$mode.hold] || ![file exists $base.$corner.$mode.rpt]} {
        utl::error FLW 967 "the $corner $mode timing session failed, see $base.$corner.$mode.log"
      }
      set stream [open $base.$corner.$mode.rpt]
      lappend lines {*}[split [string trim [read $stream]] "\n"]
      close $stream
      set stream [open $base.$corner.$mode.hold]
      foreach line [split [string trim [read $stream]] "\n"] {
        if {$line eq ""} continue
        set slack [lindex $line end]
        set endpoint [string range $line 0 [expr {[string last " " $line] - 1}]]
        if {![dict exists $misses $endpoint] || $slack < [dict get $misses $endpoint]} { dict set misses $endpoint $slack }
      }
      close $stream
    }
  }
  file delete $base.odb
  return [list $lines $misses]
}

lassign [corner_timing] lines misses
set delays 0
dict for {endpoint slack} $misses {
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL"} {
    puts "hold: $endpoint misses by [format %.3f $slack] ns and is a port, left as it is"
    continue
  }
  foreach step [expr {$slack < -0.2 ? {0 1} : {0}}] {
    delay_pin [sta::sta_to_db_pin $pin] sg13g2_dlygate4sd3_1 "hold_delay_$delays"
    incr delays
  }
}
puts "hold: [dict size $misses] endpoints under the margin at a single corner, $delays delay cells"
if {$delays} {
  detailed_placement
  check_placement
  lassign [corner_timing] lines misses
}
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
set stream [open $report w]
foreach line $lines {
  puts $line
  puts $stream $line
}
dict for {endpoint slack} $misses { puts $stream "hold under the margin: $endpoint $slack" }
close $stream

# skew at the flip-flops that talk across a ratio, on each clock pair's worst path to
# every endpoint; a partition counts by its pin plus its own latency
proc clock_pin_arrival {pin clock} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { return {} }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[arrival [link_pin $inst $clock]] + [lindex [dict get $::link_latency $clock] 1]}]
  }
  if {[$inst findITerm CLK] eq "NULL"} { return {} }
  return [arrival [sta::find_pin "[$inst getName]/CLK"]]
}
update_arrivals
foreach {from to} {clk_core clk_link clk_link clk_core clk_core clk_bin clk_bin clk_core clk_link clk_bin clk_bin clk_link} {
  set skews {}
  foreach path [find_timing_paths -path_delay max -corner slow -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 1] {
    set launch [clock_pin_arrival [get_property $path startpoint] $from]
    set capture [clock_pin_arrival [get_property $path endpoint] $to]
    if {$launch eq "" || $capture eq ""} continue
    lappend skews [expr {$capture - $launch}]
  }
  if {[llength $skews]} {
    puts [format "clock skew %s to %s: %d paths, capture minus launch %.3f to %.3f ns" $from $to [llength $skews] \
      [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
  }
}

# the pop loop and the other clk_core paths, which no divided clock's latency touches
report_checks -path_delay max -corner slow -path_group clk_core -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
