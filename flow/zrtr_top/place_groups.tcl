set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set links [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst getName } else continue
}]] { $block findInst $name }]
set band_bottom [tcl::mathfunc::max {*}[lmap inst $links { [$inst getBBox] yMax }]]
set band_top [$core yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::registers {}
foreach cell [all_registers -cells] { dict set ::registers [sta::sta_to_db_inst $cell] [get_full_name $cell] }

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Spread a group over a box in the order of its global placement, each cell at the share
# of the group's area that precedes it along x and along y, so that the group keeps its
# own arrangement at the box's density. The legalizer then removes the overlaps.
proc spread_into {insts x_min y_min x_max y_max} {
  set total [cell_area $insts]
  foreach axis {0 1} low [list $x_min $y_min] high [list $x_max $y_max] {
    set order [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] $axis] }]]
    set before 0.0
    foreach item $order {
      set inst [lindex $item 0]
      set share [expr {$before / $total}]
      dict set target $inst $axis [expr {round($low + $share * ($high - $low))}]
      set before [expr {$before + [cell_area [list $inst]]}]
    }
  }
  foreach inst $insts {
    $inst setLocation [dict get $target $inst 0] [dict get $target $inst 1]
  }
}

# combinational cells that drive the given input pins, back to registers and partitions
proc fanin_cone {iterms} {
  set cone {}
  set pending $iterms
  while {[llength $pending]} {
    set next {}
    foreach iterm $pending {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[[$source getMaster] isBlock] || [dict exists $::registers $source] || [dict exists $cone $source]} continue
        dict set cone $source 1
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} { lappend next $input }
        }
      }
    }
    set pending $next
  }
  return [dict keys $cone]
}

# the part of a group's fan-in cone whose every load lies in the group
proc exclusive_fanin {seeds} {
  set group {}
  foreach inst $seeds { dict set group $inst 1 }
  set inputs {}
  foreach inst $seeds {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { lappend inputs $iterm }
    }
  }
  set cone {}
  foreach inst [fanin_cone $inputs] { dict set cone $inst 1 }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict keys $cone] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set outside [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          set load_inst [$load getInst]
          if {![dict exists $cone $load_inst] && ![dict exists $group $load_inst]} { set outside 1; break }
        }
        if {$outside} {
          dict unset cone $inst
          set changed 1
          break
        }
      }
    }
  }
  return [dict keys $cone]
}

# global merges: each stream's comparators, pop drivers and packing registers at the
# middle of its candidate pins over all four partitions, in a box 28 rows high. With every partition in R0 at one pitch, that point lies
# half the span from partition 0 to partition 3 from each outer partition, whatever the
# pins' place along the partition's edge.
set merge_density 0.6
set merge_height [expr {28 * $row_height}]
set merges {}
for {set stream 0} {$stream < 4} {incr stream} {
  set pins {}
  foreach inst $links {
    foreach bit {24 25 26 27 28 29 30 31} {
      lappend pins [$inst findITerm "cand_packet\[[expr {32 * $stream + $bit}]\]"]
    }
    lappend pins [$inst findITerm "cand_valid\[$stream\]"] [$inst findITerm "cand_pop\[$stream\]"]
  }
  set xs [lmap iterm $pins { set box [$iterm getBBox]; expr {([$box xMin] + [$box xMax]) / 2} }]
  set centre [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set insts [fanin_cone [lmap inst $links { $inst findITerm "cand_pop\[$stream\]" }]]
  foreach cell [get_cells "g_stream\[$stream\].u_merge.reference*"] { lappend insts [sta::sta_to_db_inst $cell] }
  # The formatter's packing registers and the select in front of them join the merge. Left
  # to the global placer, they stood 300 um from it, and the winner reached them through
  # size-1 select gates on long wires (1.9 ns of run T13's worst path).
  set packing {}
  dict for {inst name} $::registers {
    if {[regexp "^g_stream\\\\?\\\[$stream\\\\?\\\]\\.u_formatter\\.(lower|upper)" $name]} { lappend packing $inst }
  }
  set merge_cells {}
  foreach inst $insts { dict set merge_cells $inst 1 }
  foreach inst [concat $packing [exclusive_fanin $packing]] {
    if {![dict exists $merge_cells $inst]} { lappend insts $inst }
  }
  set width [expr {round([cell_area $insts] / $merge_density / $merge_height)}]
  lappend merges [list $stream $centre $width $insts]
}

# Merges whose boxes would overlap stand side by side, each run of them centred on its
# members' mean (weighted by width). Stacked instead, run T13's third merge stood 136 um
# up the band, which both its candidate wires and its pops cross.
set merge_runs {}
foreach merge [lsort -integer -index 1 $merges] {
  lassign $merge stream centre width
  lappend merge_runs [list $centre $width [list $merge]]
  while {[llength $merge_runs] > 1} {
    lassign [lindex $merge_runs end-1] west_centre west_width west_streams
    lassign [lindex $merge_runs end] east_centre east_width east_streams
    if {$west_centre + $west_width / 2.0 <= $east_centre - $east_width / 2.0} break
    set width [expr {$west_width + $east_width}]
    set centre [expr {($west_centre * $west_width + $east_centre * $east_width) / double($width)}]
    set merge_runs [lreplace $merge_runs end-1 end [list $centre $width [concat $west_streams $east_streams]]]
  }
}
set y_min [expr {$band_bottom + 2 * $row_height}]
foreach run $merge_runs {
  lassign $run centre width run_streams
  set x_min [expr {round($centre - $width / 2.0)}]
  foreach merge $run_streams {
    lassign $merge stream ideal width insts
    set x_max [expr {$x_min + $width}]
    spread_into $insts $x_min $y_min $x_max [expr {$y_min + $merge_height}]
    puts [format "merge %d: %d cells at x %.1f um (%.1f um from its pins' centre), %.1f by %.1f um" $stream \
      [llength $insts] [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {(($x_min + $x_max) / 2.0 - $ideal) / $dbu}] \
      [expr {$width / double($dbu)}] [expr {$merge_height / double($dbu)}]]
    dict set merge_centres $stream [list [expr {($x_min + $x_max) / 2}] [expr {$y_min + $merge_height / 2}]]
    set x_min $x_max
  }
}

# Repeaters on the loop's wires between the partitions and the merges, placed along the
# way at most repeater_span apart. The partitions drive their candidate pins weakly, so
# the first repeater of each sits at the pin. A pop starts with a repeater at the merge
# and ends with one at its pin, since its driver is a pick gate of the merge (release
# trial R14: a nor3_2 drove 440 um to the pin's repeater, 1.25 ns of the loop's worst path).
# The flow's repair would leave the whole wire on the pin and buffer only its far end.
set repeater_span [expr {1000 * $dbu}]
# insert_buffer keeps the net's name on the load side, so the chain is built from the driver
proc repeat {net_name from to count first last prefix} {
  for {set i $first} {$i < $last} {incr i} {
    set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $i / double($count)}]
    set y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $i / double($count)}]
    insert_buffer -net $net_name -buffer_cell sg13g2_buf_8 -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name "${prefix}_$i" -net_name "${prefix}_net_$i"
  }
}

