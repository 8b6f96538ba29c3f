# SRAM clock pins onto the register tree. B_CLK joins the net one level above the
# leaves that clock the read-data register, or a leaf, so that it leads those flip-flops
# by less than a buffer, within the 0.3 ns that the specification allows. A_CLK joins
# the write port's launching registers two levels up: its larger lead covers most of
# the write port's 0.4 ns hold time, which hold buffers in the front-end band would
# otherwise have to make up
set_propagated_clock [all_clocks]
set lead_windows {B_CLK {0.0 0.18} A_CLK {0.3 0.6}}
set fanout_limit 8

proc sram_targets {sram patterns direction} {
  set from {}
  foreach pattern $patterns {
    lappend from {*}[get_pins -of_objects $sram -filter "lib_pin_name =~ $pattern"]
  }
  if {$direction eq "output"} {
    set ends [get_fanout -from $from -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $from -startpoints_only -flat]
  }
  set found {}
  foreach pin $ends {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { dict set found $inst 1 }
  }
  return [dict keys $found]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# the clock pin that a tree net descends from
proc clock_root {net} {
  while {[set driver [net_driver $net]] ne "NULL"} {
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# the nets that drive the drivers of these nets, with their counts added up
proc level_above {nets} {
  set above {}
  dict for {net count} $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set parent [[$driver findITerm A] getNet]
    if {$parent ne "NULL"} { dict incr above $parent $count }
  }
  return $above
}

proc pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# against the latest of the flip-flops
proc lead {iterm targets} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latest [tcl::mathfunc::max {*}[lmap inst $targets { pin_arrival [$inst findITerm CLK] }]]
  return [expr {$latest - [pin_arrival $iterm]}]
}

proc mean_latency {flops} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sum 0.0
  foreach inst $flops { set sum [expr {$sum + [pin_arrival [$inst findITerm CLK]]}] }
  return [expr {$sum / [llength $flops]}]
}

set block [ord::get_db_block]

# the tap that a tree net descends from
proc tap_of {net} {
  while {[set driver [net_driver $net]] ne "NULL"} {
    if {[regexp {^clk_(core|link|bin)_tap_[a-z]+$} [$driver getName]]} { return [$driver getName] }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The taps of a clock are reached through different numbers of trunk buffers, and the
# trees below them differ in depth, so buffers ahead of the earlier taps bring each
# band's mean latency up to the latest band's.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend band_members([tap_of [[$inst findITerm CLK] getNet]]) $inst
  }
}
foreach clock {clk_core clk_link clk_bin} {
  set taps [lsort [lmap tap [array names band_members] { if {[string match ${clock}_tap_* $tap]} { set tap } else continue }]]
  if {![llength $taps]} {
    set chain {}
    set net [[[lindex [lindex [array get band_members] 1] 0] findITerm CLK] getNet]
    while {[set driver [net_driver $net]] ne "NULL"} {
      lappend chain "[$driver getName] ([[$driver getMaster] getName])"
      set net [[$driver findITerm A] getNet]
    }
    utl::error FLW 962 "$clock: no flip-flop reaches a tap; one climbs [join $chain { <- }]"
  }
  set means {}
  foreach tap $taps { dict set means $tap [mean_latency $band_members($tap)] }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  foreach tap $taps {
    set inst [$block findInst $tap]
    set location [lmap value [$inst getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
    set mean [dict get $means $tap]
    set count 0
    # one buffer gives the step, and the rest follow at once
    set wanted 1
    while {$latest - $mean > 0.03 && $wanted > 0 && $count < 24} {
      set before $mean
      for {set i 0} {$i < $wanted} {incr i} {
        insert_buffer -load_pins [list "$tap/A"] -buffer_cell sg13g2_buf_2 -location $location \
          -buffer_name "${tap}_delay_$count" -net_name "${tap}_delay_${count}_net"
        incr count
      }
      set mean [mean_latency $band_members($tap)]
      set step [expr {($mean - $before) / $wanted}]
      set wanted [expr {$step > 0.005 ? int(round(($latest - $mean) / $step)) : 0}]
    }
    puts [format "clock tree: %d buffers ahead of %s, mean latency %.3f ns against %.3f" $count $tap $mean $latest]
  }
}

# the tree builder balances each clock on its own, and the clk_bin tree, with 30
# flip-flops, came out 0.9 ns shorter than clk_core's; buffers at the clk_link and
# clk_bin pins bring their mean latency up to clk_core's, since the partition's paths
# between the clocks assume equal pins
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend members([clock_root [[$inst findITerm CLK] getNet]]) $inst
  }
}
set target [mean_latency $members(clk_core)]
foreach clock {clk_link clk_bin} {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 10}]]
  set mean [mean_latency $members($clock)]
  set step 0.0
  set count 0
  while {$target - $mean > $step / 2 && $count < 30} {
    set before $mean
    insert_buffer -net $clock -buffer_cell sg13g2_buf_2 -location $location \
      -buffer_name "${clock}_delay_$count" -net_name "${clock}_delay_$count"
    incr count
    set mean [mean_latency $members($clock)]
    set step [expr {$mean - $before}]
  }
  puts [format "clock tree: %d buffers at the %s pin, mean latency %.3f ns against %.3f for clk_core" $count $clock $mean $target]
}

