# reset distribution
# dp_rst_n clears the merges, formatters and partitions, and cfg_rst_n the settings and
# the status counters, each within one clk_core period of its release (recovery). Left
# to repair_design, dp_rst_n reached the merge registers through chains of size-1
# buffers with up to 1.5 ns of slew, 0.158 ns short at the slow corner (run T10). Each
# tree here is built by location: the sinks are split in halves along the longer side
# until each group has at most 8 sinks within 250 um (Liberty's fanout limit: groups
# of 12 left 26 buffers at 9 in run T13), a buf_4 at each group's centre
# drives it, and the group buffers are joined the same way by buf_8 and then buf_16
# levels, at most 8 to a buffer, up to a single buffer at the reset gate. With the
# buf_16 level on the gate, run T11x's global route put 2.77 ns of slew on their inputs.
# Repair leaves the trees alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reset_tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
    lappend found [$inst getName]
    lappend found {*}[reset_tree_buffers [[$inst findITerm X] getNet]]
  }
  return $found
}

proc reset_tree_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of {iterm x y}, halved along the longer side of their extent
proc reset_tree_split {items limit span} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && $width + $height <= $span} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [reset_tree_split [lrange $sorted $half end] $limit $span]]
}

foreach reset {dp_rst_n cfg_rst_n} {
  set root [$block findNet $reset]
  if {$root eq "NULL"} {
    utl::error FLW 981 "reset tree: net $reset not found"
  }

  # repair's buffers out, their loads back on the root
  set buffers [reset_tree_buffers $root]
  set loads {}
  foreach name $buffers {
    set buffer [$block findInst $name]
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[$iterm getInst] eq $buffer || [lsearch -exact $buffers [[$iterm getInst] getName]] >= 0} continue
      lappend loads $iterm
    }
  }
  foreach name $buffers {
    set buffer [$block findInst $name]
    set out [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  foreach iterm $loads {
    $iterm connect $root
  }
  estimate_parasitics -placement

  set items {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend items [list $iterm {*}[reset_tree_point $iterm]]
  }
  set sinks [llength $items]
  set count 0
  set level 0
  foreach {cell limit span} [list sg13g2_buf_4 8 [expr {250 * $dbu}] sg13g2_buf_8 8 [expr {800 * $dbu}] \
      sg13g2_buf_16 8 [expr {2000 * $dbu}] sg13g2_buf_16 8 [expr {8000 * $dbu}]] {
    incr level
    if {[llength $items] <= 1} break
    set next {}
    foreach group [reset_tree_split $items $limit $span] {
      set pins [lmap item $group { sta::find_pin "[[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]" }]
      set sum_x [::tcl::mathop::+ 0 {*}[lmap item $group { lindex $item 1 }]]
      set sum_y [::tcl::mathop::+ 0 {*}[lmap item $group { lindex $item 2 }]]
      set x [expr {round($sum_x / double([llength $group]))}]
      set y [expr {round($sum_y / double([llength $group]))}]
      insert_buffer -load_pins $pins -buffer_cell $cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${reset}_tree_${level}_$count -net_name ${reset}_tree_${level}_${count}_net
      incr count
      # insert_buffer appends a number to the names it is given: the buffer is found from a load
      set net [[lindex $group 0 0] getNet]
      $net setDoNotTouch 1
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      lappend next [list [$driver findITerm A] $x $y]
    }
    puts "reset tree $reset: level $level, [llength $next] $cell buffers"
    set items $next
  }
  $root setDoNotTouch 1
  puts "reset tree $reset: $sinks sinks, $count buffers, [llength $buffers] repair buffers removed"
}