set repeaters 0
foreach inst $links {
  for {set stream 0} {$stream < 4} {incr stream} {
    set merge [dict get $merge_centres $stream]
    set iterms [list [$inst findITerm "cand_valid\[$stream\]"]]
    foreach bit {24 25 26 27 28 29 30 31} { lappend iterms [$inst findITerm "cand_packet\[[expr {32 * $stream + $bit}]\]"] }
    lappend iterms [$inst findITerm "cand_pop\[$stream\]"]
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
      set span [expr {abs([lindex $pin 0] - [lindex $merge 0]) + abs([lindex $pin 1] - [lindex $merge 1])}]
      set count [expr {max(1, int(ceil($span / double($repeater_span))))}]
      set name [string map {[ _ ] {}} "[$inst getName]_[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        repeat [[$iterm getNet] getName] $pin $merge $count 0 $count "cand_repeater_$name"
      } else {
        repeat [[$iterm getNet] getName] $merge $pin $count 0 [expr {$count + 1}] "pop_repeater_$name"
        incr repeaters
      }
      incr repeaters $count
    }
  }
}
puts "loop repeaters: $repeaters"

# clock root beside the clk_core pin, and the three gates side by side at the clock centre,
# the middle of the band between partitions 1 and 2
set pin_box [[$block findBTerm clk_core] getBBox]
set mux [$block findInst u_clock_mux.u_cell]
set row_y [expr {[$core yMin] + (([$pin_box yMin] - [$core yMin]) / $row_height) * $row_height}]
# the rows alternate, so a fixed cell takes its row's orientation to meet the rails
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }
  }
  utl::error FLW 943 "no row at y [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}] um"
}
$mux setOrient [row_orient $row_y]
$mux setLocation [$core xMin] $row_y
$mux setPlacementStatus FIRM

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gates [lmap name {u_gate_link.u_cell u_gate_core.u_cell u_gate_bin.u_cell} { $block findInst $name }]
set gate_width [[[lindex $gates 0] getMaster] getWidth]
set x [expr {([[[lindex $links 1] getBBox] xMax] + [[[lindex $links 2] getBBox] xMin]) / 2 - 3 * $gate_width / 2}]
set x [expr {($x / $site_width) * $site_width}]
set y [expr {[$core yMin] + ((($band_bottom + $band_top) / 2 - [$core yMin]) / $row_height) * $row_height}]
foreach gate $gates {
  $gate setOrient [row_orient $y]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  set x [expr {$x + $gate_width}]
}
puts [format "clock gates from %.2f %.2f um" [expr {($x - 3 * $gate_width) / double($dbu)}] [expr {$y / double($dbu)}]]

# Configuration, counters, replies and reset control at the west end of the band, near
# their pins. The reply queue belongs to the group because its entries load the counters'
# read multiplexer, which would otherwise be placed near the queue and take each count bit
# across the band.
set west_density 0.5
set seeds {}
dict for {inst name} $::registers {
  if {[string match u_config.* $name] || [string match u_status_counters.* $name] || [string match u_reset_control.* $name] ||
      [string match u_reply_queue.* $name]} {
    lappend seeds $inst
  }
}
set insts [concat $seeds [exclusive_fanin $seeds]]
set height [expr {$band_top - $band_bottom - 4 * $row_height}]
set width [expr {round([cell_area $insts] / $west_density / $height)}]
set x_min [expr {[$core xMin] + 4 * $row_height}]
spread_into $insts $x_min [expr {$band_bottom + 2 * $row_height}] [expr {$x_min + $width}] [expr {$band_top - 2 * $row_height}]
puts [format "west group: %d registers and %d other cells in %.1f um of the band" [llength $seeds] \
  [expr {[llength $insts] - [llength $seeds]}] [expr {$width / double($dbu)}]]
