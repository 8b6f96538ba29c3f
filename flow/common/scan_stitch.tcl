# The level sets ::scan_trees (each tree's name and its clock net, in chain order),
# ::scan_upward (the trees whose serpentine runs south to north) and ::scan_first_stage
# (a pattern for the instance names of the synchronizers' first stages).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set stripe [expr {round(40 * $dbu)}]
set trees [dict keys $::scan_trees]

# scan flip-flops by the clock net that drives them; before the tree each clock is one net
foreach tree $trees { set members($tree) {} }
set tree_of_net {}
dict for {tree net_name} $::scan_trees { dict set tree_of_net $net_name $tree }
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {![dict exists $tree_of_net $net_name]} {
    utl::error FLW 941 "[$inst getName] is clocked from $net_name, not straight from a clock tree's root"
  }
  lassign [$inst getLocation] x y
  lappend members([dict get $tree_of_net $net_name]) [list $inst $x $y]
}

# serpentine order in 40 um stripes, so that each tree's segment starts where the
# previous one ended
proc serpentine {flops stripe upward} {
  set rows {}
  foreach flop $flops { dict lappend rows [expr {[lindex $flop 2] / $stripe}] $flop }
  set order {}
  set index 0
  foreach row [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    lappend order {*}[lsort -integer [expr {$index % 2 ? "-decreasing" : "-increasing"}] -index 1 [dict get $rows $row]]
    incr index
  }
  return $order
}

set sequence {}
foreach tree $trees {
  foreach flop [serpentine $members($tree) $stripe [expr {$tree in $::scan_upward}]] {
    lappend sequence [list {*}$flop $tree]
  }
}

# equal lengths in that order
set total [llength $sequence]
set start 0
for {set k 0} {$k < $chains} {incr k} {
  set end [expr {($k + 1) * $total / $chains}]
  set chain($k) [lrange $sequence $start [expr {$end - 1}]]
  set start $end
}

# A chain must not end on the first stage of a reset synchronizer, whose output the
# crossing check allows to feed only the next stage. The latest flip-flop of the chain
# that is no first stage moves to the end.
for {set k 0} {$k < $chains} {incr k} {
  for {set i [expr {[llength $chain($k)] - 1}]} {$i >= 0} {incr i -1} {
    if {![regexp $::scan_first_stage [[lindex $chain($k) $i 0] getName]]} break
  }
  if {$i < 0} {
    utl::error FLW 947 "scan chain $k holds only synchronizer first stages"
  }
  set chain($k) [concat [lreplace $chain($k) $i $i] [list [lindex $chain($k) $i]]]
}

set buffer [$db findMaster sg13g2_buf_2]
set latch [$db findMaster sg13g2_dllrq_1]
set tie [$db findMaster sg13g2_tiehi]

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# shift enable behind a buffer of its own, after the port's buffer where the port has one
set enable_port [$block findBTerm scan_enable]
set enable_source [$enable_port getNet]
set port_loads [$enable_source getITerms]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set enable_source [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
set enable_net [odb::dbNet_create $block scan_enable_buffered]
set enable_buffer [new_cell [$db findMaster sg13g2_buf_8] scan_enable_buf {*}[pin_location $enable_port]]
[$enable_buffer findITerm A] connect $enable_source
[$enable_buffer findITerm X] connect $enable_net
set enable_loads {}

for {set k 0} {$k < $chains} {incr k} {
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]

  # chain input behind a port buffer
  set in_buffer [new_cell $buffer "scan_in_buf_$k" {*}[pin_location $in_port]]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_chain_${k}_in"]
  [$in_buffer findITerm X] connect $previous

  set tree [lindex $chain($k) 0 3]
  set lockups 0
  set length 0
  lassign [pin_location $in_port] px py
  foreach flop $chain($k) {
    lassign $flop inst x y next_tree

    # lockup latch, open while the launching tree's clock is low, wherever the chain
    # passes to another tree
    if {$next_tree ne $tree} {
      set name "scan_lockup_${k}_$lockups"
      set lockup [new_cell $latch $name $px $py]
      set high [new_cell $tie "${name}_tie" $px $py]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [$high findITerm L_HI] connect $tie_net
      [$lockup findITerm RESET_B] connect $tie_net
      [$lockup findITerm GATE_N] connect [$block findNet [dict get $::scan_trees $tree]]
      [$lockup findITerm D] connect $previous
      set previous [odb::dbNet_create $block "${name}_q"]
      [$lockup findITerm Q] connect $previous
      set tree $next_tree
      incr lockups
    }

    [$inst findITerm SCD] connect $previous
    lappend enable_loads [list [$inst findITerm SCE] $x $y]
    set previous [output_net $inst Q]
    set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    lassign [list $x $y] px py
  }

  # chain output: the RTL's tie cell gives way to a port buffer
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
  }
  set out_buffer [new_cell $buffer "scan_out_buf_$k" {*}[pin_location $out_port]]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  lassign [pin_location $out_port] x y
  set length [expr {$length + abs($x - $px) + abs($y - $py)}]

  set counts {}
  foreach flop $chain($k) { dict incr counts [lindex $flop 3] }
  puts [format "scan chain %d: %d flip-flops (%s), %d lockup latches, %.0f um, ends on %s" $k [llength $chain($k)] \
    [join [lmap {name count} $counts { list $name $count }] ", "] $lockups [expr {double($length) / $dbu}] \
    [[lindex $chain($k) end 0] getName]]
}

# the enable's fanout tree, eight loads a buffer in chain order; case analysis holds
# the enable constant in both modes, so repair_design leaves its net alone
set level 0
while {[llength $enable_loads] > 8} {
  set drivers {}
  for {set i 0} {$i < [llength $enable_loads]} {incr i 8} {
    set group [lrange $enable_loads $i [expr {$i + 7}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
    set name "scan_enable_tree_${level}_[expr {$i / 8}]"
    set cell [new_cell [$db findMaster [expr {$level ? "sg13g2_buf_8" : "sg13g2_buf_4"}]] $name $x $y]
    set net [odb::dbNet_create $block "${name}_net"]
    [$cell findITerm X] connect $net
    foreach load $group { [lindex $load 0] connect $net }
    lappend drivers [list [$cell findITerm A] $x $y]
  }
  set enable_loads $drivers
  incr level
}
foreach load $enable_loads { [lindex $load 0] connect $enable_net }
puts "scan enable: $level levels of buffers"

global_connect