foreach entry $::sram_clock_pins {
  lassign $entry name pin root
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set sram [sta::find_instance $name]
  if {$pin eq "B_CLK"} {
    set targets [sram_targets $sram {B_DOUT*} output]
  } else {
    set targets [sram_targets $sram {A_DIN* A_ADDR* A_MEN A_WEN} input]
  }
  set targets [lmap target $targets {
    if {[clock_root [[$target findITerm CLK] getNet]] ne $root} continue
    set target
  }]
  if {![llength $targets]} {
    utl::error FLW 952 "$name/$pin: no flip-flops found to balance against"
  }

  # the leaves that clock the targets and the nets above them, most targets first
  set leaves {}
  foreach target $targets { dict incr leaves [[$target findITerm CLK] getNet] }
  set parents [level_above $leaves]
  set levels [expr {$pin eq "B_CLK" ? [list $parents $leaves] : [list [level_above $parents] $parents]}]
  set lead_window [dict get $lead_windows $pin]
  set candidates {}
  foreach level $levels {
    foreach {net count} [lsort -stride 2 -index 1 -integer -decreasing $level] {
      if {[llength [$net getITerms]] - 1 < $fanout_limit} { lappend candidates $net }
    }
  }
  if {![llength $candidates]} {
    utl::error FLW 953 "$name/$pin: every net that clocks its flip-flops already has $fanout_limit sinks"
  }

  set tried {}
  set chosen ""
  foreach net $candidates {
    $iterm connect $net
    set value [lead $iterm $targets]
    lappend tried [list $net $value]
    if {$value >= [lindex $lead_window 0] && $value <= [lindex $lead_window 1]} {
      set chosen $net
      break
    }
    $iterm disconnect
  }
  if {$chosen eq ""} {
    # none inside the window: the one nearest its middle
    set middle [expr {([lindex $lead_window 0] + [lindex $lead_window 1]) / 2}]
    set best [lindex [lsort -real -index 1 [lmap try $tried { list [lindex $try 0] [expr {abs([lindex $try 1] - $middle)}] }]] 0]
    set chosen [lindex $best 0]
    $iterm connect $chosen
    set value [lead $iterm $targets]
    utl::warn FLW 954 [format "%s/%s: no net gives a lead within %s ns, took %s at %.3f ns" $name $pin $lead_window [$chosen getName] $value]
  }
  puts [format "clock tree: %s/%s on %s (from %s), %d flip-flops, lead %.3f ns at the slow corner" \
    $name $pin [$chosen getName] $root [llength $targets] $value]
}

source flow/common/post_cts.tcl
