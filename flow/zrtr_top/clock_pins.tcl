# Each partition's three clock pins (clk_core, clk_link, clk_bin) within a spread of each
# other at the slow corner, by buffers that stand ahead of a pin for that alone: the tree
# stage's (flow/zrtr_top/post_cts.tcl, on the placement estimate, names clock_balance_*)
# and those of each setup session of the top's ECO (flow/common/eco.tcl with
# ECO_LINK_PINS=1, on the extracted wires, names eco_clock_balance_*). The partition was
# closed with its pins arriving together (its inter-clock uncertainty allows 0.1 ns), and
# the route moves them apart again: the clk_link and clk_bin trunks to the partitions take
# more wire delay routed than estimated.
#
# A buffer adds a step of about 0.1 ns, more than the spread, and the route after each
# session moves the pins again. So each call starts from the pins' present arrivals and the
# balance buffers already ahead of them, and chooses for every pin how many of its buffers to
# take back (any) and how many to add (up to three), predicting a pin's arrival without its
# nearest buffers as the arrival at the input of the farthest one taken back, and with new
# ones as a step each. Each partition's three pins must meet the spread, and all twelve lie
# within a reach of the latest (the clock report judges the skew within each clock across the
# partitions); of the latest pins that allow a choice for every partition, the earliest is
# taken, or one within 0.02 ns of it that needs fewer changes, and at each partition the
# choice with the fewest changes. The choice is applied, the pins are timed again and the
# choice made again, until nothing is to change, at most four times. Keeping the pins
# together thus takes the latest pin no later than the steps need, and buffers that an
# earlier session added come back out when a later route makes them needless.
#
# balance_link_pins LINKS SPREAD REACH STEP PREFIX REFRESH: LINKS the partition instances
# (odb), SPREAD the largest difference between a partition's pins in ns, REACH that between
# all partitions' pins, STEP the predicted delay of one new sg13g2_buf_2 in ns, PREFIX the
# new buffers' name prefix, REFRESH a command that brings the arrivals up to date (the
# placement estimate at the tree stage). Returns the number of buffers added and taken back.
#
# The ECO then calls align_register_taps (below) for the top's own registers.

proc clock_pin_arrival_ns {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 971 "no pin $name to time" }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e9}]
}

# a net's pins other than antenna diodes
proc clock_pin_loads {net} {
  lmap it [$net getITerms] { if {[string match *antenna* [[[$it getInst] getMaster] getName]]} continue else { set it } }
}

# the cells named like PATTERN directly ahead of a pin, the nearest first, each driving the
# next one or the pin alone
proc clock_chain {iterm pattern} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [clock_pin_loads $net]] == 2 && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach it [clock_pin_loads $net] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
    if {$driver eq "" || ![string match $pattern [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# the balance buffers ahead of a partition's clock pin (clock_balance_*, eco_clock_balance_*)
proc clock_pin_chain {iterm} { clock_chain $iterm *clock_balance_* }

# the nearest COUNT cells of CHAIN (the balance buffers or pads ahead of ITERM) taken out:
# the pin, and any antenna diode on the nets between, join the net that fed the farthest of
# them; that net's wire is destroyed, so that the ECO's route routes it again
proc clock_chain_unbuffer {iterm chain count} {
  set far [lindex $chain [expr {$count - 1}]]
  set feed [[$far findITerm A] getNet]
  set nets {}
  foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
    lappend nets [[$buffer findITerm X] getNet]
    puts "clock pins: [$buffer getName] taken back from [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    odb::dbInst_destroy $buffer
  }
  $iterm disconnect
  $iterm connect $feed
  foreach net $nets {
    foreach it [$net getITerms] {
      $it disconnect
      $it connect $feed
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
  }
  if {[$feed getWire] ne "NULL"} { odb::dbWire_destroy [$feed getWire] }
}

proc clock_pin_buffer {iterm name} {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set load "[$inst getName]/[[$iterm getMTerm] getName]"
  insert_buffer -net [[$iterm getNet] getName] -load_pins [list $load] -buffer_cell sg13g2_buf_2 \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMax] + 4000}]]] \
    -buffer_name $name -net_name "${name}_net"
  # insert_buffer may append a number to the names it is given: the new net is the pin's
  set net [$iterm getNet]
  set driver ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
  if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_buf_2"} {
    utl::error FLW 954 "no new buffer ahead of $load after insert_buffer"
  }
  $net setSigType CLOCK
  puts "clock pins: [$driver getName] ahead of $load"
}

# every choice of buffers to take back (-count) or add at each pin, with its predicted
# arrivals; "options" is a list per pin of {change arrival} pairs
proc clock_pin_choices {options} {
  set choices {{{} {}}}
  foreach pin_options $options {
    set next {}
    foreach choice $choices {
      lassign $choice changes arrivals
      foreach option $pin_options {
        lassign $option change arrival
        lappend next [list [concat $changes $change] [concat $arrivals $arrival]]
      }
    }
    set choices $next
  }
  return $choices
}

