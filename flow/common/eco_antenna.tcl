# Sourced by flow/common/eco.tcl in a repair session when ECO_ANTENNA_REPEATERS = 1 (the
# partition's held ECO rounds), before the repair: a repeater halfway along each gate's
# connection that the routed database's wires put over an antenna ratio.
#
# The held rounds keep every wire that their repair does not change, so a kept net over a
# ratio reaches the round's final check (FLW-0952) unchanged. Release trial R6's full-route
# rounds left two (6_eco_antenna.log of the second round): the scan input SCD of
# g_link[3].u_queue_read.claimed[5], whose register's chain neighbour claimed[4] stands in
# the same column 283 um to the north, is reached by one straight Metal2 wire (ratio 254
# against 200 after five repairs). The diodes that those repairs placed stand on a crowded
# row 12 to 43 um away and join the net only through Metal3, and eight passes of the held
# route's own repair did not change that on the same pin (trial R8). A repeater halfway
# cuts the Metal2 run in two, and its input gate is the second half's only gate. The net
# and the repeater's new net are routed again by the held route, which checks their
# antennas as it does for every net it routes.
# The repeater is a sg13g2_buf_8, whose input gate area (0.7254 um2 in the cell library's
# LEF) is 3.4 times a sg13g2_buf_2's (0.2132): in trial E26 the held route's new Metal2
# run into a buf_2 repeater's input stood at ratio 265.56 against 200 after three diode
# repairs (net6656 to eco_buffer_5/A), which the larger gate takes to about 78.
#
# eco_antenna_repeaters returns the number of repeaters placed. A report that names a
# violation without a pin, or a pin that is not in the database, stops the session.

proc eco_antenna_violations {report} {
  set f [open $report]
  set lines [split [read $f] "\n"]
  close $f
  set found {}
  set net ""
  set pin ""
  foreach line $lines {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $pin eq ""} { utl::error FLW 960 "ECO: $report names a violation without its net and pin" }
      if {[lsearch -exact $found [list $net $pin]] < 0} { lappend found [list $net $pin] }
    }
  }
  return $found
}

proc eco_antenna_repeaters {count_name} {
  upvar $count_name count
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/6_eco_antenna_kept.log
  set nets [check_antennas -report_file $report]
  set violations [eco_antenna_violations $report]
  if {$nets > 0 && ![llength $violations]} {
    utl::error FLW 961 "ECO: check_antennas found $nets nets over a ratio, and $report names none"
  }
  set placed 0
  foreach item $violations {
    lassign $item net_name pin
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { utl::error FLW 962 "ECO: antenna report names $pin, which is in no cell" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 962 "ECO: antenna report names $pin, which is no connected pin" }
    set net [$iterm getNet]
    set driver ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
    if {$driver eq "" || ![$iterm isInputSignal]} {
      puts "ECO: antenna violation at $pin on [$net getName] left as it is (no driving cell, or not a gate input)"
      continue
    }
    set from [$driver getBBox]
    set to [$iterm getBBox]
    set x [expr {([$from xMin] + [$to xMin]) / 2}]
    set y [expr {([$from yMin] + [$to yMin]) / 2}]
    set name [eco_buffer_name $block count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    if {$buffer eq "NULL" || $new_net eq "NULL"} { utl::error FLW 955 "ECO: no new buffer or net named $name" }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    puts [format "ECO: repeater %s for %s on %s at (%.1f, %.1f) um" $name $pin [$net getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr placed
  }
  puts "ECO: $placed antenna repeaters on kept wires ($nets nets over a ratio)"
  return $placed
}
