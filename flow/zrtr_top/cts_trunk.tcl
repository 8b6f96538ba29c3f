# The clock trunk is built here by hand, and the tree builder only adds the trees below
# the three tap nets that CTS_ARGS names. Left to itself it reached the partitions' pins
# over the same trunk as the top's registers, 1.7 ns too late for their own latency.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set links [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst getName } else continue
}]] { $block findInst $name }]
set band_bottom [tcl::mathfunc::max {*}[lmap inst $links { [$inst getBBox] yMax }]]
set gates {clk_core u_gate_core.u_cell clk_link u_gate_link.u_cell clk_bin u_gate_bin.u_cell}
set buffer [$db findMaster sg13g2_buf_8]
# the partition's clk_core pin loads 0.1 pF, twenty times its other clock pins, so its
# leaves are stronger
set leaf_cells {clk_core sg13g2_buf_16 clk_link sg13g2_buf_8 clk_bin sg13g2_buf_8}

proc on_grid {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
  return [list $x $y]
}

# a placed cell from the given net to a new net named after it
proc clock_cell {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  lassign [on_grid $x $y] x y
  # the row's own orientation, for the cells that stay fixed
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} { $inst setOrient [$row getOrient]; break }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# trunk from the root mux to the clock centre, a repeater at most 300 um apart
set mux [$block findInst u_clock_mux.u_cell]
set root_net [[$mux findITerm X] getNet]
set gate_pins [lmap {clock name} $gates { [$block findInst $name] findITerm CLK }]
lassign [iterm_centre [$mux findITerm X]] from_x from_y
lassign [iterm_centre [lindex $gate_pins 0]] to_x to_y
set span [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set repeaters [expr {int(ceil($span / (300.0 * $dbu)))}]
foreach iterm $gate_pins { $iterm disconnect }
set net $root_net
for {set i 1} {$i <= $repeaters} {incr i} {
  set x [expr {$from_x + ($to_x - $from_x) * ($i - 0.5) / $repeaters}]
  set y [expr {$from_y + ($to_y - $from_y) * ($i - 0.5) / $repeaters}]
  set net [clock_cell $buffer "clock_trunk_$i" $x $y $net]
}
foreach iterm $gate_pins { $iterm connect $net }
puts [format "clock trunk: %d repeaters over %.0f um to the gates" $repeaters [expr {$span / double($dbu)}]]

# For each gate, the partitions' pins on an H-tree of their own: from the gate down to
# the middle of the row of pins, out to the middle of each pair through a repeater, and
# on to a leaf buffer over each pin. Each clock's tree runs in rows of its own, so that
# the three land on each partition in step.
set level 0
dict for {clock gate_name} $gates {
  set gate [$block findInst $gate_name]
  set gate_net [[$gate findITerm GCLK] getNet]
  set pins [lmap inst $links { $inst findITerm $clock }]
  set xs [lmap iterm $pins { lindex [iterm_centre $iterm] 0 }]
  foreach iterm $pins { $iterm disconnect }

  set y_leaf [expr {$band_bottom + $level * $row_height}]
  set y_run [expr {$band_bottom + (3 + $level) * $row_height}]
  set middle [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]
  lassign [iterm_centre [$gate findITerm GCLK]] gate_x gate_y
  set stem [clock_cell $buffer "${clock}_links_stem" $gate_x [expr {$gate_y - (1 + $level) * $row_height}] $gate_net]
  set centre [clock_cell $buffer "${clock}_links_centre" $middle $y_run $stem]
  foreach side {0 1} {
    set pair [lrange $xs [expr {2 * $side}] [expr {2 * $side + 1}]]
    set pair_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set half [clock_cell $buffer "${clock}_links_half_$side" [expr {($middle + $pair_x) / 2}] $y_run $centre]
    set junction [clock_cell $buffer "${clock}_links_pair_$side" $pair_x $y_run $half]
    foreach index [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
      set leaf [clock_cell [$db findMaster [dict get $leaf_cells $clock]] "${clock}_links_leaf_$index" [lindex $xs $index] $y_leaf $junction]
      [lindex $pins $index] connect $leaf
    }
  }

  # The top's own registers hang on a tap of their own, for the tree builder. The tap's
  # buffer is fixed beside its gate, since the builder would move it to the middle of its
  # sinks and leave the gate's weak output on the wire.
  set tap [clock_cell $buffer "${clock}_tap" $gate_x [expr {$gate_y + (1 + $level) * $row_height}] $gate_net]
  [$block findInst "${clock}_tap"] setPlacementStatus FIRM
  foreach iterm [$gate_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] in [list $gate_name "${clock}_links_stem" "${clock}_tap"]} continue
    $iterm disconnect
    $iterm connect $tap
  }
  puts "clock trunk: $clock to the partitions over an H-tree, [expr {[llength [$tap getITerms]] - 1}] sinks on [$tap getName]"
  incr level
}