# the options of a pin: {0 now}, {-k arrival at the input of its k-th balance buffer}, and
# {k now+k*step} for k new buffers
proc clock_pin_options {iterm name step} {
  set now [clock_pin_arrival_ns $name]
  set options [list [list 0 $now]]
  set count 0
  foreach buffer [clock_pin_chain $iterm] {
    lappend options [list -[incr count] [clock_pin_arrival_ns "[$buffer getName]/A"]]
  }
  foreach count {1 2 3} { lappend options [list $count [expr {$now + $count * $step}]] }
  return $options
}

# For each partition, the cheapest choice (fewest buffers added or taken back) whose pins all
# arrive within [top - reach, top] and within spread of each other; with the choices found
# for every partition at the earliest such top that allows one, or within 0.02 ns of it at
# fewer changes. Returns {} when no top allows a choice for every partition.
proc clock_pin_plan {options_by_link spread reach} {
  set tops [lsort -real -unique [concat {*}[lmap pins $options_by_link { concat {*}[lmap pin $pins { lmap option $pin { lindex $option 1 } }] }]]]
  set found {}
  foreach top $tops {
    if {[llength $found] && $top > [lindex $found 0 0] + 0.02} break
    set plan {}
    set total 0
    foreach pins $options_by_link {
      set best {}
      foreach choice [clock_pin_choices $pins] {
        lassign $choice changes arrivals
        set latest [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        if {$latest > $top + 1e-6 || $earliest < $top - $reach - 1e-6 || $latest - $earliest > $spread + 1e-6} continue
        set moves [tcl::mathop::+ {*}[lmap change $changes { expr {abs($change)} }]]
        if {![llength $best] || $moves < [lindex $best 1] || ($moves == [lindex $best 1] && $latest < [lindex $best 2])} {
          set best [list $changes $moves $latest]
        }
      }
      if {![llength $best]} { set plan {}; break }
      lappend plan [lindex $best 0]
      incr total [lindex $best 1]
    }
    if {[llength $plan]} { lappend found [list $top $total $plan] }
  }
  if {![llength $found]} { return {} }
  return [lindex [lsort -integer -index 1 $found] 0 2]
}

# LINKS' clock pins balanced: each partition's three within SPREAD of each other, and all
# twelve within REACH of the latest where the steps allow (REACH widens by 0.05, 0.1 and
# 0.2 ns, then to any width, until they do), so that the partitions' sinks stay together too
proc balance_link_pins {links spread reach step prefix refresh} {
  set clocks {clk_core clk_link clk_bin}
  set changed 0
  set seen {}
  for {set pass 0} {1} {incr pass} {
    {*}$refresh
    set options_by_link {}
    set state {}
    set widths {}
    foreach inst $links {
      set name [$inst getName]
      set pins {}
      foreach clock $clocks {
        set iterm [$inst findITerm $clock]
        lappend pins [clock_pin_options $iterm "$name/$clock" $step]
        lappend state [llength [clock_pin_chain $iterm]]
      }
      lappend options_by_link $pins
      set now [lmap pin $pins { lindex $pin 0 1 }]
      set width [expr {[tcl::mathfunc::max {*}$now] - [tcl::mathfunc::min {*}$now]}]
      dict set widths $name $width
      puts [format "clock pins of %s: %s, spread %.3f ns, balance buffers %s" $name \
        [join [lmap clock $clocks arrival $now { format "%s %.3f" $clock $arrival }] ", "] $width \
        [join [lrange $state end-2 end] /]]
    }
    if {$state in $seen || $pass == 4} break
    lappend seen $state
    set plan {}
    foreach width [list $reach [expr {$reach + 0.05}] [expr {$reach + 0.1}] [expr {$reach + 0.2}] 1e9] {
      set plan [clock_pin_plan $options_by_link $spread $width]
      if {[llength $plan]} break
    }
    if {![llength $plan]} {
      utl::warn FLW 973 "no choice of balance buffers brings every partition's clock pins within $spread ns"
      break
    }
    if {[lsearch -not -exact [concat {*}$plan] 0] < 0} break
    foreach inst $links changes $plan {
      set name [$inst getName]
      foreach clock $clocks change $changes {
        set iterm [$inst findITerm $clock]
        if {$change < 0} { clock_chain_unbuffer $iterm [clock_pin_chain $iterm] [expr {-$change}] }
        for {set i 0} {$i < $change} {incr i} {
          clock_pin_buffer $iterm "${prefix}_${name}_${clock}_[incr ::clock_pin_serial]"
        }
        incr changed [expr {abs($change)}]
      }
    }
  }
  dict for {name width} $widths {
    if {$width > $spread + 0.001} {
      utl::warn FLW 972 [format "the clock pins of %s are left %.3f ns apart, over %.3f" $name $width $spread]
    }
  }
  return $changed
}
set ::clock_pin_serial 0

# The partitions' own insertion delay per clock, {earliest latest} in ns from the pin, from
# their slow view's clock tree latencies
proc link_view_latency {} {
  set latency {}
  foreach lib_file $::env(ADDITIONAL_SLOW_LIBS) {
    if {![string match *zrtr_link_slow.lib $lib_file]} continue
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    foreach clock {clk_core clk_link clk_bin} {
      set range {}
      foreach kind {min max} {
        if {![regexp "pin\\(\"$clock\"\\).*?${kind}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
          utl::error FLW 974 "no $kind clock tree latency for $clock in $lib_file"
        }
        lappend range $value
      }
      dict set latency $clock $range
    }
  }
  if {[dict size $latency] != 3} { utl::error FLW 975 "no slow view of zrtr_link among the slow libraries" }
  return $latency
}

# the tap pads ahead of a clock's register tap (the tree stage's ${clock}_tap_pad_*, the ECO's
# eco_${clock}_tap_pad_*)
proc clock_tap_chain {iterm} { clock_chain $iterm *_tap_pad_* }

# Nominal arrivals (the late one less its 5% derate) of the top's own registers per clock,
# and of each partition's earliest and latest sink (its pin plus the view's latencies).
set ::clock_late_derate 1.05
proc clock_sinks_nominal {links latency} {
  set sinks {}
  foreach register [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $register] getInst]
    if {$inst in $links || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set clocks [lmap clock [get_property $register clocks] { get_name $clock }]
    set clock [expr {"clk_bin" in $clocks ? "clk_bin" : ("clk_link" in $clocks ? "clk_link" : "clk_core")}]
    dict lappend sinks "$clock top" [expr {[clock_pin_arrival_ns [get_full_name $register]] / $::clock_late_derate}]
  }
  foreach inst $links {
    dict for {clock range} $latency {
      set pin [expr {[clock_pin_arrival_ns "[$inst getName]/$clock"] / $::clock_late_derate}]
      foreach value $range { dict lappend sinks "$clock partitions" [expr {$pin + $value}] }
    }
  }
  return $sinks
}

# Each clock's own registers at the top hang on its tap (flow/zrtr_top/cts_trunk.tcl), which
# the tree stage pads by the placement estimate to a target; the routed tree then leaves them
# apart from the partitions' sinks. On the extracted wires each tap takes back pads or adds
# up to three sg13g2_buf_2. A choice must not make the clock's latest sink later, since that
# would widen both the skew and the insertion window; of the others, those whose registers
# and the partitions' sinks of that clock together span within 0.03 ns of the least nominal
# time, and of those the one with the fewest changes, then the earliest. A pad's removal is
# judged by the arrival at its input and a new buffer as STEP. Up to three changes in turn,
# each timed again.
proc align_register_taps {links step prefix refresh} {
  set latency [link_view_latency]
  set changed 0
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 4} {incr pass} {
    {*}$refresh
    set sinks [clock_sinks_nominal $links $latency]
    set plan {}
    foreach clock {clk_core clk_link clk_bin} {
      set top [dict get $sinks "$clock top"]
      set part [dict get $sinks "$clock partitions"]
      set iterm [[$block findInst "${clock}_tap"] findITerm A]
      set now [clock_pin_arrival_ns "${clock}_tap/A"]
      set options [list [list 0 0.0]]
      set pads 0
      foreach pad [clock_tap_chain $iterm] {
        lappend options [list -[incr pads] [expr {([clock_pin_arrival_ns "[$pad getName]/A"] - $now) / $::clock_late_derate}]]
      }
      foreach count {1 2 3} { lappend options [list $count [expr {$count * $step / $::clock_late_derate}]] }
      set best {}
      set ceiling [expr {max([tcl::mathfunc::max {*}$part], [tcl::mathfunc::max {*}$top]) + 0.005}]
      foreach option $options {
        lassign $option change shift
        set low [expr {min([tcl::mathfunc::min {*}$part], [tcl::mathfunc::min {*}$top] + $shift)}]
        set high [expr {max([tcl::mathfunc::max {*}$part], [tcl::mathfunc::max {*}$top] + $shift)}]
        if {$high > $ceiling} continue
        lappend best [list $change [expr {$high - $low}] [expr {abs($change)}]]
      }
      set least [tcl::mathfunc::min {*}[lmap item $best { lindex $item 1 }]]
      set near [lmap item $best { if {[lindex $item 1] <= $least + 0.03} { set item } else continue }]
      set choice [lindex [lsort -integer -index 2 [lsort -integer -index 0 $near]] 0 0]
      puts [format "clock taps: %s registers %.3f to %.3f ns nominal, partitions' sinks %.3f to %.3f, %d pads; change %d" \
        $clock [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [tcl::mathfunc::min {*}$part] \
        [tcl::mathfunc::max {*}$part] $pads $choice]
      lappend plan $clock $choice
    }
    if {$pass == 3 || [lsearch -not -exact [dict values $plan] 0] < 0} break
    dict for {clock change} $plan {
      set iterm [[$block findInst "${clock}_tap"] findITerm A]
      if {$change < 0} { clock_chain_unbuffer $iterm [clock_tap_chain $iterm] [expr {-$change}] }
      for {set i 0} {$i < $change} {incr i} {
        clock_pin_buffer $iterm "${prefix}_${clock}_tap_pad_[incr ::clock_pin_serial]"
      }
      incr changed [expr {abs($change)}]
    }
  }
  return $changed
}
