# bin counter distribution
# The bits of now feed the window checks of the four front ends on clk_link, with a full
# link period, and the age keys of the four stream merges on clk_core, with one core
# period. Left to repair_design, each bit reached the merges through three size-1 fanout
# buffers in series (0.406 ns short at the slow corner, run L14). Each bit gets one
# buffer at the centre of its merge-side loads, held from later repair, and one beside
# the register for the long run down to the front-end band, which repair may buffer
# (bits 8 and 9 reach the front ends only through the scan chain, if at all).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set merge_floor [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getBBox] yMax
}]]

proc bin_fanout_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
    lappend found [$inst getName]
    lappend found {*}[bin_fanout_buffers [[$inst findITerm X] getNet]]
  }
  return $found
}

set bits [lsort -dictionary [lmap inst [$block getInsts] {
  if {![regexp {^now\\\[\d\\\]} [$inst getName]]} continue
  set inst
}]]
if {[llength $bits] != 10} {
  utl::error FLW 971 "bin counter: expected 10 registers named now\[*\], found [llength $bits]"
}

foreach register $bits {
  set bit [regsub {^now\\\[(\d)\\\].*} [$register getName] {\1}]
  set net [[$register findITerm Q] getNet]
  set buffers [bin_fanout_buffers $net]
  # the loads of the buffer tree go back onto the register's net, and the tree goes
  set loads {}
  foreach name $buffers {
    set buffer [$block findInst $name]
    set out [[$buffer findITerm X] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      if {[lsearch -exact $buffers [[$iterm getInst] getName]] >= 0} continue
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
    $iterm connect $net
  }
  estimate_parasitics -placement

  set merge_pins {}
  set front_pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$name eq "NULL"} {
      utl::error FLW 974 "bin counter bit $bit: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lassign [$inst getLocation] x y
    if {$y > $merge_floor} {
      lappend merge_pins $name
      incr sum_x $x
      incr sum_y $y
    } else {
      lappend front_pins $name
    }
  }
  if {![llength $merge_pins]} {
    utl::error FLW 972 "bin counter bit $bit: no merge-side loads"
  }

  set count [llength $merge_pins]
  set centre [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
  insert_buffer -load_pins $merge_pins -buffer_cell sg13g2_buf_8 -location $centre \
    -buffer_name now_merge_$bit -net_name now_merge_${bit}_net
  if {[llength $front_pins]} {
    lassign [$register getLocation] x y
    insert_buffer -load_pins $front_pins -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name now_front_$bit -net_name now_front_${bit}_net
  }
  [[$register findITerm Q] getNet] setDoNotTouch 1
  # insert_buffer appends a number to the names it is given, so the net is found from a load
  [[sta::sta_to_db_pin [lindex $merge_pins 0]] getNet] setDoNotTouch 1
  puts [format "bin counter bit %s: %d merge-side loads on now_merge_%s at (%.1f, %.1f), %d front-end loads, %d repair buffers removed" \
    $bit $count $bit {*}$centre [llength $front_pins] [llength $buffers]]
}

source flow/common/repair_setup.tcl
